# Power and static IR drop of the routed partition
foreach lib $::env(POWER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set out $::env(POWER_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/ipw_port.spef
read_spef $out/ipw_port.spef

# Activity
if {$::env(POWER_SAIF) ne ""} {
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
  puts "POWER activity saif $::env(POWER_SAIF)"
  report_activity_annotation > $out/annotation.rpt
} else {
  set_power_activity -input -activity $::env(POWER_INPUT_ACTIVITY) -duty 0.5
  puts "POWER activity vectorless $::env(POWER_INPUT_ACTIVITY)"
}

# Staging RAMs
# Each is taken at the specification's figure rather than its typical view's,
# in the grid as in the total.
set ram_watts [expr {$::env(POWER_RAM_MW) * 1e-3}]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(POWER_RAM_CELL)} {
    lappend rams [$inst getName]
    set_pdnsim_inst_power -inst [$inst getName] -power $ram_watts
  }
}
puts "POWER rams [llength $rams] $::env(POWER_RAM_MW)"

report_power -digits 4 > $out/power.rpt
report_power -format json -digits 6 > $out/power.json
report_power -instances [get_cells $rams] -digits 4 > $out/rams.rpt
report_power -highest_power_instances 50 -digits 4 > $out/instances.rpt

# Feeds
# The top's M7 straps cross the partition's M6 supply pins, so each pin is
# fed at points one M7 pitch apart along it, as wide as the pin.
proc write_feeds {net_name volts file_name} {
  set pitch $::env(POWER_FEED_PITCH)
  set file [open $file_name w]
  set feeds 0
  set net [[ord::get_db_block] findNet $net_name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $::env(POWER_PIN_LAYER)} continue
        set x_low [expr {double([$box xMin]) / $::dbu}]
        set x_high [expr {double([$box xMax]) / $::dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        set size [expr {double([$box yMax] - [$box yMin]) / $::dbu}]
        for {set x [expr {$x_low + $pitch / 2}]} {$x < $x_high} {set x [expr {$x + $pitch}]} {
          puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
          incr feeds
        }
      }
    }
  }
  close $file
  puts "POWER feeds $net_name $feeds"
  if {$feeds == 0} {
    error "no $::env(POWER_PIN_LAYER) pins on $net_name"
  }
}

# IR drop
set supply $::env(POWER_SUPPLY_V)
foreach {net volts} [list VDD $supply VSS 0.0] {
  write_feeds $net $volts $out/$net.feeds.csv
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $out/$net.feeds.csv -error_file $out/$net.errors.txt \
    -voltage_file $out/$net.voltage.csv
}
