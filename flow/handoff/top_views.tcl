# Timing view of ipw_top at one corner, for the chip
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# Drivers removed from the constraints
# write_timing_model would count the input driver into every arc, and the
# chip's own driver gives that delay again.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] \n]
close $source
set target [open $::env(HANDOFF_SDC) w]
foreach line $lines {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $target $line
  }
}
close $target

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Insertion at the registers
# The first report stops at the partitions' clock pins, the second adds the
# tree inside each partition as its view gives it.
puts "clock latency $::env(HANDOFF_CORNER), top registers and macro clock pins"
report_clock_latency -digits 1
puts "clock latency $::env(HANDOFF_CORNER), with the trees inside the macros"
report_clock_latency -include_internal_latency -digits 1

# Reference of the port budgets
# The constraints count the core and APB budgets from the mean clock arrival
# at the top's own registers, so the chip's registers on those paths must
# be clocked at that time.
foreach clock {core_clk pclk} {
  puts [format "mean register clock %s %s: %.1f ps" $clock $::env(HANDOFF_CORNER) [mean_clock_arrival $clock]]
}

write_timing_model -library_name ipw_top_$::env(HANDOFF_CORNER) -cell_name ipw_top $::env(HANDOFF_LIB)
