# Clock trees of ipw_port, and repair at the slow and fast corners behind them
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/7_detail_place.odb {slow fast}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are priced on M5, which has about a third of the resistance
# that the platform's estimate gives them.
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

# Lane clock mux at the rx_clk pin
# The capture flops stand in a column at the west edge, so the mux goes
# beside the column in line with the pin.
set column [lindex [[$block findRegion capture_column] getBoundaries] 0]
set column_east [$column xMax]
lassign [port_point rx_clk] pin_x pin_y
set mux [$block findInst $::env(LANE_CLOCK_MUX)]
$mux setLocation [expr {$column_east + round(0.5 * $dbu)}] $pin_y
$mux setPlacementStatus PLACED
$mux swapMaster [$db findMaster $::env(LANE_CLOCK_MUX_CELL)]

# Scan clock route
# In shift mode scan_clk runs from its pin on the east edge to the lane mux
# at the west edge. The port buffer and the repair cells on that wire are
# replaced by evenly spaced repeaters, or the lane's registers are clocked
# some 200 ps after the core's in shift and its inputs miss hold.
set scan_net [[$block findBTerm scan_clk] getNet]
set mux_scan_input [$mux findITerm $::env(LANE_CLOCK_MUX_SCAN_PIN)]
set route_cells {}
set net [$mux_scan_input getNet]
while {$net ne $scan_net} {
  if {[llength [$net getITerms]] != 2} {
    error "cts: the scan clock wire branches at [$net getName]"
  }
  set driver [[$net getFirstOutput] getInst]
  lappend route_cells $driver
  set net [[$driver findITerm A] getNet]
}
$mux_scan_input disconnect
# The port buffer among them was kept from repair; the first repeater,
# itself kept, takes its place at the pin.
foreach cell $route_cells {
  set output [[$cell getFirstOutput] getNet]
  $cell setDoNotTouch 0
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}
lassign [port_point scan_clk] scan_x scan_y
lassign [$mux getLocation] mux_x mux_y
set span [expr {double($scan_x - $mux_x) / $dbu}]
set repeaters [expr {int(ceil($span / $::env(SCAN_CLOCK_REPEATER_SPACING)))}]
set input $scan_net
for {set i 0} {$i < $repeaters} {incr i} {
  set share [expr {($i + 0.5) / $repeaters}]
  set output [odb::dbNet_create $block "scan_clk_route_$i"]
  new_buffer "scan_clk_repeater_$i" $::env(SCAN_CLOCK_REPEATER) \
    [expr {round($scan_x - $share * ($scan_x - $mux_x))}] [expr {round($scan_y - $share * ($scan_y - $mux_y))}] \
    $input $output
  set input $output
}
$mux_scan_input connect $input
set_dont_touch [get_cells scan_clk_repeater_*]
puts "cts: scan_clk takes $repeaters repeaters over [format %.1f $span] um, in place of [llength $route_cells] cells"

# Staging RAM clocks
# Their pins leave the tree now and are hung on it afterwards, ahead of the
# registers.
set ram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name $::env(RAM_CLOCK_PINS) {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] eq "NULL"} continue
    lappend ram_clock_pins $iterm
    $iterm disconnect
  }
}

# SLVT clock cells
# The placement and repair steps keep to RVT; the cells of the clock network
# are freed for this stage alone.
set clock_cells [concat $::env(CLOCK_TREE_BUFFERS) $::env(CLOCK_ROOT_BUFFER) $::env(CLOCK_CAPTURE_BUFFER) \
                   $::env(CLOCK_LANE_ROOT_BUFFER) $::env(RAM_CLOCK_BUFFER)]
unset_dont_use [get_lib_cells [lmap cell $clock_cells {string cat */ $cell}]]

# Capture leaves and tree roots
# The capture flops hang on three large leaf buffers right behind the lane
# mux, so their insertion is the mux and one buffer. With two, each drove
# 133 flops, and sign-off read 61.3 ps of clock slew at TT on 27 of them
# against 60 (run X). The mux is a weak AO22,
# so the rest of the lane hangs on a small root buffer that keeps its load
# light. core_clk likewise goes to a root buffer at its pin, and the builder
# makes a tree under each root and under the clock gate. The gate moves
# beside the core_clk root and takes the clock from the pin, so that its
# own delay stands in for the root's and the gated registers arrive with
# the others.
proc location_of {iterm} {
  return [[$iterm getInst] getLocation]
}

