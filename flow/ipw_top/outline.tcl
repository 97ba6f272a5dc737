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
