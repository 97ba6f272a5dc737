# Clock trees of ipw_top, and repair at the slow and fast corners behind them
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/8_detail_place.odb {slow fast}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -signal -layers $::env(WIRE_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_ESTIMATE_LAYER)

proc port_point {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Clock muxes at their pins
# Each tree starts at its mux, so the mux stands beside the clock's pin on
# the south edge and the trunk runs from there.
foreach {mux_name port} [list $::env(CORE_CLOCK_MUX) core_clk $::env(APB_CLOCK_MUX) pclk] {
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    error "cts: no clock mux $mux_name"
  }
  lassign [port_point $port] x y
  $mux setLocation $x [expr {$y + round(2.0 * $dbu)}]
  $mux setPlacementStatus PLACED
}

# SRAM clocks
# Their pins leave the tree now and are hung on it afterwards, ahead of the
# registers that feed them.
set ram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match $::env(RAM_MASTERS) [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm $::env(RAM_CLOCK_PIN)]
  if {[$iterm getNet] eq "NULL"} continue
  lappend ram_clock_pins $iterm
  $iterm disconnect
}
puts "cts: [llength $ram_clock_pins] SRAM clock pins held out of the tree"
set port_insts [lsort -dictionary [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "ipw_port" ? [$inst getName] : [continue]} }]]

detailed_placement

# SLVT clock cells
# Placement and repair keep to RVT; the cells of the clock network are freed
# for this stage alone. In RVT the tree came out 17 levels deep, with the
# registers at 483 to 704 ps.
set clock_cells [concat $::env(CLOCK_TREE_BUFFERS) $::env(CLOCK_ROOT_BUFFER) $::env(RAM_CLOCK_BUFFER) \
  $::env(PORT_CLOCK_PAD_BUFFER)]
unset_dont_use [get_lib_cells [lmap cell $clock_cells {string cat */ $cell}]]

# Trees
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -buf_list $::env(CLOCK_TREE_BUFFERS) \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -max_skew $::env(CLOCK_MAX_SKEW)

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set register_mean [mean_clock_arrival core_clk slow]
set root_net [[[$block findInst $::env(CORE_CLOCK_MUX)] findITerm Y] getNet]

