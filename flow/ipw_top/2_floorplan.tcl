# Floorplan of ipw_top: the L outline, derived from the partition's size, and the notch blockages
source $::env(FLOW_DIR)/common/stage.tcl

read_libraries
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_master [[ord::get_db] findMaster ipw_port]
set port_width [expr {double([$port_master getWidth]) / $dbu}]
set port_height [expr {double([$port_master getHeight]) / $dbu}]

# Partition column: eight partitions, each above a 10 um channel, a few
# microns in from the west pins, with 2 um to spare at the north edge.
set port_x 4.0
set channel 10.0
set height [expr {ceil(8 * ($port_height + $channel) + 2.0)}]

# Spine of 80 um east of the column, then the south arm: a 54 um zone for
# the write muxes, four pairs of banks around 12 um channels, 8 um between
# pairs, and 44 um for the read channels at the east edge.
set spine 80.0
set notch_x [expr {ceil($port_x + $port_width + $spine)}]
set arm_width 436.0
set width [expr {$notch_x + $arm_width}]

# South arm: the south strip, two rows of banks, and gaps of 6, 18 and
# 16 um that carry the buses for which M6 over the banks has no room
set bank_master [[ord::get_db] findMaster fakeram7_256x256]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set strip 52.0
set notch_y [expr {$strip + 2 * $bank_height + 6.0 + 18.0 + 16.0}]

# The packet processor fills the north-east notch.
set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
puts [format "outline %.1f x %.1f um, notch x %.1f to %.1f, y %.1f to %.1f" \
  $width $height $notch_x $width $notch_y $height]
initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layout_rules

# Block every routing layer and placement over the notch as well. The
# router's grid covers the bounding box, and without these it would run
# wires through the packet processor. The blockage stands 50 nm off the
# notch edges, so that the pins on the edges keep their spacing to it while
# no wire fits in the gap.
#
# The polygon die comes with obstructions of its own on the notch's exact
# outline, which the header pins would touch, and the router takes any
# obstruction for metal as wide as itself and wants 72 nm from it (2,176
# spacing markers in run R15). Those on the routing and cut layers are
# removed, and ours are given each layer's minimum width for the spacing
# rules, so that the pins sit on the edge where the packet processor's pins
# will abut them.
set tech [ord::get_db_tech]
set notch_corner [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}]]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
  if {[list [$box xMin] [$box yMin]] eq $notch_corner} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed == 0} {
  error "floorplan: the die's own notch obstructions were not found"
}

set gap 0.05
set notch [lmap value [list [expr {$notch_x + $gap}] [expr {$notch_y + $gap}] $width $height] { expr {round($value * $dbu)} }]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set obstruction [odb::dbObstruction_create $block $layer {*}$notch]
  $obstruction setEffectiveWidth [$layer getWidth]
}
odb::dbBlockage_create $block {*}$notch

save_stage 2_floorplan
