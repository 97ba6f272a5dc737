# Scan chains of ipw_port, stitched by location after global placement
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/5_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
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

# Domains from west to east, the lane's first, so that a chain changes
# domain at most once or twice.
set keyed {}
dict for {clock insts} $domains {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
  }
  lappend keyed [list [expr {$sum / [llength $insts]}] $clock]
}
set domain_order {}
foreach item [lsort -real -index 0 $keyed] {
  lappend domain_order [lindex $item 1]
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
  set net [[$first findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "D"} {
      return $inst
    }
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach load [[[$inst getFirstOutput] getNet] getITerms] {
        set next [$load getInst]
        if {[string match SDFH* [[$next getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
          return $next
        }
      }
    }
  }
  return ""
}
set sequence {}
foreach domain $domain_order {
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
set flop_count [llength $sequence]
puts "stitch: $flop_count scan flops in [llength $domain_order] clock domains"

# Chains of equal length
# A cut that would leave a chain ending on a synchroniser's first stage moves
# one flop on.
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {round(double($flop_count) * ($chain + 1) / $chain_count) - 1}]
  while {$end < $flop_count - 1 && [string match $::env(SCAN_SYNC_FIRST) [[lindex $sequence $end] getName]]} {
    incr end
  }
  lappend chains [lrange $sequence $start $end]
  set start [expr {$end + 1}]
}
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
proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

set report [open $::env(REPORTS)/scan_chains.txt w]
puts $report [format "%-6s %6s %8s %9s  %s" chain flops lockups inverted domains]
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]

  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  lassign [port_location "scan_in\[$chain\]"] x y
  $input_buffer setLocation $x $y
  $input_buffer setPlacementStatus PLACED
  [$input_buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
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
    # shift cycle late, whatever the skew between the trees.
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lockups"]
      place_beside $latch $previous_flop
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
  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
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
save_stage 5_stitch

# Netlist for the scan shift run
write_verilog $::env(RESULTS)/5_stitch.v
