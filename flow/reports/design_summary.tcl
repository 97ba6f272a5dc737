# Figures of the final layouts that sign-off does not report
read_db $::env(SUMMARY_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells and flavours
# Taps, fill and decap are left out of the counts, as in the area report.
set cells 0
set slvt 0
set physical 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp $::env(SUMMARY_PHYSICAL_ONLY) $name]} {
    incr physical
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "design summary: no cells in $::env(SUMMARY_ODB)"
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
if {$core_width <= 0 || $core_height <= 0} {
  error "design summary: no core area in $::env(SUMMARY_ODB)"
}

# Wire length by layer
# Clock nets are counted apart from the other signal nets. Supply nets are
# special wires and have no dbWire.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set kind [expr {$type eq "CLOCK" ? "clock" : "signal"}]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set key $kind,[[$shape getTechLayer] getName]
    if {![info exists wire_um($key)]} {
      set wire_um($key) 0.0
    }
    set wire_um($key) [expr {$wire_um($key) + double([$shape getLength]) / $dbu}]
  }
}
if {![llength [array names wire_um signal,*]]} {
  error "design summary: no routed signal wires in $::env(SUMMARY_ODB)"
}
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[info exists wire_um(signal,$name)] || [info exists wire_um(clock,$name)]} {
    lappend layers $name
  }
}

set figures [dict create odb $::env(SUMMARY_ODB) cells $cells slvt $slvt physical $physical used $used \
  die_width $die_width die_height $die_height core_width $core_width core_height $core_height \
  layers $layers wire_um [array get wire_um]]

# The layout tool holds one database at a time, so the partition's run
# leaves its figures in a file and ends, and the top's run reads them back.
if {$::env(SUMMARY_LEVEL) eq "port"} {
  set out [open $::env(SUMMARY_PORT_FIGURES) w]
  puts $out $figures
  close $out
  puts "design summary: figures of [file tail $::env(SUMMARY_ODB)] in $::env(SUMMARY_PORT_FIGURES)"
  exit 0
}

set top $figures
set source [open $::env(SUMMARY_PORT_FIGURES)]
set port [read $source]
close $source
foreach key [dict keys $top] {
  if {![dict exists $port $key]} {
    error "design summary: no $key in $::env(SUMMARY_PORT_FIGURES)"
  }
}

# Summary text, printed and written
set failures 0
set text [open $::env(SUMMARY_TEXT).new w]

proc say {{line ""}} {
  puts $line
  puts $::text $line
}

proc judge {ok line} {
  if {!$ok} {
    incr ::failures
  }
  say "[expr {$ok ? {PASS} : {FAIL}}]  $line"
}

say "Design summary of [file tail [dict get $port odb]] (ipw_port) and [file tail [dict get $top odb]] (ipw_top)"
say

# Partition copies at the top
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SUMMARY_PARTITION)} {
    set box [$inst getBBox]
    lappend copies [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
  }
}
set count [llength $copies]
if {$count == 0} {
  error "design summary: no instance of $::env(SUMMARY_PARTITION) in [dict get $top odb]"
}

# Cell counts
set port_cells [dict get $port cells]
set top_cells [dict get $top cells]
set whole_cells [expr {$count * $port_cells + $top_cells}]
set plan_cells [expr {$count * $::env(SUMMARY_PLAN_PORT_CELLS) + $::env(SUMMARY_PLAN_TOP_CELLS)}]
say "Placed cells, taps, fill and decap left out"
say [format "  partition           %7d, %d of them SLVT (%d taps, fill and decap besides)" \
       $port_cells [dict get $port slvt] [dict get $port physical]]
say [format "  top, its own        %7d, %d of them SLVT (%d taps, fill and decap besides)" \
       $top_cells [dict get $top slvt] [dict get $top physical]]
say [format "  whole design        %7d (%d x %d + %d)" $whole_cells $count $port_cells $top_cells]
say [format "  requirements' estimate %d, %.2f times over it" \
       $::env(SUMMARY_SPEC_CELLS) [expr {double($whole_cells) / $::env(SUMMARY_SPEC_CELLS)}]]
say [format "  corrected plan         %d (%d x %d + %d), %.2f times it" $plan_cells $count \
       $::env(SUMMARY_PLAN_PORT_CELLS) $::env(SUMMARY_PLAN_TOP_CELLS) [expr {double($whole_cells) / $plan_cells}]]
say

