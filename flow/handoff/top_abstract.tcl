# Abstract of ipw_top for the chip
source $::env(FLOW_DIR)/ipw_top/outline.tcl
read_db $::env(HANDOFF_ODB)
lassign [outline] width height notch_x notch_y

set raw $::env(HANDOFF_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw
set source [open $raw]
set lines [split [read $source] \n]
close $source
file delete $raw

# Obstructions rebuilt
# ASAP7's technology LEF has no overlap layer, so the macro can only be a
# rectangle. The writer blocks every layer over the whole box, M8, M9 and
# the pad layer too, which the block never uses. We keep the whole box on
# the block's routing layers, keep the notch alone on the layers above them
# for the packet processor, and draw the L on the other layers.
set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $end < 0} {
  error "top abstract: no obstructions in the written LEF"
}
set occupied {}
foreach line [lrange $lines $start $end] {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    lappend occupied $layer
  }
}

set box [format "RECT 0 0 %.3f %.3f ;" $width $height]
set notch [format "RECT %.3f %.3f %.3f %.3f ;" $notch_x $notch_y $width $height]
set ell [list [format "RECT 0 0 %.3f %.3f ;" $width $notch_y] [format "RECT 0 %.3f %.3f %.3f ;" $notch_y $notch_x $height]]
set top_level [[[ord::get_db_tech] findLayer $::env(HANDOFF_TOP_LAYER)] getRoutingLevel]
set obstructions [list "  OBS"]
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  set routing [expr {[$layer getType] eq "ROUTING"}]
  if {$routing && $name in $occupied && [$layer getRoutingLevel] <= $top_level} {
    set rects [list $box]
  } elseif {$routing} {
    set rects [list $notch]
  } elseif {$name in $occupied} {
    set rects $ell
  } else {
    continue
  }
  lappend obstructions "    LAYER $name ;"
  foreach rect $rects {
    lappend obstructions "     $rect"
  }
}
lappend obstructions "  END"

set target [open $::env(HANDOFF_LEF) w]
puts -nonewline $target [join [concat [lrange $lines 0 [expr {$start - 1}]] $obstructions [lrange $lines [expr {$end + 1}] end]] \n]
close $target
puts [format "top abstract: %.3f x %.3f um, notch from %.3f %.3f, %s" $width $height $notch_x $notch_y $::env(HANDOFF_LEF)]
