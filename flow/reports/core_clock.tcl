# core_clk inside the partition at one corner: insertion and skew at the
# registers, and how far the staging RAMs' clock pins lead them
source $::env(FLOW_DIR)/reports/report_common.tcl
open_for_report
set corner $::env(REPORT_CORNER)

# The RAMs and the clock gate are no registers of the tree here.
set registers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match fakeregfile* $cell] || [string match ICG* $cell]} continue
  set times [pin_arrival $pin core_clk]
  if {$times eq ""} {
    error "core_clock: no core_clk arrival at [get_full_name $pin]"
  }
  lappend registers [midpoint $times]
}
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name $::env(REPORT_RAM_CLOCK_PINS) {
    set times [pin_arrival [pin_named $inst $name] core_clk]
    if {$times eq ""} {
      error "core_clock: no core_clk arrival at [$inst getName]/$name"
    }
    lappend rams [midpoint $times]
  }
}
if {![llength $registers] || ![llength $rams]} {
  error "core_clock: [llength $registers] registers and [llength $rams] RAM clock pins on core_clk"
}
set insertion [tcl::mathfunc::max {*}$registers]
set earliest [tcl::mathfunc::min {*}$registers]
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set ram_mean [expr {[tcl::mathop::+ {*}$rams] / [llength $rams]}]

puts [format "core_clk %s: %d registers from %.1f to %.1f ps, mean %.1f; %d RAM clock pins at %.1f to %.1f ps" \
        $corner [llength $registers] $earliest $insertion $mean [llength $rams] \
        [tcl::mathfunc::min {*}$rams] [tcl::mathfunc::max {*}$rams]]
verdict [expr {$insertion <= $::env(REPORT_CORE_INSERTION)}] \
  [format "core_clk insertion %.1f ps (at most %s)" $insertion $::env(REPORT_CORE_INSERTION)]
verdict [expr {$insertion - $earliest <= $::env(REPORT_CORE_SKEW)}] \
  [format "core_clk skew %.1f ps (at most %s)" [expr {$insertion - $earliest}] $::env(REPORT_CORE_SKEW)]
puts [format "NOTE  the RAM clock pins lead the mean register clock by %.1f ps (planned about %s)" \
        [expr {$mean - $ram_mean}] $::env(REPORT_RAM_LEAD)]
finish core_clock
