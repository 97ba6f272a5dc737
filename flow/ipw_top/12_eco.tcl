# Last setup and hold misses of ipw_top, mended on the routed database
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/11_route.odb {slow fast} 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
add_shift_mode -placement
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
unset_dont_use [get_lib_cells */HB*]
source $::env(FLOW_DIR)/ipw_top/outline.tcl
source $::env(FLOW_DIR)/ipw_top/notch_guard.tcl
# Every net is priced exactly. With the quick pricing of most nets, the
# router read a BUFx12f into 22 fF toward u_port1's grant_second[1] at
# 78 ps where sign-off read 103 ps, and the path at +22.1 ps where sign-off
# read -3.6 ps (run R44).
extract_parasitics -for_timing -exact -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Port buffers with slow edges
# Port buffers are kept from repair, so one whose wire to its pin came out
# long is sized up here. In run R44 the header outputs of lane 7 beside the
# notch corner read up to 352 ps of slew at SS in the router (336.6 ps in
# sign-off, against 320) behind BUFx2.
set block [ord::get_db_block]
set sized_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::env(IO_BUFFER)} continue
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set slew [expr {max($slew, [get_property [get_pins [$inst getName]/Y] $property])}]
    }
    if {$slew <= $::env(PORT_BUFFER_SLEW)} continue
    $inst setDoNotTouch 0
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$::env(PORT_BUFFER_STRONG)] 0]
    [$block findInst [$inst getName]] setDoNotTouch 1
    incr sized_ports
  }
}
puts "eco: $sized_ports port buffers sized up for slew"

# Hold buffers that setup needs back
# Hold repair before the route, on estimated wires, left more delay on some
# pin-to-register paths than routed hold needs: in run R20 the path from
# free_page1[1] carried three HB4xp67 (356 ps at SS) with 64 ps of hold
# slack to spare at FF, and missed setup by 23 ps. On each path whose setup
# slack is under the margin, a buffer of the hold repair goes when the hold
# slack through it, in both modes at FF, exceeds its own delay there by the
# routed repair's hold aim; where it does not, the buffer is swapped for the
# smallest delay cell if hold still keeps the aim. The margin allows for
# sign-off reading these paths up to 16 ps worse than the router (run R23:
# 18 pin-to-register ends at -12.3 ps and better, with hold buffers of
# 318 ps, met by the router; run R24, with a margin of 15 ps, left one at
# +15.1 ps by the router and -0.4 ps in sign-off). Flat timing reads the
# top's outputs later still, since its port reference is a partition's
# register, with less clock path in common with the launching register: in
# run R26, desc_data[10] had +27.2 ps here and -14.2 ps flat, behind three
# hold buffers with 84 ps of hold slack at FF. The margin of 60 ps covers
# both. One buffer a path a round, then the timing is updated.
proc hold_buffer_delay {name} {
  set delay 0.0
  foreach edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]] {
    foreach property {delay_min_rise delay_min_fall} {
      set delay [expr {max($delay, [get_property $edge $property])}]
    }
  }
  return $delay
}
set small_master $::env(HOLD_RECOVER_SMALL)
set hold_removed 0
set hold_swapped 0
set touched {}
set refused {}
for {set round 0} {$round < $::env(HOLD_RECOVER_ROUNDS)} {incr round} {
  set chosen {}
  set swapped 0
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $::env(HOLD_RECOVER_SETUP)] {
    set removable ""
    set removable_delay 0.0
    set swappable {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {![string match hold* $name] || [get_property $pin direction] ne "output"} continue
      if {[lsearch -exact $chosen $name] >= 0 || [lsearch -exact $touched $name] >= 0} continue
      set delay [hold_buffer_delay $name]
      set spare [expr {[get_property $pin slack_min] - $delay}]
      set can_remove [expr {[lsearch -exact $refused $name] < 0}]
      if {$can_remove && $spare >= $::env(HOLD_RECOVER_KEEP) && $delay > $removable_delay} {
        set removable $name
        set removable_delay $delay
      }
      if {[get_property [get_lib_cells -of_objects $cell] name] ne $small_master} {
        lappend swappable $name
      }
    }
    if {$removable ne ""} {
      lappend chosen $removable
      continue
    }
    foreach name $swappable {
      set old_master [get_property [get_lib_cells -of_objects [get_cells $name]] name]
      replace_cell [get_cells $name] [lindex [get_lib_cells */$small_master] 0]
      lappend touched $name
      if {[get_property [get_pins $name/Y] slack_min] >= $::env(HOLD_RECOVER_KEEP)} {
        incr swapped
        break
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$old_master] 0]
    }
  }
  if {[llength $chosen] == 0 && $swapped == 0} break
  if {[llength $chosen]} {
    remove_buffers {*}$chosen
  }

  # remove_buffers leaves some buffers in place without a message (in run
  # R27, the HB3xp67 ahead of desc_data[32]'s port buffer, with 59 ps of
  # hold to spare), so those are made smaller in a later round instead.
  set removed 0
  foreach name $chosen {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      incr removed
    } else {
      lappend refused $name
    }
  }
  incr hold_removed $removed
  incr hold_swapped $swapped
  puts "eco: round $round, $removed hold buffers removed, [expr {[llength $chosen] - $removed}] kept by the remover and $swapped made smaller on setup paths under the margin"
}
puts "eco: $hold_removed hold buffers removed and $hold_swapped made smaller in all"


