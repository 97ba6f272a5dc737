# Floorplan of ipw_port: outline, staging RAMs, capture column and pins
source $::env(FLOW_DIR)/common/stage.tcl

read_libraries
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# Core size
# The scan swap widens every DFFHQNx1 to an SDFHx1, so that growth is counted
# in now and the placed design starts at the target utilization. For the
# first RTL placed: (5,858 cells + 10,006 x 0.0729 scan + 4 x 8.36 x 28 RAMs)
# / 0.55 = 13,678 um2, so 58.59 um high (217 rows) and 233.50 um wide.
lassign [design_areas] cell_area macro_area
set flop_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match DFFHQNx1_* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
set scan_growth [expr {$flop_count * double([$scan_master getWidth] - [$flop_master getWidth]) \
                         * [$flop_master getHeight] / $dbu / $dbu}]
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $target}]
set core_height [expr {ceil(sqrt($core_area / $::env(CORE_ASPECT)) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2 (%d flops), macros %.1f um2" \
        $cell_area $scan_growth $flop_count $macro_area]
puts [format "floorplan: core %.3f x %.3f um for %.1f%%" $core_width $core_height $::env(CORE_UTILIZATION)]

set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layout_rules

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# Staging RAMs
# A row along the south edge of the east half, unflipped so that the pins
# (all on the west edge, M4) face the shifter. The placer moves each RAM
# onto the M4 track grid, a few tens of nanometres off the core edge;
# placed exactly there, no M4 pin met a track and the router found no way
# into them. Each RAM has a routing
# channel on its west side for its 208 signal pins and hold buffers.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams [$inst getName]
  }
}
set rams [lsort -dictionary $rams]
if {[llength $rams] != 4} {
  error "floorplan: expected four staging RAMs, found [llength $rams]"
}
set ram_master [[$block findInst [lindex $rams 0]] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set ram_pitch [expr {$ram_width + $::env(RAM_CHANNEL)}]
set ram_row_left [expr {$core_right - $::env(RAM_EAST_MARGIN) - 4 * $ram_width - 3 * $::env(RAM_CHANNEL)}]
if {$ram_row_left - $::env(RAM_CHANNEL) < ($core_left + $core_right) / 2} {
  error "floorplan: the RAM row does not fit in the east half"
}
if {$ram_height + $::env(RAM_HALO) + 10 > $core_height} {
  error "floorplan: the core is too low for the RAMs and the logic above them"
}
set ram_spans {}
foreach name $rams index {0 1 2 3} {
  set x [expr {round(($ram_row_left + $index * $ram_pitch) / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation R0
  lappend ram_spans [list $x [expr {$x + $ram_width}]]
}

# Capture column
# The lane's capture flops stand in a fenced column at the west pins, so
# that the data path from each pin is short and alike. They are the
# registers that the rx_data and rx_ctl pins drive, and no other cell
# enters the column.
proc first_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend found $inst
    } elseif {[llength [$inst getITerms]] <= 4} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[first_registers [$output getNet]]
      }
    }
  }
  return $found
}
set capture_flops {}
foreach bterm [$block getBTerms] {
  if {[regexp {^rx_(data|ctl)\[} [$bterm getName]]} {
    lappend capture_flops {*}[first_registers [$bterm getNet]]
  }
}
set capture_flops [lsort -unique $capture_flops]
set capture_area 0.0
foreach inst $capture_flops {
  set capture_area [expr {$capture_area + double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
}
set column_width [expr {ceil($capture_area / $::env(CAPTURE_DENSITY) / $core_height / $site_width) * $site_width}]
puts [format "floorplan: %d capture flops in a column %.2f um wide" [llength $capture_flops] $column_width]
set region [odb::dbRegion_create $block capture_column]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round(($core_left + $column_width) * $dbu)}] [expr {round($core_top * $dbu)}]
set group [odb::dbGroup_create $region capture_column]
foreach inst $capture_flops {
  $group addInst $inst
}

save_stage 2_floorplan
