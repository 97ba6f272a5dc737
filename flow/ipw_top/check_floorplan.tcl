# Holds the placed top to its floorplan targets: outline, notch, partitions,
# channels, macro orientation, pin sides and routing layers. Reads CHECK_DEF
# with the kit's LEFs and the partition's abstract; exits 1 on any miss.
source [file join [file dirname [info script]] outline.tcl]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1 && [um [$box yMax]] > $y0 && [um [$box yMin]] < $y1}
}

# Outline
lassign [outline] width height notch_x notch_y
set notch_share [expr {100.0 * ($width - $notch_x) * ($height - $notch_y) / ($width * $height)}]
verdict [expr {$notch_share >= 25 && $notch_share <= 40}] \
  [format "L outline %.1f x %.1f um, notch x %.1f to %.1f, y %.1f to %.1f, %.0f%% of the box" \
     $width $height $notch_x $width $notch_y $height $notch_share]

# Notch: every routing layer and placement blocked, nothing inside
set inner [list [expr {$notch_x + 0.1}] [expr {$notch_y + 0.1}] [expr {$width - 0.1}] [expr {$height - 0.1}]]
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[um [$box xMin]] <= [lindex $inner 0] && [um [$box yMin]] <= [lindex $inner 1] \
        && [um [$box xMax]] >= [lindex $inner 2] && [um [$box yMax]] >= [lindex $inner 3]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked_layers} {
    lappend open_layers $layer
  }
}
verdict [expr {[llength $open_layers] == 0}] "notch blocked for routing on M1 to M7 (open: $open_layers)"
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[um [$box xMin]] <= [lindex $inner 0] && [um [$box yMin]] <= [lindex $inner 1] \
        && [um [$box xMax]] >= [lindex $inner 2] && [um [$box yMax]] >= [lindex $inner 3]} {
    set placement_blocked 1
  }
}
verdict $placement_blocked "notch blocked for placement"
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$inner]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$inner]} {
    lappend intruders [$row getName]
  }
}
set grid_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box {*}$inner]} {
        incr grid_shapes
      }
    }
  }
}
verdict [expr {[llength $intruders] == 0 && $grid_shapes == 0}] \
  "nothing in the notch: [llength $intruders] instances or rows, $grid_shapes grid shapes [lrange $intruders 0 3]"

# Partitions: eight, R0, stacked on the west edge in lane order, lane 0 at the north
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ipw_port"} {
    lappend partitions [list [lindex [regexp -all -inline {\d+} [$inst getName]] end] $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
verdict [expr {[llength $partitions] == 8}] "[llength $partitions] partitions (expected 8)"
set previous ""
foreach entry $partitions {
  lassign $entry lane inst
  set box [$inst getBBox]
  verdict [expr {[$inst getOrient] eq "R0" && [$inst getPlacementStatus] in {FIRM LOCKED FIXED}}] \
    "[$inst getName] orientation [$inst getOrient], [$inst getPlacementStatus]"
  verdict [expr {[um [$box xMin]] <= 10.0}] [format "%s on the west edge, x %.2f" [$inst getName] [um [$box xMin]]]
  if {$previous ne ""} {
    set channel [expr {[um [$previous yMin]] - [um [$box yMax]]}]
    verdict [expr {$channel > 0 && $channel <= 10.0 + 1e-6}] \
      [format "lane %d under lane %d, channel %.2f um (at most 10)" $lane [expr {$lane - 1}] $channel]
  }
  set previous $box
}

# Banks: two rows of four pairs in the south arm, each pair's pins facing its shared channel
proc pin_side {inst} {
  # the kit's SRAMs have every signal pin on the west edge of the master
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
    R90 - MXR90 { return south }
    R270 - MYR90 { return north }
  }
}
set banks {}
set lists {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 { lappend banks [list {*}[lrange [regexp -all -inline {\d+} [$inst getName]] end-1 end] $inst] }
    fakeram7_256x32 { lappend lists $inst }
  }
}
verdict [expr {[llength $banks] == 16 && [llength $lists] == 6}] \
  "[llength $banks] banks and [llength $lists] list SRAMs (expected 16 and 6)"
foreach entry $banks {
  lassign $entry pair bank inst
  set box [$inst getBBox]
  set partner ""
  foreach other $banks {
    if {[lindex $other 0] == $pair && [lindex $other 1] != $bank} {
      set partner [lindex $other 2]
    }
  }
  set facing [expr {$bank == 0 ? "east" : "west"}]
  set inside [expr {[um [$box xMin]] >= $notch_x && [um [$box yMax]] <= $notch_y}]
  set toward [expr {$partner ne "" && (([pin_side $inst] eq "east") == ([um [[$partner getBBox] xMin]] > [um [$box xMin]]))}]
  verdict [expr {$inside && $toward && [pin_side $inst] eq $facing}] \
    [format "%s (pair %d bank %d) %s at (%.1f, %.1f), pins %s toward its pair" \
       [$inst getName] $pair $bank [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [pin_side $inst]]
}
foreach inst $lists {
  set box [$inst getBBox]
  verdict [expr {[pin_side $inst] eq "west" && [um [$box yMin]] < 10.0 && [um [$box xMin]] >= $notch_x}] \
    [format "%s %s on the south strip at (%.1f, %.1f), pins %s" \
       [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [pin_side $inst]]
}

# Pins: the side of each port
proc pin_place {bterm} {
  global width height notch_x notch_y
  set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {$x0 <= 0} { return [list west $layer] }
  if {$x1 >= $width} { return [list east $layer] }
  if {$y0 <= 0} { return [list south $layer] }
  if {abs($x1 - $notch_x) < 0.01 && $y0 >= $notch_y} { return [list notch_west $layer] }
  if {abs($y1 - $notch_y) < 0.01 && $x0 >= $notch_x} { return [list notch_south $layer] }
  return [list inside $layer]
}
# chains of lanes 0 to 4 on the notch's west edge, the rest south
set plan {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend plan [list "scan_in\\\[$chain\\\]" notch_west {M4 M6}] [list "scan_out\\\[$chain\\\]" notch_west {M4 M6}]
}
lappend plan {*}{
  {rx_clk* west {M4 M6}} {rx_rst_n* west {M4 M6}} {rx[0-7]_* west {M4 M6}}
  {hdr[0-7]_* notch_west {M4 M6}}
  {rd[0-7]_* east {M4 M6}}
  {* south {M5 M7}}
}
set misplaced {}
array set counts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [pin_place $bterm] side layer
  incr counts($side)
  foreach rule $plan {
    lassign $rule pattern planned layers
    if {[string match $pattern $name]} break
  }
  if {$side ne $planned || $layer ni $layers} {
    lappend misplaced "$name on $side $layer, planned $planned [join $layers /]"
  }
}
foreach side [lsort [array names counts]] {
  puts "      pins on $side: $counts($side)"
}
verdict [expr {[llength $misplaced] == 0}] "every signal pin on its planned side and layer ([llength $misplaced] not)"
foreach line [lrange $misplaced 0 9] {
  puts "      $line"
}

# Routing layers: M1 to M7
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach setting {SIGNAL_LAYERS CLOCK_LAYERS} {
  set highest [$tech findLayer [lindex [split $::env($setting) -] 1]]
  verdict [expr {$highest ne "NULL" && [$highest getRoutingLevel] <= $top_level}] \
    "$setting $::env($setting) stays at or under M7"
}
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
verdict [expr {$high_shapes == 0}] "no wire or pin above M7 ($high_shapes found)"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
