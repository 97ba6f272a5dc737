include = "signoff/ipw_top.limits.toml"
design = "design.json"

[files]
synth = "build/ipw_top/1_synth.v"
def = "build/ipw_top/11_route.def"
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
reason = "the lane reset goes straight to its partition, which releases it through its own synchroniser; the partition's own crossing check covers that"

[[crossing]]
scheme = "other"
from = ["u_clk_rst_test.port_rst_n"]
to = ["u_port*.core_rst_n"]
reason = "the core reset of each port, which the partition synchronises into its lane clock; the partition's own crossing check covers that"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "scan data, which the partition's chains shift only in shift mode; in functional mode scan_en deselects every scan input, and the first register of a partition chain is a lane register"
