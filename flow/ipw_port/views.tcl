# Abstract and timing view of ipw_port at one corner, for the top
source $::env(FLOW_DIR)/common/stage.tcl

# One corner alone: with several loaded, every view takes the slow corner's
# clock-to-output, which hides hold at the top.
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The constraints without their driving cells: the model would count the
# clock port's driver into every arc, about 25 ps that the top's own driver
# gives again.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set filtered [open $::env(VIEW_DIR)/ipw_port_views.sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $filtered $line
  }
}
close $filtered
set ::clock_tree_built 1
read_sdc $::env(VIEW_DIR)/ipw_port_views.sdc
set_layout_rules
set_propagated_clock [all_clocks]

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_clock_latency -digits 1

write_timing_model -library_name ipw_port_$::env(VIEW_CORNER) -cell_name ipw_port $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
