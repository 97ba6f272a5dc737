# Holds a placed partition and the flow's settings to the floorplan and scan
# targets. Reads CHECK_DEF with the kit's LEFs; exits 1 on any miss.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Utilization and aspect
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
set target $::env(CORE_UTILIZATION)
set tolerance $::env(CHECK_UTILIZATION_TOLERANCE)
verdict [expr {abs($utilization - $target) <= $tolerance}] \
  [format "utilization %.1f%% (target %s%% +/- %s)" $utilization $target $tolerance]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $::env(CORE_ASPECT)) <= 0.25}] \
  [format "core %.2f x %.2f um, aspect %.2f:1 (target %s:1)" $core_width $core_height $aspect $::env(CORE_ASPECT)]

# Staging RAMs: count, place, orientation and keep-outs
# Their pins are all on the west edge of the master, so R0 and MX face west.
verdict [expr {[llength $macros] == $::env(CHECK_MACRO_COUNT)}] \
  "[llength $macros] macros (expected $::env(CHECK_MACRO_COUNT))"
set halo [expr {round($::env(RAM_HALO) * $dbu)}]

# Cells are held to the keep-outs once they are legal, that is when every
# one of them stands on the site grid of a row (after detailed placement).
set site_step [[lindex [$block getRows] 0] getSpacing]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % $site_step || ($y - [$core yMin]) % $row_step} {
    set legal 0
    break
  }
}
puts "      cells are [expr {$legal ? {legal} : {not legal yet}}]"
set east_half [expr {[$core xMin] + [$core dx] / 2}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set orient [$macro getOrient]
  verdict [expr {$orient in {R0 MX}}] "$name orientation $orient (R0 and MX face the pins west)"
  verdict [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "$name placement status [$macro getPlacementStatus]"
  verdict [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
                   && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
    "$name inside the core"
  verdict [expr {[$box xMin] >= $east_half && [$box yMin] - [$core yMin] < $halo}] \
    [format "%s at (%.2f, %.2f), south edge of the east half" $name [um [$box xMin]] [um [$box yMin]]]
  set rows_inside 0
  foreach row [$block getRows] {
    set other [$row getBBox]
    if {[$other xMax] > [$box xMin] - $halo && [$other xMin] < [$box xMax] + $halo \
          && [$other yMax] > [$box yMin] - $halo && [$other yMin] < [$box yMax] + $halo} {
      incr rows_inside
    }
  }
  verdict [expr {$rows_inside == 0}] "$name keep-out of $::env(RAM_HALO) um: $rows_inside rows inside"
  if {$legal} {
    set intruders 0
    foreach inst [$block getInsts] {
      if {$inst eq $macro} continue
      set other [$inst getBBox]
      if {[$other xMax] > [$box xMin] - $halo && [$other xMin] < [$box xMax] + $halo \
            && [$other yMax] > [$box yMin] - $halo && [$other yMin] < [$box yMax] + $halo} {
        incr intruders
      }
    }
    verdict [expr {$intruders == 0}] "$name keep-out of $::env(RAM_HALO) um: $intruders cells inside"
  }
}

set overlaps 0
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
      incr overlaps
    }
  }
}
verdict [expr {$overlaps == 0}] "no two macros overlap"

# Pins: edge and layer of each port
proc pin_edge {bterm} {
  set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
  set die [$::block getDieArea]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} { return [list west $layer] }
  if {[$box xMax] >= [$die xMax]} { return [list east $layer] }
  if {[$box yMin] <= [$die yMin]} { return [list south $layer] }
  if {[$box yMax] >= [$die yMax]} { return [list north $layer] }
  return [list inside $layer]
}
set sides {}
foreach rule $::env(CHECK_PIN_SIDES) {
  lassign [split $rule :] side layers patterns
  lappend sides [list $side [split $layers ,] [split $patterns ,]]
}
set misplaced {}
array set counts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [pin_edge $bterm] edge layer
  set expected ""
  foreach side $sides {
    lassign $side side_name side_layers side_patterns
    foreach pattern $side_patterns {
      if {[string match $pattern $name]} {
        set expected [list $side_name $side_layers]
        break
      }
    }
    if {$expected ne ""} break
  }
  if {$expected eq ""} {
    lappend misplaced "$name has no side in the plan"
  } elseif {$edge ne [lindex $expected 0] || $layer ni [lindex $expected 1]} {
    lappend misplaced "$name on $edge $layer, planned [lindex $expected 0] [join [lindex $expected 1] /]"
  }
  incr counts($edge,$layer)
}
foreach key [lsort [array names counts]] {
  puts "      pins $key: $counts($key)"
}
verdict [expr {[llength $misplaced] == 0}] "every signal pin on its planned side and layer ([llength $misplaced] not)"
foreach line [lrange $misplaced 0 9] {
  puts "      $line"
}