set guard [notch_guard 0.08]
source $::env(ROUTED_REPAIR)

# Later clocks for registers that setup still misses
# The repair left top registers on early leaves of the tree short of setup:
# in run R49 sign-off read u_port2/wr_addr[3] into u_slot_alloc.pair_bank[13]
# at -10.1 ps where the router read +3.3 ps, with the register's clock at
# 507 ps against a median of 531 ps for the pair registers; a trial that
# timed the paths into the registers that partitions feed 20 ps inside the
# uncertainty left the repair worse off (-36 ps on the same end). Each top
# flip-flop whose setup slack at SS stays under SKEW_BELOW ps
# gets a clock buffer of its own ahead of its clock pin, where the paths out
# of it keep SKEW_SPARE ps of setup and the paths into it SKEW_HOLD ps of
# hold (both modes, FF), so the buffer's delay comes off one side alone.
# The clock must also stay within SKEW_LATEST ps after the mean register
# clock at SS, counting SKEW_DELAY ps for the buffer: in run R49c, without
# that bound, sign-off's clock check read header slices, whose registers
# drive the header pins, up to 55.8 ps after the port registers' mean,
# against 47.1 ps (5% of the period).
extract_parasitics -for_timing -exact -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
proc skew_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "eco: no core_clk arrival at $pin"
}
set skew_mean [mean_clock_arrival core_clk slow]
puts [format "eco: mean register clock at SS %.1f ps" $skew_mean]
set skew_block [ord::get_db_block]
set skew_dbu [$skew_block getDbUnitsPerMicron]
set skew_registers {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1 \
                -slack_max $::env(SKEW_BELOW)] {
  set end_pin [get_property $path endpoint]
  set cell [get_cells -quiet -of_objects $end_pin]
  if {[llength $cell] == 0} continue
  set name [get_full_name $cell]
  set inst [$skew_block findInst $name]
  # flip-flops alone: a lockup latch's slack of zero is time it borrows
  if {$inst eq "NULL" || ![string match {*DF*} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
  if {[$inst findITerm CLK] eq "NULL" || [lsearch -exact $skew_registers $name] >= 0} continue
  set spare 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF"} { set spare [expr {min($spare, $slack)}] }
  }
  set hold 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "INF"} { set hold [expr {min($hold, $slack)}] }
  }
  set setup [get_property $path slack]
  set arrival [skew_arrival [get_pins $name/CLK]]
  set late [expr {$arrival + $::env(SKEW_DELAY) - $skew_mean}]
  if {$spare < $::env(SKEW_SPARE) || $hold < $::env(SKEW_HOLD) || $late > $::env(SKEW_LATEST)} {
    puts [format "eco: %s at %.1f ps of setup keeps its clock (%.1f ps of setup after it, %.1f ps of hold before it, clock %.1f ps)" \
            $name $setup $spare $hold $arrival]
    continue
  }
  puts [format "eco: %s at %.1f ps of setup gets a later clock (%.1f ps of setup after it, %.1f ps of hold before it, clock %.1f ps)" \
          $name $setup $spare $hold $arrival]
  lappend skew_registers $name
}
if {[llength $skew_registers]} {
  remove_fillers
  global_route -start_incremental
  set skew_nets {}
  set skew_buffers {}
  set index 0
  foreach name $skew_registers {
    set inst [$skew_block findInst $name]
    set clock_iterm [$inst findITerm CLK]
    lappend skew_nets [$clock_iterm getNet]
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell $::env(SKEW_BUFFER) -load_pins [list "$name/CLK"] \
                  -location [list [expr {double($x) / $skew_dbu}] [expr {double($y) / $skew_dbu}]] \
                  -buffer_name "eco_clock_skew_$index"]
    lappend skew_buffers [get_full_name $buffer]
    lappend skew_nets [$clock_iterm getNet]
    incr index
  }
  # only the new buffers move
  set locked {}
  foreach inst [$skew_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $skew_buffers [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $skew_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) -top_routing_layer $::env(ROUTE_TOP_LAYER) -verbose 1
  extract_parasitics -for_timing -exact -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  foreach name $skew_registers {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[get_property $pin is_clock]} continue
      set slack [get_property $pin slack_max]
      if {$slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
    }
    puts [format "eco: %s now at %.1f ps of setup" $name $worst]
  }
}
puts "eco: [llength $skew_registers] registers clocked later"

