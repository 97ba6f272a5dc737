# Scan chains, stitched by location after global placement. The level's
# stage script names stitch_from and stitch_stage; SCAN_FIRST_CHAIN is the
# port index of the level's first chain, and SCAN_LANE_CLOCK, where a lane
# clock exists, the driver of its net.
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/$stitch_from.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set first_chain $::env(SCAN_FIRST_CHAIN)
set lane_clock [expr {[info exists ::env(SCAN_LANE_CLOCK)] ? $::env(SCAN_LANE_CLOCK) : ""}]
set strip [expr {round($::env(SCAN_STRIP) * $dbu)}]

# Scan flops by clock domain
# Before the tree every register clock pin sits on its domain's own net: the
# core_clk port, the port's gated clock, or the lane clock after its mux.
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [[[$inst findITerm CLK] getNet] getName]
  dict lappend domains $clock $inst
}

# Lane and core flops
# Every chain starts on the core flop nearest its scan_in pin, takes its
# share of the lane flops and ends in the core domains, so that scan_in is
# captured and scan_out launched by core_clk in functional mode. A scan pin
# on a lane register is a crossing between core_clk and the lane clock
# whose far side takes the lane's whole insertion in the partition's timing
# model, and lane 0's chain pins are 600 um from the top's scan ports.
set lane_domains {}
set core_keyed {}
dict for {clock insts} $domains {
  set driver [[$block findNet $clock] getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
  if {$lane_clock ne "" && [string match $lane_clock $driver_name]} {
    lappend lane_domains $clock
    continue
  }
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
  }
  lappend core_keyed [list [expr {$sum / [llength $insts]}] $clock]
}
if {[llength $lane_domains] != ($lane_clock ne "" ? 1 : 0)} {
  error "stitch: [llength $lane_domains] lane clock domains found"
}
set core_domains {}
foreach item [lsort -real -index 0 $core_keyed] {
  lappend core_domains [lindex $item 1]
}

# Serpentine order by location
# Flops are taken in vertical strips from west to east, up one strip and
# down the next.
proc serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $strip}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Synchroniser first stages are followed at once by their second stage, so
# that a first stage feeds nothing but the next flop of its synchroniser.
proc second_stage {first} {
  set pending [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
    set next_nets {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          return $inst
        }
        if {[regexp {^(BUF|INV)} $master]} {
          lappend next_nets [[$inst getFirstOutput] getNet]
        }
      }
    }
    set pending $next_nets
  }
  return ""
}
proc domain_sequence {domain_list domains strip} {
  set sequence {}
  foreach domain $domain_list {
    set ordered [serpentine [dict get $domains $domain] $strip]
    set firsts {}
    set seconds {}
    foreach inst $ordered {
      if {[string match $::env(SCAN_SYNC_FIRST) [$inst getName]]} {
        set second [second_stage $inst]
        if {$second eq ""} {
          error "stitch: no second stage found after [$inst getName]"
        }
        dict set firsts [$inst getName] $second
        lappend seconds $second
      }
    }
    foreach inst $ordered {
      if {$inst in $seconds} continue
      lappend sequence $inst
      if {[dict exists $firsts [$inst getName]]} {
        lappend sequence [dict get $firsts [$inst getName]]
      }
    }
  }
  return $sequence
}
set lane_sequence [domain_sequence $lane_domains $domains $strip]
set core_sequence [domain_sequence $core_domains $domains $strip]

# Equal shares of each sequence
# A cut that would leave a share ending on a synchroniser's first stage
# moves one flop on.
proc shares {sequence count} {
  set total [llength $sequence]
  set result {}
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {round(double($total) * ($index + 1) / $count) - 1}]
    while {$end < $total - 1 && [string match $::env(SCAN_SYNC_FIRST) [[lindex $sequence $end] getName]]} {
      incr end
    }
    lappend result [lrange $sequence $start $end]
    set start [expr {$end + 1}]
  }
  return $result
}
set lane_shares [shares $lane_sequence $chain_count]
set core_shares [shares $core_sequence $chain_count]