# Groups of close items, by halving along the longer side
proc split_by_location {items count} {
  if {$count <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach item $items {
    lassign [location_of $item] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $item]
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $keyed]
  set first_count [expr {$count / 2}]
  set cut [expr {round(double([llength $items]) * $first_count / $count)}]
  set first {}
  set second {}
  foreach item [lrange $sorted 0 [expr {$cut - 1}]] {
    lappend first [lindex $item 2]
  }
  foreach item [lrange $sorted $cut end] {
    lappend second [lindex $item 2]
  }
  return [concat [split_by_location $first $first_count] \
            [split_by_location $second [expr {$count - $first_count}]]]
}

# One level of buffers over the given sink pins; returns the buffers' inputs
proc buffer_level {sinks fanout master prefix} {
  set block [ord::get_db_block]
  set inputs {}
  set index 0
  foreach group [split_by_location $sinks [expr {int(ceil(double([llength $sinks]) / $fanout))}]] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [location_of $sink] x y
      incr sum_x $x
      incr sum_y $y
    }
    set net [odb::dbNet_create $block "${prefix}_$index"]
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}_buffer_$index"]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

proc clock_sinks {net {skip {}}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $skip} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc hang {inputs net} {
  foreach iterm $inputs {
    $iterm disconnect
    $iterm connect $net
  }
}

set core_net [$block findNet core_clk]
set gate [$block findInst $::env(CORE_CLOCK_GATE)]
set gated_net [[$gate findITerm GCLK] getNet]
lassign [port_point core_clk] core_x core_y
$gate setLocation [expr {$core_x - round(4.0 * $dbu)}] [expr {$core_y + round(1.08 * $dbu)}]
$gate setPlacementStatus PLACED
# An ICGx1 takes about 15 ps longer than the root buffer to drive its tree;
# a larger gate of the same function evens that out.
$gate swapMaster [$db findMaster $::env(CORE_CLOCK_GATE_CELL)]
set core_tree_net [odb::dbNet_create $block core_tree]
hang [clock_sinks $core_net [list $gate]] $core_tree_net
new_buffer core_root_buffer $::env(CLOCK_ROOT_BUFFER) [expr {$core_x - round(4.0 * $dbu)}] $core_y $core_net $core_tree_net

set lane_net [[$mux findITerm Y] getNet]
set capture_flops [[$block findGroup capture_column] getInsts]
set capture_sinks {}
set rest_sinks {}
foreach iterm [clock_sinks $lane_net] {
  if {[$iterm getInst] in $capture_flops} {
    lappend capture_sinks $iterm
  } else {
    lappend rest_sinks $iterm
  }
}
set capture_leaves [buffer_level $capture_sinks $::env(CLOCK_CAPTURE_FANOUT) $::env(CLOCK_CAPTURE_BUFFER) capture_leaf]
hang $capture_leaves $lane_net
set lane_tree_net [odb::dbNet_create $block lane_tree]
hang $rest_sinks $lane_tree_net
lassign [$mux getLocation] mux_x mux_y
new_buffer lane_root_buffer $::env(CLOCK_LANE_ROOT_BUFFER) [expr {$mux_x + round(1.0 * $dbu)}] $mux_y $lane_net $lane_tree_net
puts "cts: [llength $capture_sinks] capture flops on [llength $capture_leaves] leaves, [llength $rest_sinks] other lane sinks"

detailed_placement

# Trees
# -no_tree_balance keeps the capture branch from being delayed to the
# other lane sinks for hold, which the hold repair takes instead.
clock_tree_synthesis -clk_nets [list core_tree [$gated_net getName] lane_tree] \
  -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -buf_list $::env(CLOCK_TREE_BUFFERS) \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -max_skew $::env(CLOCK_MAX_SKEW) \
  -no_tree_balance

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

