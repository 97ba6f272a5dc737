# Holds a placed stage to its constraints and supplies: every SDC name
# matches an object, every typical-only macro takes its derates, no
# endpoint is unconstrained or unclocked, and every supply pin is on a
# connected grid. Exits 1 on any miss.
# Environment: LIB_FILES, SDC_FILE, TYPICAL_ONLY_MACROS, CHECK_ENDPOINTS
# (0 or 1, and SKIP_ENDPOINTS_REASON with 0), and CHECK_ODB, or CHECK_DEF
# with TECH_LEF, SC_LEF and MACRO_LEFS.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set checked $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_ODB)
  set checked $::env(CHECK_ODB)
}
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# Names in the SDC
# Each query is wrapped so that every pattern in it that finds nothing is
# counted, also where others in the same list do find objects.
set ::unmatched {}
proc sdc_patterns {query words} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in {-filter -of_objects}} {
      lappend options $word [lindex $words [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-of_objects" in $options} return
  foreach pattern $patterns {
    if {[llength [sdc_$query -quiet {*}$options $pattern]] == 0} {
      lappend ::unmatched "$query $pattern"
    }
  }
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    sdc_patterns QUERY $args
    return [sdc_QUERY {*}$args]
  }]
}
source [file join [file dirname [info script]] common derates.tcl]
read_sdc $::env(SDC_FILE)
verdict [expr {[llength $::unmatched] == 0}] \
  "every name in $::env(SDC_FILE) matches ([llength $::unmatched] queries found nothing)"
foreach query $::unmatched {
  puts "      $query"
}

# Macros with a typical view alone take 10% on their delays and checks
set typical_only $::env(TYPICAL_ONLY_MACROS)
set absent {}
foreach master $typical_only {
  if {[llength [sdc_get_cells -quiet -hierarchical -filter "ref_name == $master" *]] == 0} {
    lappend absent $master
  }
}
set misses [check_typical_derates $typical_only 0.10]
verdict [expr {[llength $typical_only] > 0 && [llength $absent] == 0 && [llength $misses] == 0}] \
  "each typical-only macro ([join $typical_only {, }]) is in the design and derated by 10% on delay and check, early and late ([llength $misses] derates missing)"
foreach item [concat $misses [lmap master $absent {list not placed: $master}]] {
  puts "      $item"
}

# Endpoints
if {$::env(CHECK_ENDPOINTS)} {
  set report [file rootname $checked]_check_setup_[file rootname [file tail $::env(SDC_FILE)]].txt
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set warnings [regexp -all -line {^Warning:} $text]
  verdict [expr {$warnings == 0}] "no unconstrained endpoint, unclocked register, loop or stray clock ($warnings warnings)"
  if {$warnings} {
    puts [string range $text 0 2000]
  }
} else {
  puts "NOTE  endpoints are not checked here: $::env(SKIP_ENDPOINTS_REASON)"
}

# Supplies
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $loose] == 0}] "every supply pin of every cell and macro is on a supply net ([llength $loose] not)"
foreach pin [lrange $loose 0 9] {
  puts "      $pin"
}
# Before detailed placement the cells are off their rows, so only the grid
# itself (straps, rails, macro pins and block pins) is traced then.
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % [$first_row getSpacing] || ($y - [$core yMin]) % [[$first_row getSite] getHeight]} {
    set legal 0
    break
  }
}
set grid_scope [expr {$legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  set grid_error [catch {check_power_grid -net $net {*}$grid_scope} message]
  verdict [expr {!$grid_error}] "power grid of $net is connected[expr {$legal ? { with every cell} : { (grid and macros; cells not legal yet)}}]"
  if {$grid_error} {
    puts "      $message"
  }
}

if {$failures} {
  puts "check_constraints: $failures checks failed"
  exit 1
}
puts "check_constraints: all checks passed"
exit 0
