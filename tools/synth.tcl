# Synthesis of one level with gatesyn.
# Environment: SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_NETLIST, SYNTH_LIBS,
# SYNTH_LEFS, SYNTH_DONT_USE, SYNTH_REPORTS, SYNTH_STAGES, THREADS.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $::env($name)
}

set top [setting SYNTH_TOP]
set reports [setting SYNTH_REPORTS]
file mkdir $reports

set_thread_count [setting THREADS]

# Libraries
# The first library sets the units (ps, fF), so the macros' views come last.
read_liberty {*}[setting SYNTH_LIBS]
read_lef {*}[setting SYNTH_LEFS]
set_dont_use [setting SYNTH_DONT_USE]

# Registers
# Every register of the RTL stays under its own name and polarity, so that
# sign-off's RTL check and the equivalence check can pair them, and the scan
# swap finds a DFFHQNx1 for each of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}[setting SYNTH_FILES]
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -stages [setting SYNTH_STAGES]

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist [setting SYNTH_NETLIST]
