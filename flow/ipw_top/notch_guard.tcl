# Wide obstructions on the notch's outline, for the length of a route
# Sign-off reads the polygon die back with obstructions of its own on the
# notch's outline, which count as wide metal, so every wire must stay 72 nm
# off the notch there (run R29: 196 spacing markers on lane 0's header nets,
# from M5 and M7 wires along the west edge and their vias). The router gets
# the same obstructions while it routes.
#
# A header pin that touches the guard reads as a short to the router. The
# route itself takes no harm from that, but the routed repair then takes the
# route for broken and repairs nothing (run R31). The repair therefore gets
# the guard 80 nm east of the edge on the header pins' layers, where the
# route's own guard is on the edge: with the guard off the edge during the
# route, M4 wires ran onto the pins' east ends, 47 nm from the notch. The
# repair keeps the nets beside the notch as routed.
proc notch_pin_layers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [outline] width height corner_x corner_y
  set edge [expr {round($corner_x * $dbu)}]
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMax] == $edge} {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  lsort -unique $pin_layers
}

proc notch_guard {pin_offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [outline] width height corner_x corner_y
  set pin_layers [notch_pin_layers]
  set guard {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 7} continue
    set x [expr {[$layer getName] in $pin_layers ? $corner_x + $pin_offset : $corner_x}]
    set box [lmap value [list $x $corner_y $width $height] { expr {round($value * $dbu)} }]
    lappend guard [odb::dbObstruction_create $block $layer {*}$box]
  }
  return $guard
}

# Nets with wire or via metal on the header pins' layers closer to the
# notch than the clearance (um)
# Sign-off reads the notch as wide metal and wants every wire 72 nm off it.
# The repair's guard stands 80 nm inside the notch on the header pins'
# layers, so a net that it reroutes may end a wire or a via's metal within
# that distance of the edge beside a cell that abuts the notch (run R47:
# M4 landings of hdr2_data[139] and hdr2_data[149] 51 and 59 nm off the
# notch's west edge, which the router's own check passed). On the other
# layers the repair's guard stands on the edge. Metal of a net
# whose part within the clearance lies inside one of the net's own pins on
# its layer is left out, since the pins touch the edge by design.
proc notch_crowded_nets {clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [outline] width height corner_x corner_y
  set nx0 [expr {round($corner_x * $dbu)}]
  set ny0 [expr {round($corner_y * $dbu)}]
  set nx1 [expr {round($width * $dbu)}]
  set ny1 [expr {round($height * $dbu)}]
  set reach [expr {round($clearance * $dbu)}]
  set pin_layers [notch_pin_layers]
  set crowded {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set pins {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set boxes {}
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    set shape [odb::dbShape]
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "notch clearance: a via of [$net getName] is no technology via"
        }
        lassign [$shape getViaXY] vx vy
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          lappend boxes [list [$layer getName] [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                           [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
        }
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      if {$layer ni $pin_layers} continue
      set dx [expr {max(0, $nx0 - $x1, $x0 - $nx1)}]
      set dy [expr {max(0, $ny0 - $y1, $y0 - $ny1)}]
      if {$dx >= $reach || $dy >= $reach} continue
      # the part of the shape within the clearance of the notch
      set cx0 [expr {max($x0, $nx0 - $reach)}]
      set cy0 [expr {max($y0, $ny0 - $reach)}]
      set cx1 [expr {min($x1, $nx1 + $reach)}]
      set cy1 [expr {min($y1, $ny1 + $reach)}]
      set inside 0
      foreach pin $pins {
        lassign $pin pin_layer px0 py0 px1 py1
        if {$pin_layer eq $layer && $cx0 >= $px0 && $cy0 >= $py0 && $cx1 <= $px1 && $cy1 <= $py1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend crowded $net
        puts [format "notch clearance: %s on %s at (%.3f %.3f) - (%.3f %.3f) um" [$net getName] $layer \
                [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
        break
      }
    }
  }
  return $crowded
}
