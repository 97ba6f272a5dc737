# ipw_top timed flat at one mode and corner, each partition copy as its
# routed netlist with its own parasitics
source $::env(FLOW_DIR)/reports/report_common.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set instances $::env(FLAT_PORT_INSTANCES)
file mkdir $reports

# Inputs
foreach file [concat $::env(FLAT_LIB_FILES) $::env(FLAT_TOP_NETLIST) $::env(FLAT_PORT_NETLIST) \
                $::env(FLAT_TOP_SPEF) $::env(FLAT_PORT_SPEF) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    puts "FAIL  input $file is missing"
    puts "flat_timing $mode $corner: stopped"
    exit 1
  }
}

# Libraries and both netlists
# The partition's Liberty view must stay out of the list: read here it
# would replace the netlist of every copy.
foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PORT_NETLIST)
if {![link_design ipw_top]} {
  puts "FAIL  ipw_top does not link"
  exit 1
}

# Parasitics, the top's and then each copy's
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  if {[get_cells -quiet $instance] eq ""} {
    puts "FAIL  no partition instance $instance in [file tail $::env(FLAT_TOP_NETLIST)]"
    exit 1
  }
  read_spef -path $instance $::env(FLAT_PORT_SPEF)
}

# Constraints
# The port budgets count from the mean register clock, so the SDC is read
# as after the tree.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common derates.tcl]
read_sdc $::env(SDC_FILE)
# Exceptions on paths that lie inside the partitions, which only a flat
# read has
read_sdc $::env(FLAT_SDC_FILE)

# Every macro with a typical view alone takes 10% on delay and check
set derate_misses [check_typical_derates {fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64} 0.10]
if {[llength $derate_misses]} {
  puts "FAIL  typical-only macros without their 10% derates: [join $derate_misses {, }]"
  exit 1
}
set_propagated_clock [all_clocks]

# Annotation
# A driver without parasitics fails if its net has a load. Nets with no
# load at all (unused adder carries, spare APB data bits) are only counted.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
set unloaded 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads 0
  if {$net ne ""} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$loads > 0} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
set output [open $reports/unannotated.txt w]
puts $output [join $missing \n]
close $output
verdict [expr {[llength $missing] == 0}] \
  [format "parasitics on every loaded net (%d without, %d unloaded drivers left out)" [llength $missing] $unloaded]

# Slack
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/hold_paths.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 500 -format end -digits 1 > $reports/setup_failing.rpt
report_checks -path_delay min -slack_max 0 -group_path_count 500 -format end -digits 1 > $reports/hold_failing.rpt

