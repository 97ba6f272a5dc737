# Partitions on the west edge, bank pairs in the south arm, lists on the south strip
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/ipw_top/outline.tcl
open_stage $::env(RESULTS)/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [outline] width height notch_x notch_y

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc indices {inst} {
  regexp -all -inline {\d+} [$inst getName]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# The SRAMs' M4 pins are 24 nm squares. Placed exactly on rows, they missed
# the M4 tracks and the router found no access to 8,600 pins (DRT-0073);
# without -exact the placer moves each SRAM onto the track grid.
proc place_on_tracks {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# positions on the row grid, so that no channel comes out wider than planned
set row_height 0.27
proc on_rows {value} {
  expr {floor($value / $::row_height + 1e-6) * $::row_height}
}

# partitions: lane 0 at the north, each above a channel of 9.8 to 10 um
# A partition's pins lie on its own M4, M5 and M6 tracks, which have the
# top's offsets and pitches (48 and 64 nm), so every partition stands on a
# multiple of 192 nm. The channel is the least from 9.8 um up that keeps the
# lane pitch on that grid, so that it stays within the requirements' 10 um
# whatever the partition's height: from 9.9 um, the partition of run Z
# (60.21 um) gave 10.062 um (run R47).
set ports [instances_of ipw_port]
if {[llength $ports] != 8} {
  error "expected 8 ipw_port partitions, found [llength $ports]"
}
set port_master [[lindex $ports 0] getMaster]
set port_height [expr {double([$port_master getHeight]) / $dbu}]
set track_grid 0.192
set lane_pitch [expr {ceil(($port_height + 9.8) / $track_grid - 1e-6) * $track_grid}]
set channel [expr {$lane_pitch - $port_height}]
set port_x 4.032
if {abs($lane_pitch / $track_grid - round($lane_pitch / $track_grid)) > 1e-6} {
  error "a lane pitch of $lane_pitch um leaves the partitions off the track grid"
}
set top_y [expr {floor(($height - 2.0 - $port_height) / $track_grid) * $track_grid}]
foreach inst $ports {
  set lane [lindex [indices $inst] end]
  place $inst $port_x [expr {$top_y - $lane * $lane_pitch}] R0
}

# Channels between partitions carry the bank-write buses and the scan and
# control wires out to the spine. Cells placed there sat on the straight line
# of each bus, and their pins pulled the routes down into the channels, so a
# 40 um hop came out as a 200 um detour. The rows in the channels end at the
# partitions' east edge, so the channels hold no cells.
set column_east [expr {round(($port_x + 2.0) * $dbu) + [$port_master getWidth]}]
set spans {}
foreach inst $ports {
  set box [$inst getBBox]
  lappend spans [list [$box yMin] [$box yMax]]
}
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $column_east} continue
  set beside 0
  foreach span $spans {
    if {[$box yMin] < [lindex $span 1] && [$box yMax] > [lindex $span 0]} {
      set beside 1
    }
  }
  if {$beside} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set row_x [lindex [$row getOrigin] 0]
  set row_y [lindex [$row getOrigin] 1]
  set start [expr {$row_x + $site_width * int(ceil(double($column_east - $row_x) / $site_width))}]
  set sites [expr {([$box xMax] - $start) / $site_width}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $start $row_y $orient HORIZONTAL $sites $spacing
  }
  incr cut_rows
}
puts "channels: $cut_rows rows end at the partitions' east edge"

