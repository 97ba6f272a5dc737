# Abstract and slow-corner timing view of the placed partition, for the top
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(PORT_ODB)

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

# The view is written from the partition's constraints without their
# driving cells, because the timing model would otherwise count the port
# driver into every arc and hide hold misses at the top.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set views_sdc [file rootname $::env(ABSTRACT_LIB)].sdc
set target [open $views_sdc w]
foreach line $lines {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $target
read_sdc $views_sdc
estimate_parasitics -placement
write_timing_model -library_name ipw_port_ss $::env(ABSTRACT_LIB)
