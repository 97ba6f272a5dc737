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
name = ["core_rst_n", "port_en", "page_512", "wr_pair*", "grant_valid", "grant_first*", "grant_second*", "rel_ready", "hdr_ready", "desc_ready"]
modes = ["func"]
input_ns = [0.0, 0.16]

[[timing.port]]
name = ["grant_ready", "rel_valid", "rel_page*", "hdr_valid", "hdr_data*", "hdr_last", "hdr_bytes*", "hdr_seq*", "desc_valid", "desc_data*", "port_idle", "count_*"]
modes = ["func"]
output_ns = [0.0, 0.12]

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

[files]
synth = "build/ipw_port/1_synth.v"
def = "build/ipw_port/7_detail_place.def"
