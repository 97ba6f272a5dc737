# Taps and power grid of ipw_port
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/2_floorplan.odb

# Taps
# Rows are cut 2 um around the RAMs; taps every 25 um keep each cell well
# inside the kit's 30 um.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(RAM_HALO) \
  -halo_width_y $::env(RAM_HALO)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 along the rows, straps on M5 (vertical) and M6
# (horizontal). The M6 straps run to the die edge and are the partition's
# supply pins, where the top's M7 grid lands on them. The 4.32 um pitch (16
# rows) is denser than the kit's usual 5.4 um, as the partition has only 1%
# of static drop; that drop has not been measured yet.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# RAM grid
# The register files have horizontal M4 supply pins across their whole
# width. Denser M5 straps over each one join those pins to M6.
define_pdn_grid -name staging_rams -macro -cells fakeregfile_64x64 -halo 1.0 -voltage_domains CORE
add_pdn_stripe -grid staging_rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.0 -offset 1.0
add_pdn_connect -grid staging_rams -layers {M4 M5}
add_pdn_connect -grid staging_rams -layers {M5 M6}

pdngen

# Pins
# West: the lane. East: header, descriptor, grant, release, status,
# configuration, slot and scan pins, with core_clk in the middle where the
# top's tree arrives. South, east part: the bank-write bus, between and beside
# the RAMs on the vertical layer. Pins are placed once the grid stands, and
# keep off every stretch of edge that an M6 strap touches: 26 lane pins
# placed before the grid had no way in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Edge stretches under the straps, widened by three M6 tracks on each side:
# with one, the top's wires to the pins beside a strap broke the M6
# end-of-line keep-out against the strap's end (run R10).
set pitch [expr {3 * 0.064}]
set strap_spans {west {} east {}}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} continue
      set low [expr {[um [$box yMin]] - $pitch}]
      set high [expr {[um [$box yMax]] + $pitch}]
      if {[$box xMin] <= [$die xMin]} {
        dict lappend strap_spans west [list $low $high]
      }
      if {[$box xMax] >= [$die xMax]} {
        dict lappend strap_spans east [list $low $high]
      }
    }
  }
}

# A clock pin goes to the middle of the free stretch nearest the core's middle.
proc free_middle {spans middle} {
  set best ""
  set edges [lsort -real -index 0 $spans]
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set low [lindex $edges $i 1]
    set high [lindex $edges [expr {$i + 1}] 0]
    if {$high <= $low} continue
    set centre [expr {($low + $high) / 2}]
    if {$best eq "" || abs($centre - $middle) < abs($best - $middle)} {
      set best $centre
    }
  }
  return $best
}
set core_middle [expr {([um [$core yMin]] + [um [$core yMax]]) / 2}]
place_pin -pin_name core_clk -layer M6 -force_to_die_boundary \
  -location [list [um [$die xMax]] [free_middle [dict get $strap_spans east] $core_middle]]
place_pin -pin_name rx_clk -layer M6 -force_to_die_boundary \
  -location [list 0 [free_middle [dict get $strap_spans west] $core_middle]]

set ram_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ram_spans [list [um [$box xMin]] [um [$box xMax]]]
  }
}
set ram_spans [lsort -real -index 0 $ram_spans]

set west_ports [port_names {rx_rst_n rx_data* rx_ctl*}]
set east_ports [port_names {core_rst_n port_en page_512 wr_pair* grant_* rel_* hdr_* desc_* port_idle count_* scan_*}]
set south_ports [port_names {wr_valid wr_addr* wr_data*}]
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $east_ports -region right:*
# The south pins start three RAM channels west of the RAM row, so that they
# keep their spacing on the stretches between the RAMs and west of them.
set south_start [expr {[lindex $ram_spans 0 0] - 3 * $::env(RAM_CHANNEL)}]
set_io_pin_constraint -pin_names $south_ports -region bottom:$south_start-[expr {[um [$core xMax]] - 1}]

set excluded {}
foreach span $ram_spans {
  lappend excluded -exclude bottom:[lindex $span 0]-[lindex $span 1]
}
foreach {edge side} {west left east right} {
  foreach span [dict get $strap_spans $edge] {
    lappend excluded -exclude $side:[format %.3f [lindex $span 0]]-[format %.3f [lindex $span 1]]
  }
}
# Pins stand PIN_SPACING tracks apart. One track apart, the top's vias onto
# neighbouring pins broke the V5 cut spacing and the M5 end-of-line rules at
# the east edge (run R10): two V5 cuts 64 nm apart leave 32 nm where the
# rule wants 34. Two tracks apart they leave 96 nm. Four tracks spread the
# logic behind the pins so far that the partition missed setup by 15 ps
# (run P), against 1 ps with two (run Q).
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
  -min_distance $::env(PIN_SPACING) -min_distance_in_tracks {*}$excluded

save_stage 3_pdn