# Free and gated core trees balanced
# The builder balances each tree on its own. With the pins spread out (run
# P), the gated tree's registers came out about 30 ps after the free
# tree's, and paths from gated to free registers missed by that much. The
# earlier tree's root net gets a clock buffer at a time until the two
# means lie within the tolerance.
proc tree_registers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
        lappend pending [[$inst getFirstOutput] getNet]
      } elseif {[$master isSequential] && ![$master isBlock]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [rise_arrival [get_pins $pin] slow]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts: no register arrival found on a core tree"
  }
  return [expr {$sum / $count}]
}
set tree_roots [dict create free $core_tree_net gated $gated_net]
set tree_pins [dict create]
dict for {name net} $tree_roots {
  set pins [tree_registers $net]
  # every eighth register stands for its tree
  dict set tree_pins $name [lmap {pin skip1 skip2 skip3 skip4 skip5 skip6 skip7} $pins { set pin }]
}
set balance_buffers 0
while {1} {
  set free_mean [mean_arrival [dict get $tree_pins free]]
  set gated_mean [mean_arrival [dict get $tree_pins gated]]
  puts [format "cts: free core tree at %.1f ps, gated at %.1f ps" $free_mean $gated_mean]
  if {abs($free_mean - $gated_mean) <= $::env(CLOCK_BALANCE_TOLERANCE)} break
  if {$balance_buffers >= 4} {
    error "cts: the core trees still differ by [expr {$gated_mean - $free_mean}] ps after $balance_buffers buffers"
  }
  set early [expr {$free_mean < $gated_mean ? [dict get $tree_roots free] : [dict get $tree_roots gated]}]
  set driver [[$early getFirstOutput] getInst]
  set loads [lmap iterm [$early getITerms] { expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]} }]
  lassign [$driver getLocation] x y
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -load_pins $loads \
                -location [list [expr {$x / double($dbu) + 1.0}] [expr {$y / double($dbu)}]] \
                -buffer_name core_tree_balance]
  incr balance_buffers
  dict set tree_roots [expr {$early eq [dict get $tree_roots free] ? "free" : "gated"}] \
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# Early clock for the staging RAMs
# Their 50 ps hold time would otherwise want buffers on every input, so
# their clock pins are hung on the core tree where it arrives about 50 ps
# before the mean register clock. Each RAM gets a driver at its pins.
set register_mean [mean_clock_arrival core_clk slow]
set ram_target [expr {$register_mean - $::env(RAM_CLOCK_LEAD)}]
set candidates {}
set pending [list $core_net]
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

set ram_drivers {}
set ram_x 0
set ram_y 0
foreach iterm $ram_clock_pins {
  lassign [[$iterm getInst] getLocation] x y
  set ram_x [expr {$ram_x + $x}]
  set ram_y [expr {$ram_y + $y}]
}
set ram_x [expr {$ram_x / [llength $ram_clock_pins]}]
set ram_y [expr {$ram_y / [llength $ram_clock_pins]}]

# The tap that best leads the target by a driver's delay, and of the taps
# within the tolerance of it, the one nearest the RAMs
set driver_delay $::env(RAM_CLOCK_DRIVER_DELAY)
set ranked {}
foreach candidate $candidates {
  lassign $candidate arrival inst net
  lassign [$inst getLocation] x y
  lappend ranked [list [expr {abs($arrival + $driver_delay - $ram_target)}] \
                    [expr {abs($x - $ram_x) + abs($y - $ram_y)}] $arrival $net]
}
set ranked [lsort -real -index 0 $ranked]
set best_miss [lindex $ranked 0 0]
set near {}
foreach item $ranked {
  if {[lindex $item 0] <= max($best_miss, $::env(RAM_CLOCK_TOLERANCE))} {
    lappend near $item
  }
}
lassign [lindex [lsort -integer -index 1 $near] 0] miss distance tap_arrival tap_net
set rams {}
foreach iterm $ram_clock_pins {
  dict lappend rams [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name pins} $rams {
  set ram [$block findInst $name]
  set box [[lindex $pins 0] getBBox]
  set net [odb::dbNet_create $block "ram_clk_$index"]
  foreach iterm $pins {
    $iterm connect $net
  }
  new_buffer "ram_clock_driver_$index" $::env(RAM_CLOCK_BUFFER) \
    [expr {[$box xMin] - round(2.0 * $dbu)}] [$box yMin] $tap_net $net
  incr index
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: registers at %.1f ps, RAM clocks aimed at %.1f ps from a tap at %.1f ps, %.1f um from the RAMs" \
        $register_mean $ram_target $tap_arrival [expr {double($distance) / $dbu}]]

set_dont_use [get_lib_cells [lmap cell $clock_cells {string cat */ $cell}]]

# Constraints behind the tree
# The port budgets move to the tree's mean arrival. The scan enable is left
# free in the functional mode, so that repair sees the hold of every scan
# path at core speed, and the shift mode is timed beside it for the lane's
# inputs and chain heads, whose clock comes the long way from scan_clk in
# shift. Sign-off holds scan_en in each mode by case analysis.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
add_shift_mode -placement

# Repair
# Hold is repaired with the kit's delay cells, which the platform's list of
# unused cells bars. They are freed for the hold repair alone: freed for the
# setup repair too, it used them as buffers, and a slow HB1xp67 stood twice
# on the partition's worst path and once on the top's worst scan input (runs
# P and R11).
repair_design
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
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1 > $reports/8_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1 > $reports/8_hold_paths.rpt

save_stage 8_cts
