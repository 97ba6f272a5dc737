include = "signoff/ipw_port.limits.toml"
design = "designs/ipw_port.json"

[[mode]]
name = "func"
sdc = ["constraints/ipw_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipw_port.shift.sdc"]

# Port budgets of the partition, derived in constraints/ipw_port.func.sdc
[[timing.port]]
name = ["rx_data*", "rx_ctl*"]
modes = ["func"]
input_ns = [0.25, 1.03]
against = "pin"

[[timing.port]]
name = ["core_rst_n", "port_en", "page_512", "wr_pair*", "grant_valid", "grant_first*", "grant_second*", "rel_ready", "desc_ready"]
modes = ["func"]
input_ns = [0.0, 0.16]

[[timing.port]]
name = ["hdr_ready"]
modes = ["func"]
input_ns = [0.0, 0.31]

[[timing.port]]
name = ["grant_ready", "rel_valid", "rel_page*", "desc_valid", "desc_data*", "port_idle", "count_*"]
modes = ["func"]
output_ns = [0.0, 0.12]

[[timing.port]]
name = ["hdr_valid", "hdr_data*", "hdr_last", "hdr_bytes*", "hdr_seq*"]
modes = ["func"]
output_ns = [0.0, 0.26]

[[timing.port]]
name = ["wr_valid", "wr_addr*", "wr_data*"]
modes = ["func"]
output_ns = [0.0, 0.18]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# The capture flops are clocked ahead of the other lane registers on
# purpose, by about 70 ps at SS.
[[timing.offset]]
name = ["u_capture.*"]
reason = "the capture flops hang on a short branch of their own behind the lane clock mux, so that hold at the lane pins is met, as the design review's case R11 asks"

# Scan and its lockup latches come after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement; the RTL and the synthesized netlist tie scan_out low and leave scan_in unread"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# Crossings between the lane clock and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray"]
reason = "the FIFO's write pointer, in a cyclic Gray code, into core_clk through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry"]
reason = "FIFO entries, read only once the synchronised write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_fifo.u_core_reset_sync.stage1"]
reason = "the core-in-reset level into the lane through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_reset_sync.stage2"]
reason = "the lane-in-reset level into core_clk through two flops"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_lane_reset_sync.stage1", "u_lane_reset_sync.stage2"]
reason = "the lane reset, which reaches only the clears of the lane's reset synchroniser, where its release is retimed; its assertion reaches the lane's logic only through the FIFO's flops rx_reset_held and rx_reset_settled and through the rx_in_reset synchroniser"

[files]
synth = "build/ipw_port/1_synth.v"
def = "build/ipw_port/11_eco.def"
gds = "build/ipw_port/ipw_port.gds"