# Partitions balanced to the top's registers
# The builder takes each partition's core_clk pin as a sink with the view's
# insertion behind it. In run R10, with the scan clock pins on their own
# net, it left the pins at 186 to 275 ps and the top's registers 100 to
# 170 ps after the partitions' registers: the port budgets, which count from
# the mean register clock, lost that much on every path into a partition.
# With both clock pins of a partition on the core clock the builder brought
# the partitions' registers to within 60 ps after the top's (trial with run
# N's views). Hanging the pins on taps of the finished tree instead could
# not reach them in time: the tree's earliest taps arrive at about 220 ps,
# up to 560 um away. So the builder's placing stands; each partition's scan
# clock pin joins its core_clk pin's net, so that in shift mode both pins see
# one latency, as the partition's own timing assumes; and a partition whose
# registers come out early is padded with clock buffers up to the top's
# mean register clock.
proc view_insertion {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  set at [string first {max_clock_tree_path} $text $start]
  if {$start < 0 || $at < 0} {
    error "cts: no clock-tree path of core_clk in $lib_file"
  }
  if {![regexp {cell_rise\([^)]*\) \{\s*values\("([^"]+)"\)} [string range $text $at end] -> values]} {
    error "cts: the clock-tree path of core_clk in $lib_file has no values"
  }
  set values [lsort -real [split [string map {" " ""} $values] ,]]
  return [lindex $values [expr {[llength $values] / 2}]]
}
set port_insertion [view_insertion $::env(PORT_CLOCK_LIB)]
set pin_target [expr {$register_mean - $port_insertion}]
set pad_count 0
foreach name $port_insts {
  set inst [$block findInst $name]
  set core_iterm [$inst findITerm core_clk]
  lassign [$core_iterm getAvgXY] found pin_x pin_y
  set scan_iterm [$inst findITerm scan_clk]
  if {[$scan_iterm getNet] ne [$core_iterm getNet]} {
    $scan_iterm disconnect
    $scan_iterm connect [$core_iterm getNet]
  }
  estimate_parasitics -placement
  set pins [list "$name/core_clk" "$name/scan_clk"]
  set arrival [rise_arrival [get_pins "$name/core_clk"] slow]
  if {$arrival eq ""} {
    error "cts: no core_clk arrival at $name"
  }
  set hung $arrival
  set index 0
  while {$pin_target - $arrival > $::env(PORT_CLOCK_PAD_TOLERANCE)} {
    if {$index >= $::env(PORT_CLOCK_PAD_MAX)} {
      error "cts: $name/core_clk still $arrival ps against $pin_target ps after $index buffers"
    }
    set location [list [expr {$pin_x / double($dbu) + 3.0}] [expr {$pin_y / double($dbu)}]]
    insert_buffer -buffer_cell $::env(PORT_CLOCK_PAD_BUFFER) -load_pins $pins -location $location \
      -buffer_name "port_clock_pad_${name}_$index"
    incr index
    incr pad_count
    estimate_parasitics -placement
    set arrival [rise_arrival [get_pins "$name/core_clk"] slow]
  }
  puts [format "cts: %s clock pins at %.1f ps, %.1f ps after %d pad buffers (aim %.1f ps)" \
          $name $hung $arrival $index $pin_target]
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: top registers at %.1f ps, partition insertion %.1f ps, %d pad buffers" \
        $register_mean $port_insertion $pad_count]

# Top registers balanced to the partitions' registers
# The builder brings the top's own registers in about 30 ps ahead of the
# partitions' (run R19: partition pins at 272 to 313 ps with 187 ps inside,
# the top's registers at 445 ps at this stage). The port budgets count from
# the mean register clock, which at this level is the top's alone and in
# flat timing takes in the partitions', so every pin register of the top
# met its budget here and missed it flat by the difference: the descriptor
# output register by 44 ps, the read channels', page returns' and header
# slices' pin registers by 18 to 28 ps. Each branch of the core tree that
# holds only top registers therefore gets clock buffers until its registers'
# mean lies within the tolerance of the partitions' mean register clock.
# Padding only the pin registers was tried first (run R20): their hold from
# the pins, with the budget's minimum of 0 ps at FF, then took buffers that
# cost setup more than the later clock gave.
proc top_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}
# A buffer or clock gate is pure when every load below it is a top register.
proc pure_driver {inst} {
  global pure_memo
  set name [$inst getName]
  if {[info exists pure_memo($name)]} {
    return $pure_memo($name)
  }
  set pure 0
  if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
    set pure 1
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[pure_driver $load]} continue
      if {[top_register $load] && [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      set pure 0
      break
    }
  }
  set pure_memo($name) $pure
  return $pure
}
proc pure_load {iterm} {
  set load [$iterm getInst]
  if {[pure_driver $load] && $iterm eq [clock_input $load]} {
    return 1
  }
  expr {[top_register $load] && [[$iterm getMTerm] getSigType] eq "CLOCK"}
}