# First and last flops
# Each chain starts on the core flop nearest its scan_in pin and ends on the
# core flop nearest its scan_out pin, so that the partition's part of either
# path is a short wire and one setup or clock-to-output. Each is taken from
# the clock domain of its neighbour in the chain where it can be: at the top,
# with a lockup latch by the far end of such a jump, the jump had half a
# cycle less and missed by 191 ps in functional mode (run R11). A chain that
# starts on lane flops takes any core flop first. Neither end flop is a
# synchroniser's first stage or its second, which must follow the first; a
# flop taken from another chain's share leaves that share.
proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}
proc clock_of {inst} {
  [[$inst findITerm CLK] getNet] getName
}
set synchroniser_flops {}
foreach inst $core_sequence {
  if {[string match $::env(SCAN_SYNC_FIRST) [$inst getName]]} {
    lappend synchroniser_flops $inst [second_stage $inst]
  }
}
set taken [dict create]
proc nearest_core_flop {port domain} {
  global core_sequence synchroniser_flops taken
  lassign [port_location $port] port_x port_y
  foreach pass {domain any} {
    set best ""
    set best_distance 0
    foreach inst $core_sequence {
      if {[dict exists $taken $inst]} continue
      if {$inst in $synchroniser_flops} continue
      if {$pass eq "domain" && $domain ne "" && [clock_of $inst] ne $domain} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    error "stitch: no core flop left for $port"
  }
  dict set taken $best 1
  return $best
}
proc drop_taken {} {
  global core_shares taken
  set core_shares [lmap share $core_shares {
    lmap inst $share { expr {[dict exists $taken $inst] ? [continue] : $inst} }
  }]
}
set first_flops {}
set last_flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set share [lindex $core_shares $chain]
  set domain [expr {[llength $share] ? [clock_of [lindex $share end]] : ""}]
  lappend last_flops [nearest_core_flop "scan_out\[[expr {$first_chain + $chain}]\]" $domain]
  drop_taken
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set share [lindex $core_shares $chain]
  set domain ""
  if {[llength [lindex $lane_shares $chain]] == 0 && [llength $share]} {
    set domain [clock_of [lindex $share 0]]
  }
  lappend first_flops [nearest_core_flop "scan_in\[[expr {$first_chain + $chain}]\]" $domain]
  drop_taken
}
set core_sequence [concat {*}$core_shares]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains [concat [list [lindex $first_flops $chain]] [lindex $lane_shares $chain] \
                    [lindex $core_shares $chain] [list [lindex $last_flops $chain]]]
}
set flop_count [expr {[llength $lane_sequence] + [llength $core_sequence] + 2 * $chain_count}]
puts "stitch: $flop_count scan flops, [llength $lane_sequence] on the lane clock, in [expr {[llength $core_domains] + 1}] clock domains"
set longest 0
foreach chain $chains {
  set longest [expr {max($longest, [llength $chain])}]
}
if {$longest > $::env(SCAN_MAX_LENGTH)} {
  error "stitch: a chain of $longest flops exceeds $::env(SCAN_MAX_LENGTH)"
}

# Scan-in buffers
set buffer_master [$db findMaster $::env(IO_BUFFER)]
set latch_master [$db findMaster $::env(SCAN_LOCKUP_LATCH)]
proc place_beside {inst reference} {
  lassign [$reference getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set report [open $::env(REPORTS)/scan_chains.txt w]
puts $report [format "%-6s %6s %8s %9s  %s" chain flops lockups inverted domains]
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]

  set port [expr {$first_chain + $chain}]
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$port"]
  lassign [port_location "scan_in\[$port\]"] x y
  $input_buffer setLocation $x $y
  $input_buffer setPlacementStatus PLACED
  [$input_buffer findITerm A] connect [[$block findBTerm "scan_in\[$port\]"] getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$input_buffer getFirstOutput] connect $previous
  set previous_clock ""
  set previous_flop ""
  set lockups 0
  set visited {}

  foreach flop $flops {
    set clock [[$flop findITerm CLK] getNet]
    # Lockup latch on a change of clock domain: it is open while the
    # launching clock is low, so the receiving domain samples the bit half a
    # shift cycle late, whatever the skew between the trees. It stands by the
    # receiving flop, because its own path to that flop has half a cycle and
    # the way in from the launching flop a whole one.
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lockups"]
      place_beside $latch $flop
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $previous
      incr lockups
    }
    if {$clock ni $visited} {
      lappend visited $clock
    }

    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    set previous_clock $clock
    set previous_flop $flop
  }

  # The synthesized netlist ties every scan_out low through a port buffer;
  # that buffer now takes the chain's last flop.
  set output_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set output_buffer [[$output_net getFirstOutput] getInst]
  set tie_net [[$output_buffer findITerm A] getNet]
  [$output_buffer findITerm A] disconnect
  [$output_buffer findITerm A] connect $previous
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  incr lockup_total $lockups
  set domain_names {}
  foreach clock $visited {
    set driver [$clock getFirstOutput]
    lappend domain_names [expr {$driver eq "NULL" ? [$clock getName] : [[$driver getInst] getName]}]
  }
  puts $report [format "%-6d %6d %8d %9s  %s" $chain [llength $flops] $lockups \
                  [expr {[llength $flops] % 2 ? "yes" : "no"}] [join $domain_names ", "]]
}
close $report
puts "stitch: $chain_count chains, longest $longest flops, $lockup_total lockup latches"

global_connect
save_stage $stitch_stage

# Netlist for the scan shift run
write_verilog $::env(RESULTS)/$stitch_stage.v
