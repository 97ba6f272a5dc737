# Electrical and timing repair of ipw_port after global placement
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/5_stitch.odb

# Port buffers
# Every switching port gets a buffer. The lane inputs take a delay cell in
# its place, in the capture column beside their flops, so that every bit
# comes alike about 50 ps after its pin. That centres the sampling point in
# the window (clock-minus-data near +25 ps at SS) and gives the capture flops
# hold in shift mode, where their clock comes the long way from scan_clk.
# The cells are kept from repair, which would size them back.
buffer_ports -buffer_cell $::env(IO_BUFFER)
set block [ord::get_db_block]
set column [$block findGroup capture_column]
set delay_master [[ord::get_db] findMaster $::env(LANE_INPUT_CELL)]
foreach bterm [$block getBTerms] {
  if {![regexp {^rx_(data|ctl)\[} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
      $inst swapMaster $delay_master
      $column addInst $inst
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

keep_port_buffers

estimate_parasitics -placement
# scan_en is held by case analysis in the functional constraints, and its
# net still needs a buffer tree for the 10,000 scan enables.
repair_design -case_ports
repair_timing -setup

save_stage 6_repair