# registers on the core tree, by the highest net above them that serves
# only top registers
set groups [dict create]
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|CKINV|INV|ICG)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst getFirstOutput] getNet]
    } elseif {[top_register $inst] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set top $net
      while {1} {
        set driver [$top getFirstOutput]
        if {$driver eq "NULL" || ![pure_driver [$driver getInst]]} break
        set input [clock_input [$driver getInst]]
        if {$input eq "NULL"} break
        set top [$input getNet]
      }
      dict lappend groups [$top getName] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[dict size $groups] == 0} {
  error "cts: no top register found on the core tree"
}
proc group_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin [lrange $pins 0 7] {
    set arrival [rise_arrival [get_pins $pin] slow]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# the partitions' mean register clock
set sum 0.0
foreach name $port_insts {
  set sum [expr {$sum + [rise_arrival [get_pins "$name/core_clk"] slow] + $port_insertion}]
}
set register_target [expr {$sum / [llength $port_insts] + $::env(REGISTER_PAD_LAG)}]

set state [dict create]
set short {}
set register_count 0
dict for {net_name pins} $groups {
  incr register_count [llength $pins]
  set loads {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isInputSignal] && [pure_load $iterm]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  dict set state $net_name [list $loads 0 ""]
  lappend short $net_name
}

# One round puts a buffer ahead of every group still short, then times again.
# A group stops once it is within the tolerance, or once one more buffer,
# adding what its last one added, would take it more than the tolerance past
# the target: in run R46 a third buffer of about 21 ps took the top's
# registers from 10.6 ps short to 11.4 ps past the target, and their latest
# to 603.4 ps of core_clk insertion in flat timing.
set index 0
set register_pads 0
while {[llength $short]} {
  set still {}
  foreach net_name $short {
    lassign [dict get $state $net_name] loads pads previous
    set arrival [group_arrival [dict get $groups $net_name]]
    if {$arrival eq "" || $register_target - $arrival <= $::env(REGISTER_PAD_TOLERANCE)} continue
    if {$previous ne "" && 2 * $arrival - $previous - $register_target > $::env(REGISTER_PAD_TOLERANCE)} continue
    if {$pads >= $::env(REGISTER_PAD_MAX)} {
      error "cts: registers on $net_name still at $arrival ps against $register_target ps after $pads buffers"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [[$block findITerm $load] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $loads] / $dbu}] [expr {$sum_y / [llength $loads] / $dbu}]]
    set buffer [insert_buffer -buffer_cell $::env(REGISTER_PAD_BUFFER) -load_pins $loads -location $location \
                  -buffer_name "register_clock_pad_$index"]
    dict set state $net_name [list [list "[get_full_name $buffer]/A"] [expr {$pads + 1}] $arrival]
    incr index
    incr register_pads
    lappend still $net_name
  }
  set short $still
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: %d top registers in %d groups aimed at the partitions' %.1f ps (top's mean was %.1f ps), %d buffers, top's mean now %.1f ps" \
        $register_count [dict size $groups] $register_target $register_mean $register_pads \
        [mean_clock_arrival core_clk slow]]

# Taps of the core tree: each buffer's output and its arrival at SS
set register_mean [mean_clock_arrival core_clk slow]
set root_net [[[$block findInst $::env(CORE_CLOCK_MUX)] findITerm Y] getNet]
set candidates {}
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
    set output [[$inst getFirstOutput] getNet]
    set arrival [rise_arrival [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] slow]
    if {$arrival ne ""} {
      lappend candidates [list $arrival $inst $output]
    }
    lappend pending $output
  }
}
if {[llength $candidates] == 0} {
  error "cts: no tap found on the core tree"
}

# The tap for a sink at (x, y) that, with a driver of driver_delay, comes
# nearest the target arrival; among those within the tolerance, the nearest.
proc pick_tap {target driver_delay x0 y0 tolerance} {
  set ranked {}
  foreach candidate $::candidates {
    lassign $candidate arrival inst net
    lassign [$inst getLocation] x y
    lappend ranked [list [expr {abs($arrival + $driver_delay - $target)}] \
                      [expr {abs($x - $x0) + abs($y - $y0)}] $arrival $net]
  }
  set ranked [lsort -real -index 0 $ranked]
  set best_miss [lindex $ranked 0 0]
  set near {}
  foreach item $ranked {
    if {[lindex $item 0] <= max($best_miss, $tolerance)} {
      lappend near $item
    }
  }
  return [lindex [lsort -integer -index 1 $near] 0]
}