# Paths that cross a partition's edge
set edges [get_pins [lmap instance $instances {string cat $instance /*}]]
report_checks -path_delay max -through $edges -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/setup_crossing_paths.rpt
report_checks -path_delay min -through $edges -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/hold_crossing_paths.rpt

foreach side {max min} check {setup hold} {
  set slack [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  verdict [expr {$failing == 0}] \
    [format "%s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $check $slack $total $failing]
}

# Clock figures
# Each is the mean of the early and late arrival, as in the partition's own
# reports, and the SDC's derates apply.
proc span {values} {
  return [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc arrivals {pins clock} {
  set times {}
  foreach pin $pins {
    set arrival [pin_arrival $pin $clock]
    if {$arrival eq ""} {
      error "flat_timing: no $clock arrival at [get_full_name $pin]"
    }
    lappend times [get_full_name $pin] [midpoint $arrival]
  }
  return $times
}

set table [open $reports/clock_arrivals.txt w]
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {"core_clk" ni $clocks && "scan_clk" ni $clocks} {
  error "flat_timing: neither core_clk nor scan_clk in [file tail $::env(SDC_FILE)]"
}

# core_clk at every register and RAM clock pin of both levels
# Clock gates are no sinks. The RAMs are clocked ahead of their registers
# on purpose, so they count for insertion and not for skew. A staging RAM's
# write clock has no clock-to-output arc, so the timer does not list it as
# a register pin, and it is taken by name.
if {"core_clk" in $clocks} {
  set registers {}
  set rams {}
  # Each partition's scan_clk pin carries the core clock to its lane clock
  # mux, whose unselected input it is in this mode: the timer lists the lane
  # registers under core_clk too, though only their lane clock arrives.
  set lane_pins [dict create]
  foreach clock $clocks {
    if {[string match rx_clk* $clock]} {
      foreach pin [all_registers -clock $clock -clock_pins] {
        dict set lane_pins [get_full_name $pin] 1
      }
    }
  }
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[dict exists $lane_pins [get_full_name $pin]]} continue
    set instance [$pin instance]
    set cell [get_property $instance ref_name]
    if {[string match ICG* $cell]} continue
    # Lockup latches, which only scan uses, are no registers of the clock
    # budget; the timer lists their falling-edge clock pins with no rising
    # arrival.
    if {[string match DLL* $cell]} continue
    if {[string match fake* $cell]} {
      foreach name $::env(FLAT_RAM_CLOCK_PINS) {
        lappend rams {*}[get_pins -quiet -of_objects $instance -filter "name == $name"]
      }
    } else {
      lappend registers $pin
    }
  }
  set register_times [arrivals $registers core_clk]
  set ram_times [arrivals $rams core_clk]
  foreach {name time} [concat $register_times $ram_times] {
    puts $table [format "core_clk %-72s %8.1f" $name $time]
  }

  set top {}
  set partitions {}
  foreach {name time} $register_times {
    if {[lsearch -exact $instances [lindex [split $name /] 0]] >= 0} {
      lappend partitions $time
    } else {
      lappend top $time
    }
  }
  set times [dict values $register_times]
  set ram_values [dict values $ram_times]
  puts [format "core_clk %s %s: %d top registers %s, %d partition registers %s, %d RAM clock pins %s" \
          $mode $corner [llength $top] [span $top] [llength $partitions] [span $partitions] \
          [llength $ram_values] [span $ram_values]]
  set insertion [tcl::mathfunc::max {*}$times {*}$ram_values]
  set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  verdict [expr {$insertion <= $::env(FLAT_CORE_INSERTION)}] \
    [format "core_clk insertion %.1f ps (at most %s)" $insertion $::env(FLAT_CORE_INSERTION)]
  verdict [expr {$skew <= $::env(FLAT_CORE_SKEW)}] \
    [format "core_clk skew over %d registers %.1f ps (at most %s)" [llength $times] $skew $::env(FLAT_CORE_SKEW)]
}

# Each lane's rx_clk at its capture flops and its other sinks
# The lane clocks stand beside core_clk, so in the functional mode each
# must be there.
set lane 0
foreach instance $instances {
  set clock rx_clk$lane
  incr lane
  if {"core_clk" ni $clocks} continue
  if {$clock ni $clocks} {
    error "flat_timing: no clock $clock for $instance"
  }
  set capture {}
  set others {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match $instance/$::env(FLAT_CAPTURE_CELLS) [get_full_name [$pin instance]]]} {
      lappend capture $pin
    } else {
      lappend others $pin
    }
  }
  if {[llength $capture] != $::env(FLAT_CAPTURE_FLOPS)} {
    error "flat_timing: [llength $capture] capture flops on $clock in $instance, expected $::env(FLAT_CAPTURE_FLOPS)"
  }
  set capture_times [arrivals $capture $clock]
  set other_times [arrivals $others $clock]
  foreach {name time} [concat $capture_times $other_times] {
    puts $table [format "%-8s %-72s %8.1f" $clock $name $time]
  }
  set capture_values [dict values $capture_times]
  set other_values [dict values $other_times]
  set capture_insertion [tcl::mathfunc::max {*}$capture_values]
  set capture_skew [expr {$capture_insertion - [tcl::mathfunc::min {*}$capture_values]}]
  set other_insertion [tcl::mathfunc::max {*}$other_values]
  verdict [expr {$capture_insertion <= $::env(FLAT_LANE_INSERTION) && $other_insertion <= $::env(FLAT_LANE_INSERTION)}] \
    [format "%s insertion %.1f ps at %d capture flops, %.1f ps at %d other sinks (at most %s)" $clock \
       $capture_insertion [llength $capture_values] $other_insertion [llength $other_values] $::env(FLAT_LANE_INSERTION)]
  verdict [expr {$capture_skew <= $::env(FLAT_CAPTURE_SKEW)}] \
    [format "%s capture skew %.1f ps (at most %s)" $clock $capture_skew $::env(FLAT_CAPTURE_SKEW)]
}

# The shift clock has no limit of its own; its spread is shown.
if {"scan_clk" in $clocks} {
  set shift_times [arrivals [all_registers -clock scan_clk -clock_pins] scan_clk]
  foreach {name time} $shift_times {
    puts $table [format "scan_clk %-72s %8.1f" $name $time]
  }
  puts [format "NOTE  scan_clk at %d register clock pins %s" [dict size $shift_times] [span [dict values $shift_times]]]
}
close $table

finish "flat_timing $mode $corner"
