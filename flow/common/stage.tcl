# Opening and saving a stage of the layout flow

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc set_layout_rules {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# With corners, the slow one takes LIB_FILES and the fast one FAST_LIB_FILES.
proc read_corner_libraries {corners} {
  if {[llength $corners] == 0} {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    set files [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(LIB_FILES)}]
    foreach lib $files {
      read_liberty -corner $corner $lib
    }
  }
}

# After the clock tree the SDC takes its port budgets from the tree's mean
# arrival, so it is read with clock_tree_built set.
proc open_stage {odb {corners {}} {tree_built 0}} {
  read_corner_libraries $corners
  read_db $odb
  set ::clock_tree_built $tree_built
  set_mode func
  read_sdc $::env(SDC_FILE)
  set_layout_rules
  if {[info exists ::env(OPTIMIZE_SETTINGS)]} {
    source $::env(OPTIMIZE_SETTINGS)
  }
}

# Shift mode beside the functional one, at both corners, so that repair sees
# the hold of the shift paths too. Its scenes stand before its constraints
# are read, so that its port budgets find the tree's mean arrival.
proc add_shift_mode {estimate} {
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics $estimate
  set_mode func
  set_propagated_clock [all_clocks]
}

proc save_stage {name} {
  write_db $::env(RESULTS)/$name.odb
  write_def $::env(RESULTS)/$name.def
}

# Standard cells and macros, as the placer and the checks count them
proc design_areas {} {
  set cells 0.0
  set macros 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Setup and hold at each corner of the session, one line each
proc report_corner_slack {stage corners} {
  foreach scene {shift_slow shift_fast} {
    if {$scene in [lmap item [sta::scenes] {$item name}]} {
      lappend corners $scene
    }
  }
  foreach corner $corners {
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $stage $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# Port buffers
# Every port buffer is kept from later repairs: a setup repair at the top's
# global route once removed an input's buffer with the hold buffer ahead of
# it, and left the port driving logic directly (run R15). Buffers may still
# be added on either side of it.
proc keep_port_buffers {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "port buffers kept from repair: $kept"
  return $kept
}
