include = "signoff/ipw_top.limits.toml"
design = "design.json"
# The timing audit of the routed top did not finish within the default
# hour (run R10); four hours serve its 4,551 outputs and 4,779 inputs.
patience = 4

[files]
synth = "build/ipw_top/1_synth.v"
def = "build/ipw_top/12_eco.def"
gds = "build/ipw_top/ipw_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ipw_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipw_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

# The port partition, hardened once and placed eight times
[[macro]]
name = "ipw_port"
lef = "build/ipw_port/views/ipw_port.lef"
gds = "build/ipw_port/ipw_port.gds"
lib = { slow = "build/ipw_port/views/ipw_port_ss.lib", typical = "build/ipw_port/views/ipw_port_tt.lib", fast = "build/ipw_port/views/ipw_port_ff.lib" }

# The top's own chains are stitched after global placement; the partitions'
# chains pass through the RTL already.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[64]", "scan_in[65]", "scan_in[66]", "scan_in[67]", "scan_in[68]", "scan_in[69]", "scan_in[70]", "scan_in[71]", "scan_in[72]", "scan_in[73]", "scan_in[74]", "scan_in[75]", "scan_in[76]", "scan_in[77]", "scan_in[78]", "scan_in[79]",
         "scan_out[64]", "scan_out[65]", "scan_out[66]", "scan_out[67]", "scan_out[68]", "scan_out[69]", "scan_out[70]", "scan_out[71]", "scan_out[72]", "scan_out[73]", "scan_out[74]", "scan_out[75]", "scan_out[76]", "scan_out[77]", "scan_out[78]", "scan_out[79]"]
stage = "layout"
reason = "the top's sixteen chains are stitched by location after global placement; the RTL and the synthesized netlist tie scan_out[79:64] low and leave scan_in[79:64] unread"

# Outputs that synthesis ties: in each descriptor slot, the reserved bits
# 63:47, and the low two bits of the port field, which are the slot's own
# number, since slot s carries only ports s and s + 4.
[[allow]]
what = "constant_output"
names = ["desc_data[1]", "desc_data[2]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]",
         "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]",
         "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]",
         "desc_data[61]", "desc_data[62]", "desc_data[63]", "desc_data[65]", "desc_data[66]",
         "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]",
         "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]",
         "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]",
         "desc_data[126]", "desc_data[127]", "desc_data[129]", "desc_data[130]", "desc_data[175]",
         "desc_data[176]", "desc_data[177]", "desc_data[178]", "desc_data[179]", "desc_data[180]",
         "desc_data[181]", "desc_data[182]", "desc_data[183]", "desc_data[184]", "desc_data[185]",
         "desc_data[186]", "desc_data[187]", "desc_data[188]", "desc_data[189]", "desc_data[190]",
         "desc_data[191]", "desc_data[193]", "desc_data[194]", "desc_data[239]", "desc_data[240]",
         "desc_data[241]", "desc_data[242]", "desc_data[243]", "desc_data[244]", "desc_data[245]",
         "desc_data[246]", "desc_data[247]", "desc_data[248]", "desc_data[249]", "desc_data[250]",
         "desc_data[251]", "desc_data[252]", "desc_data[253]", "desc_data[254]", "desc_data[255]"]
reason = "the reserved bits 63:47 of each 64-bit descriptor slot read as 0, as the interface gives; slot s carries the descriptors of ports s and s + 4 only, so bits 2:1 of its port field always hold s"

# APB write data above bit 7: no register has a writable field there.
[[allow]]
what = "unread_input"
names = ["pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the APB registers' writable fields (the port enables) lie in bits 7:0; writes to bits 31:8 are ignored, as the interface gives"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# Crossings between pclk and core_clk: a request and acknowledge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.port_en", "u_apb_regs.request", "u_core_regs.acknowledge"]
reason = "the APB side's request and port enables into core_clk, and the core side's acknowledge into pclk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_write", "u_apb_regs.request_wdata", "u_apb_regs.request_addr"]
reason = "an access's address, direction and data are held while the request is up, and the core side captures them only once the synchronised request shows"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_error", "u_core_regs.response_rdata"]
reason = "the response is held while the acknowledge is up, and the APB side reads it only once the synchronised acknowledge shows"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clk_rst_test.u_core_reset_sync.stage1", "u_clk_rst_test.u_core_reset_sync.stage2"]
reason = "the core reset, asserted at any time and released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_clk_rst_test.u_apb_reset_sync.stage1", "u_clk_rst_test.u_apb_reset_sync.stage2"]
reason = "the APB reset, asserted at any time and released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_clk_rst_test.u_apb_reset_sync.stage2", "u_clk_rst_test.u_core_reset_sync.stage2"]
reason = "each domain's synchronised reset, which the other domain reads only through its own synchroniser in the handshake above"

# Into the partitions, whose own synchronisers are checked at their level
[[crossing]]
scheme = "other"
from = ["rx_rst_n"]
to = ["u_port*.rx_rst_n"]
reason = "the lane reset goes straight to its partition's pin, with no logic of the top on the way; inside, it reaches only the clears of the lane's reset synchroniser, which the partition's own crossing check covers"

[[crossing]]
scheme = "other"
from = ["u_clk_rst_test.port_rst_n"]
to = ["u_port*.core_rst_n"]
reason = "the core reset of each port, which the partition synchronises into its lane clock; the partition's own crossing check covers that"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "scan data, which the partition's chains shift only in shift mode; in functional mode scan_en deselects every scan input, and the first register of each partition chain is a core_clk register beside its scan_in pin"

# The design's own bench lists twelve runs, the most that sign-off takes, so
# later regression runs of the same bench stand here. Sign-off's coverage and
# mutant checks run them, each first with no mutant on. The run link_banks,
# a listed miss, stands outside (make bench-misses).
[[extra_bench]]
top = "ipw_tb"
files = ["tb/ipw_tb_pkg.sv", "tb/ipw_tb.sv"]
plusargs = ["+test=reset_outputs", "+test=stream_wrap", "+test=short_packets", "+test=link_turns", "+test=long_packets",
            "+test=short_reset", "+test=chain_walk"]
timescale = "1ns/1ps"
