# Clock trees of ipw_top, and repair at the slow and fast corners behind them
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/8_detail_place.odb {slow fast}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -signal -layers $::env(WIRE_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_ESTIMATE_LAYER)

proc port_point {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Clock muxes at their pins
# Each tree starts at its mux, so the mux stands beside the clock's pin on
# the south edge and the trunk runs from there.
foreach {mux_name port} [list $::env(CORE_CLOCK_MUX) core_clk $::env(APB_CLOCK_MUX) pclk] {
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    error "cts: no clock mux $mux_name"
  }
  lassign [port_point $port] x y
  $mux setLocation $x [expr {$y + round(2.0 * $dbu)}]
  $mux setPlacementStatus PLACED
}

# SRAM clocks
# Their pins leave the tree now and are hung on it afterwards, ahead of the
# registers that feed them.
set ram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match $::env(RAM_MASTERS) [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm $::env(RAM_CLOCK_PIN)]
  if {[$iterm getNet] eq "NULL"} continue
  lappend ram_clock_pins $iterm
  $iterm disconnect
}
puts "cts: [llength $ram_clock_pins] SRAM clock pins held out of the tree"
detailed_placement

# SLVT clock cells
# Placement and repair keep to RVT; the cells of the clock network are freed
# for this stage alone. In RVT the tree came out 17 levels deep, with the
# registers at 483 to 704 ps.
set clock_cells [concat $::env(CLOCK_TREE_BUFFERS) $::env(CLOCK_ROOT_BUFFER) $::env(RAM_CLOCK_BUFFER)]
unset_dont_use [get_lib_cells [lmap cell $clock_cells {string cat */ $cell}]]

# Trees
# The partitions' clock pins carry their own insertion in their timing
# view, and the builder balances the top's registers against the partitions'
# registers behind those pins, not against the pins.
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -buf_list $::env(CLOCK_TREE_BUFFERS) \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -max_skew $::env(CLOCK_MAX_SKEW)

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Early clock for the SRAMs
# Their 50 ps hold time would otherwise want buffers on every input, so each
# SRAM's clock pin is hung on the core tree where it arrives about 50 ps
# before the mean register clock, from the nearest tap that does so, with a
# driver of its own beside the pin.
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}
set register_mean [mean_clock_arrival core_clk slow]
set ram_target [expr {$register_mean - $::env(RAM_CLOCK_LEAD)}]
set root_net [[[$block findInst $::env(CORE_CLOCK_MUX)] findITerm Y] getNet]
set candidates {}
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
    set output [[$inst getFirstOutput] getNet]
    set arrival [rise_arrival [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] slow]
    if {$arrival ne ""} {
      lappend candidates [list $arrival $inst $output]
    }
    lappend pending $output
  }
}
if {[llength $candidates] == 0} {
  error "cts: no tap found on the core tree"
}

set driver_delay $::env(RAM_CLOCK_DRIVER_DELAY)
set tolerance $::env(RAM_CLOCK_TOLERANCE)
set index 0
set worst_miss 0.0
foreach iterm $ram_clock_pins {
  set ram [$iterm getInst]
  set box [$iterm getBBox]
  set ram_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set ram_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate arrival inst net
    lassign [$inst getLocation] x y
    lappend ranked [list [expr {abs($arrival + $driver_delay - $ram_target)}] \
                      [expr {abs($x - $ram_x) + abs($y - $ram_y)}] $arrival $net]
  }
  set ranked [lsort -real -index 0 $ranked]
  set best_miss [lindex $ranked 0 0]
  set near {}
  foreach item $ranked {
    if {[lindex $item 0] <= max($best_miss, $tolerance)} {
      lappend near $item
    }
  }
  lassign [lindex [lsort -integer -index 1 $near] 0] miss distance tap_arrival tap_net
  set worst_miss [expr {max($worst_miss, $miss)}]
  set net [odb::dbNet_create $block "ram_clk_$index"]
  $iterm connect $net
  set driver_x [expr {$ram_x < [[$ram getBBox] xMin] + 2 * $dbu ? [[$ram getBBox] xMin] - round(2.0 * $dbu) : $ram_x}]
  new_buffer "ram_clock_driver_$index" $::env(RAM_CLOCK_BUFFER) $driver_x [$box yMin] $tap_net $net
  incr index
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: registers at %.1f ps, %d SRAM clocks aimed at %.1f ps, worst aim missed by %.1f ps" \
        $register_mean $index $ram_target $worst_miss]
set_dont_use [get_lib_cells [lmap cell $clock_cells {string cat */ $cell}]]

# Constraints behind the tree
# The port budgets move to the tree's mean arrival, and the shift mode is
# timed beside the functional one for the hold of the scan paths. The scan
# enable keeps its case analysis: free, its 19,000 loads stood as one
# unbuffered net and its paths led the repair.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
add_shift_mode -placement

# Repair
# Hold is repaired with the kit's delay cells, which the platform's list of
# unused cells bars.
unset_dont_use [get_lib_cells */HB*]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports $::env(REPORTS)
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_corner_slack cts {slow fast}
report_design_area
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1 > $reports/9_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1 > $reports/9_hold_paths.rpt

save_stage 9_cts