foreach obstruction $guard {
  odb::dbObstruction_destroy $obstruction
}

# Clearance from the notch
# The repair's guard stands off the edge on the header pins' layers, so a
# net that it rerouted may end metal there within sign-off's clearance of
# the notch (notch_crowded_nets). Those nets are routed again with the
# route's own guard on the edge; the pins' contact with that guard reads as
# shorts to the router alone, as in the route stage. The stage fails if a
# net is still too close afterwards.
set crowded [notch_crowded_nets $::env(NOTCH_CLEARANCE)]
puts "eco: [llength $crowded] nets within $::env(NOTCH_CLEARANCE) um of the notch after the repair"
if {[llength $crowded]} {
  global_route -start_incremental
  foreach net $crowded {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  set guard [notch_guard 0]
  detailed_route -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) -top_routing_layer $::env(ROUTE_TOP_LAYER) -verbose 1
  foreach obstruction $guard {
    odb::dbObstruction_destroy $obstruction
  }
  set still [notch_crowded_nets $::env(NOTCH_CLEARANCE)]
  if {[llength $still]} {
    error "eco: [llength $still] nets still within $::env(NOTCH_CLEARANCE) um of the notch"
  }
  puts "eco: [llength $crowded] nets routed again off the notch"
}

# Fill
# Buffers taken out leave gaps in rows that the route's fill had found
# packed. In run R29 two such gaps in the bottom rows, beside the descriptor
# pins, cut off an n-well that no tap reached (sign-off's lvs, wells).
filler_placement $::env(FILL_CELLS)
global_connect

set reports $::env(REPORTS)
set antenna_violations [check_antennas -report_file $reports/12_antenna.rpt]
puts "eco: $antenna_violations antenna violations"
detailed_route -check_only -output_drc $reports/12_route_check.rpt
global_connect

extract_parasitics -for_timing -exact -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corner_slack eco {slow fast}
report_design_area
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1 > $reports/12_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1 > $reports/12_hold_paths.rpt

write_db $::env(RESULTS)/12_eco.odb
write_def $::env(RESULTS)/12_eco.def
write_verilog $::env(RESULTS)/12_eco.v
write_verilog -include_pwr_gnd $::env(RESULTS)/12_eco_power.v
