# Wide obstructions on the notch's outline, for the length of a route
# Sign-off reads the polygon die back with obstructions of its own on the
# notch's outline, which count as wide metal, so every wire must stay 72 nm
# off the notch there (run R29: 196 spacing markers on lane 0's header nets,
# from M5 and M7 wires along the west edge and their vias). The router gets
# the same obstructions while it routes. On the layers of the header pins
# they stand 80 nm east of the edge, because a pin that touches one reads
# as a short to the router, and its repair then stops on a route it takes
# for broken.
proc notch_guard {} {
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
    set x [expr {[$layer getName] in $pin_layers ? $corner_x + 0.08 : $corner_x}]
    set box [lmap value [list $x $corner_y $width $height] { expr {round($value * $dbu)} }]
    lappend guard [odb::dbObstruction_create $block $layer {*}$box]
  }
  return $guard
}
