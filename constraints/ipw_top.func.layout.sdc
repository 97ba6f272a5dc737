# Clavichord-IPW top, functional mode: input and output budgets that only the routed
# repair reads, after ipw_top.func.sdc.
#
# Flat timing takes its port reference at the mean clock arrival of all
# registers, which falls on a partition's register. That register shares
# less of the clock path with the top's launching registers than the top's
# own reference does, so flat timing reads the top's outputs up to about
# 40 ps later than the router (run R26: desc_data[10] at +27.2 ps in the
# router and -14.2 ps flat). The routed repair therefore times the top's
# core outputs 45 ps inside their budgets. Sign-off and flat timing read
# the budgets of ipw_top.func.sdc as they stand.
source /opt/signoff/sdc.tcl
set layout_margin 45
set core [at_mean_arrival core_clk]

# header copies
set header_outputs [get_ports "hdr*_data* hdr*_valid hdr*_last hdr*_bytes* hdr*_seq*"]
set_output_delay {*}$core -max [expr {380 + $layout_margin}] $header_outputs

# read channels and link reads
set read_outputs [get_ports -filter "direction == output" "rd* lnk*"]
set_output_delay {*}$core -max [expr {425 + $layout_margin}] $read_outputs

# descriptors and page returns
set queue_outputs [get_ports "desc_data* desc_valid free_ready"]
set_output_delay {*}$core -max [expr {470 + $layout_margin}] $queue_outputs

# the top's core inputs
# Flat timing counts them from a partition's register at the mean clock,
# whose late derate takes a longer clock path than the top's own reference,
# so flat timing read desc_ready and hdr7_ready up to 1.1 ps short where the
# router passed them (run R47a, top and partitions' registers at a mean of
# 470.1 and 471.6 ps). The routed repair times them 10 ps inside their
# budgets.
set input_margin 10
set_input_delay {*}$core -max [expr {380 + $input_margin}] [get_ports hdr*_ready]
set_input_delay {*}$core -max [expr {425 + $input_margin}] [get_ports -filter "direction == input" "rd* lnk*"]
set_input_delay {*}$core -max [expr {470 + $input_margin}] [get_ports "desc_ready free_valid* free_page*"]

# partitions' inputs
# Sign-off read long nets into the partitions' pins up to 25 ps slower than
# the router did (run R44: a BUFx12f into 22 fF toward u_port1's
# grant_second[1] at 103 ps against 78 ps, and the path at -3.6 ps against
# +22.1 ps), so the routed repair times the paths that the partitions
# capture 25 ps inside the clock's setup uncertainty.
set_clock_uncertainty -setup [expr {28 + 25}] [get_pins u_port*/core_clk]
