# Corner of the notch and size of the box, read back from the die polygon

proc outline {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  # the points come as a list of pairs in the router and as a vector in OpenROAD
  set points [[$block getDieAreaPolygon] getPoints]
  if {[llength [lindex $points 0]] != 2} {
    set vector $points
    set points {}
    for {set i 0} {$i < [$vector size]} {incr i} {
      lappend points [list [[$vector get $i] getX] [[$vector get $i] getY]]
    }
  }
  set corner {}
  foreach point $points {
    lassign $point x y
    if {$x ni [list [$die xMin] [$die xMax]] && $y ni [list [$die yMin] [$die yMax]]} {
      set corner [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  if {$corner eq ""} {
    error "the die is no L: no inner corner found"
  }
  list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] {*}$corner
}

# Wide obstructions on the notch's exact outline, for the length of a route
# Sign-off reads the polygon die back with obstructions of its own on the
# notch's outline, which count as wide metal, so every wire must stay 72 nm
# off the notch there (run R29: 196 spacing markers on lane 0's header nets,
# from M5 and M7 wires along the west edge and their vias). The router gets
# the same obstructions while it routes. They go again before its check,
# because the header pins abut them by design.
proc notch_guard {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [outline] width height corner_x corner_y
  set box [lmap value [list $corner_x $corner_y $width $height] { expr {round($value * $dbu)} }]
  set guard {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
      lappend guard [odb::dbObstruction_create $block $layer {*}$box]
    }
  }
  return $guard
}
