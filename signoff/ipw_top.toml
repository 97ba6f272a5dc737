include = "signoff/ipw_top.limits.toml"
design = "design.json"

[files]
synth = "build/ipw_top/1_synth.v"
def = "build/ipw_top/final.def"
gds = "build/ipw_top/final.gds"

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
