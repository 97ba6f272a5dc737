# Netlist of a layout stage for the equivalence check: the scan outputs come
# off (chains are compared once stitched, through their own test), and taps
# are left out. Environment: EQUIV_ODB, EQUIV_NETLIST, EQUIV_REMOVE_PORTS.
read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  foreach pattern $::env(EQUIV_REMOVE_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      break
    }
  }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(EQUIV_NETLIST)