# Early clock for the SRAMs
# Their 50 ps hold time would otherwise want buffers on every input, so each
# SRAM's clock pin is hung on the core tree where it arrives about 50 ps
# before the mean register clock, from the nearest tap that does so, with a
# driver of its own beside the pin.
set ram_target [expr {$register_mean - $::env(RAM_CLOCK_LEAD)}]
set index 0
set worst_miss 0.0
foreach iterm $ram_clock_pins {
  set ram [$iterm getInst]
  set box [$iterm getBBox]
  set ram_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set ram_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [pick_tap $ram_target $::env(RAM_CLOCK_DRIVER_DELAY) $ram_x $ram_y $::env(RAM_CLOCK_TOLERANCE)] \
    miss distance tap_arrival tap_net
  set worst_miss [expr {max($worst_miss, $miss)}]
  set net [odb::dbNet_create $block "ram_clk_$index"]
  $iterm connect $net
  set driver_x [expr {$ram_x < [[$ram getBBox] xMin] + 2 * $dbu ? [[$ram getBBox] xMin] - round(2.0 * $dbu) : $ram_x}]
  new_buffer "ram_clock_driver_$index" $::env(RAM_CLOCK_BUFFER) $driver_x [$box yMin] $tap_net $net
  incr index
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: registers at %.1f ps, %d SRAM clocks aimed at %.1f ps, worst aim missed by %.1f ps" \
        $register_mean $index $ram_target $worst_miss]

# Reset copies beside their partitions, with an early clock
# Each copy drives one partition's core_rst_n, whose budget leaves about
# 70 ps of wire after the copy's clock-to-output. Placed beside the reset
# trunk, the copies stood up to 250 um from their partitions: partition 6's
# input missed setup by 26.2 ps at SS in run R33, and partition 7's by
# 11.6 ps in run R48 (36.6 ps against the routed repair's budget) on 156 ps
# of wire. Each copy therefore moves beside its partition's core_rst_n pin,
# RESET_COPY_OFFSET um outside the partition's edge, where the trunk's
# longer wire into it has most of a cycle. Each copy is clocked from its own driver 50 ps
# before the partitions' mean register clock, to within 8 ps. Aimed from the
# top's mean instead, which stood 11 ps after the partitions', partition 7's
# core_rst_n into its clock gates' enable missed flat timing by 2.0 ps (run
# R46); aimed 60 ps before it, the earliest copy came 15 ps early and took
# core_clk skew in flat timing to 105.2 ps against 100 (run R47a). The paths
# into the copies and out of them keep well over 100 ps of hold.
set reset_lead 50
set reset_driver_delay 25
set reset_tolerance 8
set reset_target [expr {$register_target - $::env(REGISTER_PAD_LAG) - $reset_lead}]
set reset_copies 0
foreach inst [$block getInsts] {
  if {![string match {u_clk_rst_test.port_rst_n*} [string map {\\ {}} [$inst getName]]]} continue
  set clock_pin [$inst findITerm CLK]
  if {![regexp {port_rst_n\\?\[([0-9]+)\\?\]} [$inst getName] -> port_index]} {
    error "cts: no partition index in [$inst getName]"
  }
  set partition [$block findInst "u_port$port_index"]
  if {$partition eq "NULL"} {
    error "cts: no partition u_port$port_index for [$inst getName]"
  }
  set reset_box [[$partition findITerm core_rst_n] getBBox]
  set partition_box [$partition getBBox]
  set offset [expr {round($::env(RESET_COPY_OFFSET) * $dbu)}]
  set reset_y [expr {([$reset_box yMin] + [$reset_box yMax]) / 2}]
  if {[$reset_box xMin] >= [$partition_box xMax] - $dbu} {
    set copy_x [expr {[$partition_box xMax] + $offset}]
  } elseif {[$reset_box xMax] <= [$partition_box xMin] + $dbu} {
    set copy_x [expr {[$partition_box xMin] - $offset - [[$inst getMaster] getWidth]}]
  } else {
    error "cts: u_port$port_index/core_rst_n is not on an east or west edge"
  }
  $inst setLocation $copy_x $reset_y
  $inst setPlacementStatus PLACED
  # the inverter and buffers between the copy and the pin come along
  set net [[$partition findITerm core_rst_n] getNet]
  set moved 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "cts: no driver on [$net getName] towards u_port$port_index/core_rst_n"
    }
    set cell [$driver getInst]
    if {$cell eq $inst} break
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      error "cts: [$cell getName] ([[$cell getMaster] getName]) between [$inst getName] and u_port$port_index"
    }
    $cell setLocation $copy_x $reset_y
    $cell setPlacementStatus PLACED
    incr moved
    set net [[$cell findITerm A] getNet]
  }
  puts [format "cts: [$inst getName] moved beside u_port$port_index/core_rst_n with %d cells of its path" $moved]
  lassign [$inst getLocation] copy_x copy_y
  lassign [pick_tap $reset_target $reset_driver_delay $copy_x $copy_y $reset_tolerance] \
    miss distance tap_arrival tap_net
  set net [odb::dbNet_create $block "reset_copy_clk_$reset_copies"]
  $net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $net
  new_buffer "reset_copy_clock_driver_$reset_copies" $::env(REGISTER_PAD_BUFFER) $copy_x $copy_y $tap_net $net
  puts [format "cts: [$inst getName] clocked from a tap at %.1f ps, %.1f um away" $tap_arrival [expr {$distance / double($dbu)}]]
  incr reset_copies
}
if {$reset_copies == 0} {
  error "cts: no reset copy of the partitions found"
}
detailed_placement
estimate_parasitics -placement