# Routing layers and supply pins
set top_level [[[$block getDataBase] getTech] findLayer $::env(CHECK_TOP_LAYER)]
set top_number [$top_level getRoutingLevel]
foreach setting {SIGNAL_LAYERS CLOCK_LAYERS} {
  set highest [lindex [split $::env($setting) -] 1]
  set layer [[[$block getDataBase] getTech] findLayer $highest]
  verdict [expr {$layer ne "NULL" && [$layer getRoutingLevel] <= $top_number}] \
    "$setting $::env($setting) stays at or under $::env(CHECK_TOP_LAYER)"
}
set high_shapes 0
set supply_pins 0
set supply_off_layer 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top_number} {
        incr high_shapes
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_pins
        if {[[$box getTechLayer] getName] ne $::env(CHECK_SUPPLY_LAYER)} {
          incr supply_off_layer
        }
      }
    }
  }
}
verdict [expr {$high_shapes == 0}] "no wire or pin above $::env(CHECK_TOP_LAYER) ($high_shapes found)"
verdict [expr {$supply_pins > 0 && $supply_off_layer == 0}] \
  "$supply_pins supply pin shapes, all on $::env(CHECK_SUPPLY_LAYER) ($supply_off_layer not)"

# Scan flops
# After the swap every flop is a scan flop, but for those with an
# asynchronous reset (the reset synchronisers), which no ASAP7 scan flop has.
# The chains' lockup latches are counted with the chains below.
set scan_flops 0
set plain_flops {}
set reset_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^DFFASRHQN} $master]} {
    lappend reset_flops [$inst getName]
  } elseif {[string match $::env(CHECK_SCAN_LOCKUP) $master]} {
    continue
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend plain_flops "[$inst getName] ($master)"
  }
}
verdict [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
  "$scan_flops scan flops, [llength $plain_flops] flops without a scan twin"
foreach line [lrange $plain_flops 0 9] {
  puts "      $line"
}
puts "      [llength $reset_flops] reset synchroniser flops stay plain: [lrange $reset_flops 0 5]"

# Capture column
set column [expr {round($::env(CHECK_CAPTURE_WIDTH) * $dbu)}]
set outside 0
set capture 0
foreach bterm [$block getBTerms] {
  if {![regexp {^rx_(data|ctl)\[} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr capture
      if {[[$inst getBBox] xMax] > [$core xMin] + $column} {
        incr outside
      }
    }
  }
}
verdict [expr {$capture == 266 && $outside == 0}] \
  "$capture capture flops, $outside beyond $::env(CHECK_CAPTURE_WIDTH) um of the west core edge"

# Scan chains
# Each chain is traced from its scan_in pin through buffers and inverters to
# the next scan input, lockup latch or scan_out pin; every scan flop must lie
# on exactly one chain.
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

# The cell or port that a clock pin's net comes from, through buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "undriven"}]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return "undriven"
}

# Scan inputs, lockup latches and scan outputs that a net reaches
proc scan_successors {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] && [llength $seen] < 256} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match $::env(CHECK_SCAN_LOCKUP) $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[is_buffer $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

set chain_count $::env(CHECK_SCAN_CHAINS)
set chained {}
set chain_faults {}
set lockups_total 0
set domain_changes 0
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "chain $chain: scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set previous_root ""
  set previous_flop ""
  set latch_root ""
  set ending ""
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain: [llength $next] successors after [expr {$previous_flop eq {} ? {scan_in} : [$previous_flop getName]}]"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set ending $object
      break
    }
    if {$kind eq "latch"} {
      incr lockups_total
      set latch_root [clock_root [$object findITerm CLK]]
      if {$latch_root ne $previous_root} {
        lappend chain_faults "chain $chain: lockup [$object getName] clocked from $latch_root, after a flop of $previous_root"
      }
      set net [[$object findITerm Q] getNet]
      continue
    }
    if {$object in $chained} {
      lappend chain_faults "chain $chain: [$object getName] is on a chain twice"
      break
    }
    lappend chained $object
    incr flops
    set root [clock_root [$object findITerm CLK]]
    if {$previous_root ne "" && $root ne $previous_root} {
      incr domain_changes
      if {$latch_root eq ""} {
        lappend chain_faults "chain $chain: no lockup latch between $previous_root and $root at [$object getName]"
      }
    } elseif {$latch_root ne ""} {
      lappend chain_faults "chain $chain: a lockup latch inside $root at [$object getName]"
    }
    set latch_root ""
    set previous_root $root
    set previous_flop $object
    set net [[$object findITerm QN] getNet]
  }
  set longest [expr {max($longest, $flops)}]
  if {$ending ne "" && $ending ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain: ends on $ending"
  }
  if {$flops > $::env(CHECK_SCAN_MAX_LENGTH)} {
    lappend chain_faults "chain $chain: $flops flops"
  }
  if {$previous_flop ne "" && [string match $::env(CHECK_SCAN_SYNC_FIRST) [$previous_flop getName]]} {
    lappend chain_faults "chain $chain: ends on synchroniser first stage [$previous_flop getName]"
  }
  puts "      chain $chain: $flops flops to [expr {$ending eq {} ? {nowhere} : $ending}]"
}
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
verdict [expr {[llength $chain_faults] == 0}] \
  "$chain_count chains from scan_in to scan_out, at most $::env(CHECK_SCAN_MAX_LENGTH) flops (longest $longest), none ending on a synchroniser's first stage ([llength $chain_faults] faults)"
foreach line [lrange $chain_faults 0 9] {
  puts "      $line"
}
verdict [expr {[llength $chained] == $scan_total}] "[llength $chained] of $scan_total scan flops on a chain"
verdict [expr {$lockups_total == $domain_changes}] \
  "$lockups_total lockup latches for $domain_changes changes of clock domain"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
