# Receive lane at one corner: capture skew, rx_clk insertion, and the data
# and clock delays from the rx pins to every capture flop
source $::env(FLOW_DIR)/reports/report_common.tcl
open_for_report
set corner $::env(REPORT_CORNER)

# Delays from the pins alone: the lane inputs count from the rx_clk edge.
set lane_inputs [get_ports {rx_data[*] rx_ctl[*]}]
set_input_delay -clock rx_clk 0 $lane_inputs

# Capture flops: the registers of the capture column
set block [ord::get_db_block]
set capture {}
foreach inst [[$block findGroup capture_column] getInsts] {
  if {[[$inst getMaster] isSequential]} {
    lappend capture $inst
  }
}
if {[llength $capture] != $::env(REPORT_CAPTURE_FLOPS)} {
  error "lane_capture: [llength $capture] capture flops, expected $::env(REPORT_CAPTURE_FLOPS)"
}

set rows {}
foreach inst $capture {
  set clock [pin_arrival [pin_named $inst CLK] rx_clk]
  set data [pin_arrival [pin_named $inst D] rx_clk]
  if {$clock eq "" || $data eq ""} {
    error "lane_capture: no rx_clk arrival at [$inst getName]"
  }
  lappend rows [list [$inst getName] [midpoint $clock] [midpoint $data]]
}

set clocks [lmap row $rows {lindex $row 1}]
set lags [lmap row $rows {expr {[lindex $row 1] - [lindex $row 2]}}]
set insertion [tcl::mathfunc::max {*}$clocks]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$clocks]}]
set spread [expr {[tcl::mathfunc::max {*}$lags] - [tcl::mathfunc::min {*}$lags]}]
set lag_low [tcl::mathfunc::min {*}$lags]
set lag_high [tcl::mathfunc::max {*}$lags]

# Other lane sinks: every other register on rx_clk
set capture_names [lmap inst $capture {$inst getName}]
set others {}
foreach pin [all_registers -clock rx_clk -clock_pins] {
  if {[get_full_name [$pin instance]] in $capture_names} continue
  set times [pin_arrival $pin rx_clk]
  if {$times ne ""} {
    lappend others [midpoint $times]
  }
}
set other_insertion [tcl::mathfunc::max {*}$others]

set output [open $::env(REPORTS)/lane_capture_$corner.txt w]
puts $output [format "%-44s %8s %8s %8s" flop clock data clock-data]
foreach row [lsort -real -index 1 $rows] {
  lassign $row name clock data
  puts $output [format "%-44s %8.1f %8.1f %8.1f" $name $clock $data [expr {$clock - $data}]]
}
close $output

puts [format "lane %s: %d capture flops, clock %.1f to %.1f ps, data %.1f to %.1f ps" $corner [llength $rows] \
        [tcl::mathfunc::min {*}$clocks] $insertion \
        [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]] [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]]
verdict [expr {$skew <= $::env(REPORT_CAPTURE_SKEW)}] \
  [format "capture skew %.1f ps (at most %s)" $skew $::env(REPORT_CAPTURE_SKEW)]
verdict [expr {$insertion <= $::env(REPORT_CAPTURE_INSERTION)}] \
  [format "rx_clk insertion to the capture flops %.1f ps (at most %s)" $insertion $::env(REPORT_CAPTURE_INSERTION)]
verdict [expr {$other_insertion <= $::env(REPORT_LANE_INSERTION)}] \
  [format "rx_clk insertion to %d other lane sinks %.1f ps (at most %s)" [llength $others] $other_insertion $::env(REPORT_LANE_INSERTION)]
verdict [expr {$spread <= $::env(REPORT_DATA_SPREAD)}] \
  [format "data-minus-clock spread %.1f ps (at most %s)" $spread $::env(REPORT_DATA_SPREAD)]
lassign $::env(REPORT_CLOCK_MINUS_DATA) low high
verdict [expr {$lag_low >= $low && $lag_high <= $high}] \
  [format "clock-minus-data %.1f to %.1f ps at every capture flop (window %s to %s)" $lag_low $lag_high $low $high]
finish lane_capture