# Late clock for the APB registers that the core reads
# In shift mode scan_clk reaches the APB registers through the pclk tree
# about 300 ps before the core's registers, and the request and port
# enable registers, which the core samples, missed hold by 8.4 ps at FF in
# run R35. Their hold buffers cannot grow, since the functional crossing
# bounds the same paths to one core period. Two pad buffers ahead of each
# such register's clock pin move its launch later in both modes, which
# the crossing's bound, counted without clock latency, does not see.
set late_registers 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match {u_apb_regs.request*} $name] && ![string match {u_apb_regs.port_en*} $name]} continue
  if {![[$inst getMaster] isSequential]} continue
  set clock_pin [$inst findITerm CLK]
  set tree_net [$clock_pin getNet]
  lassign [$inst getLocation] register_x register_y
  set middle [odb::dbNet_create $block "apb_late_clk_a_$late_registers"]
  set net [odb::dbNet_create $block "apb_late_clk_$late_registers"]
  $middle setSigType CLOCK
  $net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $net
  new_buffer "apb_late_clock_first_$late_registers" $::env(REGISTER_PAD_BUFFER) $register_x $register_y $tree_net $middle
  new_buffer "apb_late_clock_second_$late_registers" $::env(REGISTER_PAD_BUFFER) $register_x $register_y $middle $net
  incr late_registers
}
if {$late_registers == 0} {
  error "cts: no APB request or port enable register found"
}
puts "cts: $late_registers APB registers clocked two pad buffers late"
detailed_placement
estimate_parasitics -placement

set_dont_use [get_lib_cells [lmap cell $clock_cells {string cat */ $cell}]]

# Constraints behind the tree
# The port budgets move to the tree's mean arrival, and the shift mode is
# timed beside the functional one for the hold of the scan paths. The scan
# enable keeps its case analysis for timing repair, where free its paths
# led the repair, and is freed for the electrical repair of its tree.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
add_shift_mode -placement

# Repair
# Hold is repaired with the kit's delay cells, which the platform's list of
# unused cells bars. They are freed for the hold repair alone: freed for the
# setup repair too, it used them as buffers, and a slow HB1xp67 stood twice
# on the partition's worst path and once on the top's worst scan input (runs
# P and R11).
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports $::env(REPORTS)
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_corner_slack cts {slow fast}
report_design_area
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1 > $reports/9_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1 > $reports/9_hold_paths.rpt

save_stage 9_cts
