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
proc notch_guard {pin_offset} {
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
  set guard {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 7} continue
    set x [expr {[$layer getName] in $pin_layers ? $corner_x + $pin_offset : $corner_x}]
    set box [lmap value [list $x $corner_y $width $height] { expr {round($value * $dbu)} }]
    lappend guard [odb::dbObstruction_create $block $layer {*}$box]
  }
  return $guard
}
