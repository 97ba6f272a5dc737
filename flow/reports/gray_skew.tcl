# Skew of the Gray write pointer at its synchroniser's first stage, at one
# corner: the latest bit against the earliest, from the same rx_clk edge.
# The timer has no bus-skew check, so this report stands in for it.
source $::env(FLOW_DIR)/reports/report_common.tcl
open_for_report
set corner $::env(REPORT_CORNER)

set bits {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(REPORT_GRAY_FIRST_STAGE) [$inst getName]]} {
    set times [pin_arrival [pin_named $inst D] rx_clk]
    if {$times eq ""} {
      error "gray_skew: no rx_clk path into [$inst getName]"
    }
    lappend bits [list [$inst getName] {*}$times]
    puts [format "      %-52s early %7.1f late %7.1f ps" [$inst getName] {*}$times]
  }
}
if {[llength $bits] < 2} {
  error "gray_skew: [llength $bits] first stages match $::env(REPORT_GRAY_FIRST_STAGE)"
}
set latest [tcl::mathfunc::max {*}[lmap bit $bits {lindex $bit 2}]]
set earliest [tcl::mathfunc::min {*}[lmap bit $bits {lindex $bit 1}]]
verdict [expr {$latest - $earliest <= $::env(REPORT_GRAY_SKEW)}] \
  [format "Gray pointer skew at %s over %d bits %.1f ps (at most %s)" $corner [llength $bits] \
     [expr {$latest - $earliest}] $::env(REPORT_GRAY_SKEW)]
finish gray_skew
