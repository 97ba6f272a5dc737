# Clavichord-IPW top, shift mode: constraints that only flat timing reads,
# after ipw_top.shift.sdc.
#
# In shift mode the lanes' data and sideband pins reach only the D pins of
# the partitions' capture flops, which take SI, so these pins are taken as
# asynchronous, as in the partition's own shift constraints. Read through
# the partitions' timing views they match no path at the top. Flat timing
# found every such D pin short of hold by up to 416 ps at SS, against a
# scan clock that reaches the capture flops through each lane's mux.
set lane_pins [get_ports "rx*_data* rx*_ctl*"]
set_max_delay 10000 -ignore_clock_latency -from $lane_pins
# The lane pins carry no data that is captured in this mode, so a hold
# check on them has no meaning.
set_false_path -hold -from $lane_pins

# The partitions' staging register files, read flat here, have a typical
# view alone, so they take the same 10% on delay and check as in the
# partition's own constraints.
set staging_rams [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $staging_rams
set_timing_derate -late -cell_delay 1.10 $staging_rams
set_timing_derate -early -cell_check 1.10 $staging_rams
set_timing_derate -late -cell_check 1.10 $staging_rams
