# Opening a layout for the project's own reports, and their verdicts

set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc finish {name} {
  if {$::failures} {
    puts "$name: $::failures checks failed"
    exit 1
  }
  puts "$name: all checks passed"
  exit 0
}

# The routed database at one corner, with the router's extraction, or a
# placed one with estimated wires. Clocks must be propagated through a
# built tree, or the figures mean nothing.
proc open_for_report {} {
  foreach lib $::env(REPORT_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(REPORT_ODB)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
  puts "report: [file tail $::env(REPORT_ODB)], corner $::env(REPORT_CORNER), [expr {$routed ? {extracted} : {estimated}}] wires"
}

# {early late} at a pin for the rising edge of the named clock, over both
# transitions of the pin
proc pin_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set early ""
  set late ""
  set pattern [format {\(%s \^\) ((?:[rf] [-0-9.]+:[-0-9.]+\s*)+)} $clock]
  if {![regexp -- $pattern $text -> times]} {
    return ""
  }
  foreach {edge span} $times {
    lassign [split $span :] low high
    if {![string is double -strict $low] || ![string is double -strict $high]} continue
    set early [expr {$early eq "" ? $low : min($early, $low)}]
    set late [expr {$late eq "" ? $high : max($late, $high)}]
  }
  return [list $early $late]
}

proc midpoint {times} {
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc pin_named {inst pin} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
}