# Bank pairs: pairs 0 to 3 in the north row and 4 to 7 in the south row,
# west to east after the write muxes. The west bank is mirrored so that
# both banks of a pair face the shared channel with their pins.
set banks [instances_of fakeram7_256x256]
if {[llength $banks] != 16} {
  error "expected 16 banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set write_mux_width 54.0
set pair_channel 12.0
set pair_gap 8.0
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set strip_top 52.0
set south_row [expr {$strip_top + 6.0}]
set row_y [list [expr {$south_row + $bank_height + 18.0}] $south_row]
foreach inst $banks {
  lassign [lrange [indices $inst] end-1 end] pair bank
  set column [expr {$pair % 4}]
  set x [expr {$notch_x + $write_mux_width + $column * (2 * $bank_width + $pair_channel + $pair_gap)}]
  if {$bank == 1} {
    set x [expr {$x + $bank_width + $pair_channel}]
  }
  place_on_tracks $inst [expr {round($x / 0.054) * 0.054}] [on_rows [lindex $row_y [expr {$pair / 4}]]] [expr {$bank == 0 ? "MY" : "R0"}]
}

# The two free lists, then the link banks, in one row along the bottom of
# the south strip. The free lists come first, nearest the spine, because the
# partitions' releases and idle flags end there. They stand upright, pins to
# the west, as the banks do. Lying on their side (run R10) their M4 pins
# faced north across the M4 direction, beside the ends of the SRAMs' own M4
# supply lines, and the router's pin access shorted to those lines (2 LVS
# shorts, 755 M4 short and 282 spacing markers). Upright, each SRAM walls
# off M1 to M4 over 8.4 um of the strip only; M6 passes over it.
set lists [instances_of fakeram7_256x32]
set links [lmap inst $lists { expr {[string match *link* [$inst getName]] ? $inst : [continue]} }]
set frees [lmap inst $lists { expr {[string match *link* [$inst getName]] ? [continue] : $inst} }]
if {[llength $links] != 4 || [llength $frees] != 2} {
  error "expected 4 link banks and 2 free lists, found [llength $links] and [llength $frees]"
}
set list_step 48.6
set x [expr {$notch_x + 36.0}]
foreach inst [concat $frees $links] {
  place_on_tracks $inst [expr {round($x / 0.054) * 0.054}] [on_rows 2.0] R0
  set x [expr {$x + $list_step}]
}

# SRAM pins on the track crossings
# The placer's snap did not put every SRAM's pins on the track crossings
# (6 and 2 nm off the M5 and M4 tracks in run R10). Each SRAM is moved by the
# few nanometres that put its first signal pin on an M4 track and an M5
# track; the pins share one pitch.
proc track_shift {layer_name value direction} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  if {$direction eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set offset [expr {($value - $origin) % $step}]
  return [expr {$offset > $step / 2 ? $step - $offset : -$offset}]
}
foreach inst [concat $banks $lists] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$found} break
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [track_shift M5 $pin_x x]}] [expr {$y + [track_shift M4 $pin_y y]}]
  $inst setPlacementStatus FIRM
}

# Fences for the registers that the data flow pins to one place: each read
# channel's at the east edge beside its own pins, and each lane's control
# pipeline beside its partition's control pins. Synthesis keeps only the
# registers' names, so the logic between them is placed freely. The write
# muxes have no register at their inputs, and their output registers stay
# free to settle between mux and pair; a fence of registers alone in the
# write-mux zone would push the muxes themselves out of it.
proc fence {name prefixes x0 y0 x1 y1 {type EXCLUSIVE}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set name_plain [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name_plain] == 0} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "fence $name: no instance starts with $prefixes"
  }
  puts "fence $name: $count registers in ($x0 $y0) ($x1 $y1)"
}

set channel_span [expr {$notch_y / 8}]
for {set channel 0} {$channel < 8} {incr channel} {
  set top [expr {$notch_y - $channel * $channel_span}]
  fence read_channel$channel "gen_pair\[$channel\].u_rd_chan." \
    [expr {$width - 40.0}] [expr {$top - $channel_span}] $width $top
}

# control pins of the partition, 35 to 47 um up its east edge
set port_width [expr {double([$port_master getWidth]) / $dbu}]
set pipe_x [expr {$port_x + $port_width + 1.0}]
foreach inst $ports {
  set lane [lindex [indices $inst] end]
  set lane_y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
  fence port_pipe$lane "gen_pipe\[$lane\].u_port_pipe." \
    $pipe_x [expr {$lane_y + 35.0}] [expr {$pipe_x + 6.0}] [expr {$lane_y + 47.0}]
}

# Each lane's header slice beside its stretch of the notch's west edge, in
# the pin plan's order (lane 7 at the corner). The pin ready steers the
# slice's output register, so those registers must stand at the pins. The
# fence is inclusive, so that the slice's muxes, which synthesis leaves
# unnamed, can settle among its registers.
set lane_span [expr {($height - $notch_y - 4.0) / 8}]
set slot 0
foreach lane {7 6 5 4 3 2 1 0} {
  set from [expr {$notch_y + 2.0 + $slot * $lane_span}]
  fence header_slice$lane "gen_hdr\[$lane\].u_hdr_slice." \
    [expr {$notch_x - 16.0}] $from [expr {$notch_x - 1.0}] [expr {$from + $lane_span}] INCLUSIVE
  incr slot
}

# The descriptor output words along their pins on the south edge, under the
# list SRAMs' row. Each word's bit passes a 2:1 mux to its pin, and free to
# settle between the collector and the pins the words stood 200 um and more
# from them, behind four repeaters (run R22 at the tree stage: -93.7 ps from
# a read select copy to desc_data[212]). The fence is inclusive, so that
# the muxes settle among the words.
fence descriptor_output {u_desc_collect.word_slot u_desc_collect.read_copy} \
  [expr {$notch_x + 118.0}] 0.6 [expr {$notch_x + 362.0}] 10.0 INCLUSIVE

# taps; no rows within 2 um of a macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

save_stage 3_macro_place
