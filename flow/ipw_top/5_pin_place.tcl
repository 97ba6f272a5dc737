# Pins of ipw_top: lanes west, header copies on the notch's west edge, read channels east, the rest south
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/ipw_top/outline.tcl
open_stage $::env(RESULTS)/4_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [outline] width height notch_x notch_y
set pin_depth 0.4
# tracks of a pin layer across its edge: origin and step in microns
proc track_pattern {layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[$grid getTechLayer] getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  list [expr {$origin / double($dbu)}] [expr {$step / double($dbu)}]
}

# Stretches of an edge, along it, where a supply wire on the layer would touch a pin
proc supply_stretches {layer side} {
  global width notch_x pin_depth dbu
  set margin 0.1
  switch $side {
    west        { set zone [list 0 -1e9 $pin_depth 1e9] }
    east        { set zone [list [expr {$width - $pin_depth}] -1e9 $width 1e9] }
    notch_west  { set zone [list [expr {$notch_x - $pin_depth}] -1e9 $notch_x 1e9] }
    south       { set zone [list -1e9 0 1e9 $pin_depth] }
  }
  lassign $zone zx0 zy0 zx1 zy1
  set stretches {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
        set x0 [expr {[$box xMin] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        if {$x1 < $zx0 - $margin || $x0 > $zx1 + $margin || $y1 < $zy0 - $margin || $y0 > $zy1 + $margin} continue
        if {$side in {west east notch_west}} {
          lappend stretches [list [expr {$y0 - $margin}] [expr {$y1 + $margin}]]
        } else {
          lappend stretches [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
        }
      }
    }
  }
  return $stretches
}

# Spread ports evenly from one coordinate to another along an edge,
# alternating between layers, each pin on the next free track of its
# layer that no supply wire touches.
proc spread {ports side from to layers} {
  global width notch_x pin_depth dbu used supply
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set half [expr {$pin_depth / 2}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {![info exists supply($layer,$side)]} {
      set supply($layer,$side) [supply_stretches $layer $side]
    }
    lassign [track_pattern $layer] origin pitch
    # The next free track up from the pin's share of the stretch, or, where
    # that would pass the stretch's end, the next one down: run R12 put
    # rd0_data_valid on the notch's corner, against its blockage.
    set start [expr {int(ceil(($from + ($index + 0.5) * $step - $origin) / $pitch))}]
    set found ""
    foreach direction {1 -1} {
      set track $start
      while {$found eq ""} {
        set along [expr {$origin + $track * $pitch}]
        if {$along > $to || $along < $from} break
        set free [expr {![info exists used($layer,$side,$track)]}]
        foreach stretch $supply($layer,$side) {
          if {$along >= [lindex $stretch 0] && $along <= [lindex $stretch 1]} {
            set free 0
            break
          }
        }
        if {$free} {
          set found $track
        }
        incr track $direction
      }
      if {$found ne ""} break
    }
    if {$found eq ""} {
      error "pins: no free $layer track for $port on the $side edge between $from and $to"
    }
    set track $found
    set along [expr {$origin + $track * $pitch}]
    set used($layer,$side,$track) 1
    set thickness [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    switch $side {
      west        { set location [list $half $along] }
      east        { set location [list [expr {$width - $half}] $along] }
      notch_west  { set location [list [expr {$notch_x - $half}] $along] }
      south       { set location [list $along $half] }
    }
    if {$side in {west east notch_west}} {
      set size [list $pin_depth $thickness]
    } else {
      set size [list $thickness $pin_depth]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc bus {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

# The ready input has the least time for wire, so it and the other
# controls come first, at the lower end of the lane's stretch.
proc header_ports {lane} {
  concat [list hdr${lane}_ready hdr${lane}_valid hdr${lane}_last] [bus hdr${lane}_bytes*] \
    [bus hdr${lane}_seq*] [bus hdr${lane}_data*]
}

proc partition_box {lane} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ipw_port" && [lindex [regexp -all -inline {\d+} [$inst getName]] end] == $lane} {
      set box [$inst getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }
  }
  error "no partition for lane $lane"
}

# Lanes: each lane's pins face its own partition, in the order of the
# partition's pins, so that the wires run straight in.
for {set lane 0} {$lane < 8} {incr lane} {
  lassign [partition_box $lane] x0 y0 x1 y1
  set keyed {}
  foreach port [concat [list "rx_clk\[$lane\]" "rx_rst_n\[$lane\]"] [bus rx${lane}_ctl*] [bus rx${lane}_data*]] {
    set level [expr {($y0 + $y1) / 2}]
    set net [[$block findBTerm $port] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "ipw_port"} {
          set box [$iterm getBBox]
          set level [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
      }
    }
    lappend keyed [list $port $level]
  }
  set ports [lmap pair [lsort -real -index 1 $keyed] { lindex $pair 0 }]
  spread $ports west [expr {$y0 + 0.5}] [expr {$y1 - 0.5}] {M4 M6}
}

# Partitions' chains
# Each partition's chain pins lie on its east edge, the inputs at its foot
# and the outputs at its head. Lanes 0 to 4 face the notch's west edge, so
# their chain pins go there, each level with its partition pin; the chains
# of lane 0 ran 500 um to the south edge before (run R15). Lanes 5 to 7
# keep theirs on the south edge under the column.
proc partition_pin_level {port} {
  global block dbu
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "ipw_port"} {
      lassign [$iterm getAvgXY] found x y
      return [expr {$y / double($dbu)}]
    }
  }
  error "pins: $port reaches no partition"
}
foreach lane {0 1 2 3 4} {
  for {set chain [expr {8 * $lane}]} {$chain < 8 * $lane + 8} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set level [expr {max([partition_pin_level $port], $notch_y + 1.0)}]
      spread [list $port] notch_west [expr {$level - 1.0}] [expr {$level + 1.0}] {M4 M6}
    }
  }
}