# SLVT share
set limit $::env(SUMMARY_SLVT_SHARE)
set whole_slvt [expr {$count * [dict get $port slvt] + [dict get $top slvt]}]
say "SLVT share of cells (at most $limit%)"
foreach {name figures} [list partition $port top $top] {
  set share [expr {100.0 * [dict get $figures slvt] / [dict get $figures cells]}]
  judge [expr {$share <= $limit}] [format "%-18s %5.1f%%" $name $share]
}
set share [expr {100.0 * $whole_slvt / $whole_cells}]
judge [expr {$share <= $limit}] [format "%-18s %5.1f%% (%d of %d)" "whole design" $share $whole_slvt $whole_cells]
say

# Partition outline
set core_width [dict get $port core_width]
set core_height [dict get $port core_height]
say "Partition outline"
say [format "  die   %.3f x %.3f um, aspect %.2f:1" [dict get $port die_width] [dict get $port die_height] \
       [expr {[dict get $port die_width] / [dict get $port die_height]}]]
say [format "  core  %.3f x %.3f um, aspect %.2f:1" $core_width $core_height [expr {$core_width / $core_height}]]
say [format "  utilization %.1f%% of the core (cells and staging RAMs, taps and fill left out)" \
       [expr {100.0 * [dict get $port used] / ($core_width * $core_height)}]]
say

# Channels between the partitions, north to south
set copies [lsort -real -decreasing -index 2 $copies]
say "Partitions at the top (lower-left corner, um) and the channel below each"
set channels {}
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $copies $i] name x_low y_low x_high y_high orient
  if {$i + 1 < $count} {
    set below [lindex [lindex $copies [expr {$i + 1}]] 4]
    set channel [expr {$y_low - $below}]
    lappend channels $channel
    say [format "  %-8s x %7.3f  y %7.3f  %-3s  channel %.3f" $name $x_low $y_low $orient $channel]
  } else {
    say [format "  %-8s x %7.3f  y %7.3f  %-3s  %.3f above the die's south edge" $name $x_low $y_low $orient \
           [expr {$y_low - [$die yMin] / double($dbu)}]]
  }
}
if {[llength $channels]} {
  say [format "  channels from %.3f to %.3f um" [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
}
say

# Wire by layer
foreach {name figures} [list partition $port top $top] {
  set length [dict get $figures wire_um]
  set signal 0.0
  set clock 0.0
  foreach layer [dict get $figures layers] {
    foreach kind {signal clock} {
      if {![dict exists $length $kind,$layer]} {
        dict set length $kind,$layer 0.0
      }
    }
    set signal [expr {$signal + [dict get $length signal,$layer]}]
    set clock [expr {$clock + [dict get $length clock,$layer]}]
  }
  say "Wire length by layer, $name (um)"
  say [format "  %-6s %12s %7s %12s" layer signal share clock]
  foreach layer [dict get $figures layers] {
    set wire [dict get $length signal,$layer]
    say [format "  %-6s %12.1f %6.1f%% %12.1f" $layer $wire [expr {100.0 * $wire / $signal}] \
           [dict get $length clock,$layer]]
  }
  say [format "  %-6s %12.1f %7s %12.1f" all $signal "" $clock]
  say
}

# Static drop of both levels
# Each sign-off report gives the worst rail of its level. A level's drop adds
# to the other's, so the two are summed against the block's whole budget.
set reports [list partition $::env(SUMMARY_PORT_SIGNOFF) [dict get $port odb] \
                  top $::env(SUMMARY_TOP_SIGNOFF) [dict get $top odb]]
say "Static IR drop, worst rail of each level (at most $::env(SUMMARY_IR_LIMIT)% of the supply in all)"
set drops {}
foreach {name report odb} $reports {
  if {![file exists $report]} {
    say "NOTE  no $report, so the levels are not summed"
    continue
  }
  set script {import json, sys; print(json.load(open(sys.argv[1]))["figures"]["ir_drop_pct"])}
  if {[catch {exec python3 -c $script $report} drop] || ![string is double -strict $drop]} {
    error "design summary: no ir_drop_pct in $report"
  }
  lappend drops $drop
  say [format "  %-10s %.3f%%  from %s" $name $drop $report]
  if {[file mtime $report] < [file mtime $odb]} {
    say "NOTE  $report is older than [file tail $odb]"
  }
}
if {[llength $drops] == 2} {
  set drop [tcl::mathop::+ {*}$drops]
  judge [expr {$drop <= $::env(SUMMARY_IR_LIMIT)}] [format "both levels %.3f%% (at most %s%%)" $drop $::env(SUMMARY_IR_LIMIT)]
}

close $text
file rename -force $::env(SUMMARY_TEXT).new $::env(SUMMARY_TEXT)
if {$failures} {
  puts "design summary: $failures figures over their limits"
  exit 1
}
puts "design summary: written to $::env(SUMMARY_TEXT)"
