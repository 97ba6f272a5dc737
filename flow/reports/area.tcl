# Cell flavours, utilization and aspect of a layout
source $::env(FLOW_DIR)/reports/report_common.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(REPORT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp $::env(REPORT_PHYSICAL_ONLY) $name]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "area: no cells in $::env(REPORT_DEF)"
}
set core [$block getCoreArea]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set share [expr {100.0 * $slvt / $cells}]
set utilization [expr {100.0 * $used / ($width * $height)}]
set aspect [expr {$width / $height}]

verdict [expr {$share <= $::env(REPORT_SLVT_SHARE)}] \
  [format "SLVT %d of %d cells, %.1f%% (at most %s%%)" $slvt $cells $share $::env(REPORT_SLVT_SHARE)]
verdict [expr {$utilization <= $::env(REPORT_UTILIZATION_MAX)}] \
  [format "utilization %.1f%% of a %.2f x %.2f um core, fill and taps left out (at most %s%%)" \
     $utilization $width $height $::env(REPORT_UTILIZATION_MAX)]
verdict [expr {abs($aspect - $::env(REPORT_ASPECT)) <= $::env(REPORT_ASPECT_TOLERANCE)}] \
  [format "aspect %.2f:1 (%s:1 +/- %s)" $aspect $::env(REPORT_ASPECT) $::env(REPORT_ASPECT_TOLERANCE)]
finish area
