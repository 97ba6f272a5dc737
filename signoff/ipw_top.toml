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
