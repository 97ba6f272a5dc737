# Clavichord-IPW top, functional mode: constraints that only flat timing
# reads, after ipw_top.func.sdc.
#
# Flat, the lanes' FIFOs cross into core_clk through their Gray-coded
# pointers and data. Read through the partitions' timing views these paths
# lie inside the partitions and match nothing at the top, so the bound
# stands here alone. It is a datapath-only bound of one core period with no
# hold check, as in "FPGA timing constraints in practice: bus skew in
# clock-domain-crossing design", section 2.2: the pointers change one bit a
# step and the data is read only after the pointer that covers it.
for {set lane 0} {$lane < 8} {incr lane} {
  set_max_delay 941.18 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
}

# The partitions' staging register files, read flat here, have a typical
# view alone, so they take the same 10% on delay and check as in the
# partition's own constraints.
set staging_rams [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $staging_rams
set_timing_derate -late -cell_delay 1.10 $staging_rams
set_timing_derate -early -cell_check 1.10 $staging_rams
set_timing_derate -late -cell_check 1.10 $staging_rams
