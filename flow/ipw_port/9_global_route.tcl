# Global routing of ipw_port, and repair on its wires
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/8_cts.odb {slow fast} 1
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# M2 loses a share to the rails and pin access, and M6 to the supply straps.
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3-M5 $::env(ROUTE_ADJUST)
set_global_routing_layer_adjustment M6 $::env(ROUTE_ADJUST_M6)

set reports $::env(REPORTS)
global_route -congestion_report_file $reports/9_congestion.rpt

estimate_parasitics -global_routing
add_shift_mode -global_routing
report_corner_slack global_route {slow fast}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# Weak drivers on long nets
# The setup repair can leave an x1 inverter or x2 buffer at the far end of a
# long net (an INVx1 over 100 um read 373 ps of slew at sign-off, where the
# router's own slew figure stayed near 100 ps). Such drivers of nets longer
# than 50 um are sized up here, ahead of legalisation.
set stronger {INVx1_ASAP7_75t_R INVx3_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set sized 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < 50 * [[ord::get_db_block] getDbUnitsPerMicron]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $stronger $master] && ![$inst isDoNotTouch]} {
      replace_cell [$inst getName] [dict get $stronger $master]
      incr sized
    }
  }
}
puts "weak drivers sized up: $sized"

# the delay cells serve the hold repair alone, as behind the tree
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement -verbose

# Cells moved by the repair get their routes again.
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/9_congestion_after_repair.rpt

estimate_parasitics -global_routing
report_corner_slack global_route_repaired {slow fast}
report_design_area
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1 > $reports/9_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1 > $reports/9_hold_paths.rpt

save_stage 9_global_route
