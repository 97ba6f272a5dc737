# Scan flops: every DFFHQNx1 becomes an SDFHx1. The level's stage script
# names scan_from and scan_stage.
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/$scan_from.odb

# The chains are stitched after the first global placement. Until then each
# scan flop shifts in its own output (SI from QN), so it holds during shift,
# and SE takes scan_en. A flop keeps its group (the capture column).
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $master_name -> flavor]} continue
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavor]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  set output [[$scan findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}__qn"]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "scan: $swapped flops swapped to SDFHx1"

global_connect
save_stage $scan_stage