# Header copies: all on the notch's west edge, 37 um a lane, in lane order
# from the corner up, lane 7 first. Each lane then turns east in the order
# in which it comes up the spine, so that no lane crosses another, and the
# southmost lane, whose wires are the longest, gets the slot at the corner.
set lane_span [expr {($height - $notch_y - 4.0) / 8}]
set slot 0
foreach lane {7 6 5 4 3 2 1 0} {
  set from [expr {$notch_y + 2.0 + $slot * $lane_span}]
  spread [header_ports $lane] notch_west $from [expr {$from + $lane_span}] {M4 M6}
  incr slot
}

# read channels on the east edge, channel 0 at the top, level with their bank pairs
set channel_span [expr {$notch_y / 8}]
for {set channel 0} {$channel < 8} {incr channel} {
  set top [expr {$notch_y - $channel * $channel_span}]
  set ports [concat [bus rd${channel}_addr*] [list rd${channel}_addr_valid rd${channel}_addr_ready] \
    [bus rd${channel}_data*]]
  spread $ports east [expr {$top - $channel_span + 0.5}] [expr {$top - 0.5}] {M4 M6}
}

# South edge, west to east: lanes 5 to 7's chains under the column,
# clocks and controls under the spine, then the top's chains, links and
# returns, descriptors and APB along the south strip.
lassign [partition_box 7] column_x0 column_y0 column_x1 column_y1
# Lanes 5 to 7 get 16 um of the edge each, lane 7 furthest west.
set partition_scan {}
foreach lane {7 6 5} {
  for {set chain [expr {8 * $lane}]} {$chain < 8 * $lane + 8} {incr chain} {
    lappend partition_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
spread $partition_scan south [expr {$column_x1 - 16 - 48}] [expr {$column_x1 - 16}] {M5 M7}
set spine_middle [expr {($column_x1 + $notch_x) / 2}]
spread {scan_mode scan_en scan_clk core_rst_n} south [expr {$spine_middle - 30}] [expr {$spine_middle - 10}] {M5}
spread {core_clk} south $spine_middle [expr {$spine_middle + 1}] {M5}
set top_scan {}
for {set chain 64} {$chain < 80} {incr chain} {
  lappend top_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread $top_scan south [expr {$spine_middle + 10}] [expr {$notch_x - 4}] {M5 M7}
spread [concat [bus lnk_*] [bus free_*]] south [expr {$notch_x + 6}] [expr {$notch_x + 66}] {M5 M7}
# desc_ready steers every descriptor output register, which stand along
# 240 um of pins, so it and desc_valid sit in the middle of the stretch; at
# its west end the ready crossed all 240 um (-52.2 ps in run R18).
set descriptor_data [bus desc_data*]
set middle [expr {[llength $descriptor_data] / 2}]
spread [concat [lrange $descriptor_data 0 [expr {$middle - 1}]] [list desc_valid desc_ready] [lrange $descriptor_data $middle end]] \
  south [expr {$notch_x + 120}] [expr {$notch_x + 360}] {M5 M7}
spread [concat {pclk presetn psel penable pwrite pready pslverr} [bus paddr*] [bus pwdata*] [bus prdata*]] \
  south [expr {$width - 70}] [expr {$width - 10}] {M5 M7}

# every port must have found its place above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

save_stage 5_pin_place
