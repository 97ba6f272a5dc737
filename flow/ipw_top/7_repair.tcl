# Port buffers, repeaters, electrical and timing repair of ipw_top after global placement
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/6_stitch.odb
set_wire_rc -signal -layers $::env(WIRE_LAYERS)

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Repeaters of the partitions' long nets
# Repair cut the header nets of lanes 4 to 7 and the partitions' scan nets
# (up to 300 um, and 600 um before run R17) with buffers 40 to 50 um apart, at 0.7 to 1.7 ps/um where
# 0.4 is reachable, and refilled any gap left between larger buffers. These
# nets get BUFx12f repeaters about 160 um apart, along the net, and the
# repeaters and their wires are kept from repair by dont_touch.
set repeater_cell BUFx12f_ASAP7_75t_R
set repeater_step 160.0
set repeater_lead 10.0
# Nets from 60 um up get at least one repeater near their driver: below the
# step, a 200 um scan input was left to the repair, which took 410 ps over
# it (run R12).
set repeater_min 60.0
set block [ord::get_db_block]
set partitions [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "ipw_port" ? $inst : [continue]} }]
set column_east 0
foreach inst $partitions {
  set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
}
set spine_west [expr {$column_east / double([$block getDbUnitsPerMicron]) + 2.0}]

proc pin_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc input_pin {inst} {
  lindex [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0
}

proc output_pin {inst} {
  lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0
}

# buffers of one fanout from a partition output to its port; the last is the port's own
proc output_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set loads [lmap load [$net getITerms] { expr {[$load isOutputSignal] ? [continue] : $load} }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} { return {} }
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer $inst]} { return {} }
    lappend chain $inst
    set net [[output_pin $inst] getNet]
    if {[llength [$net getBTerms]] > 0} { return $chain }
  }
  return {}
}

# buffers of one fanout from a port to a partition input; the first is the port's own
proc input_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} { return {} }
    set loads [lmap load [$net getITerms] { expr {[$load isOutputSignal] ? [continue] : $load} }]
    set drivers [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
    if {[llength $loads] != 1 || [llength $drivers] != 1} { return {} }
    set inst [[lindex $drivers 0] getInst]
    if {![is_buffer $inst]} { return {} }
    set chain [linsert $chain 0 $inst]
    set net [[input_pin $inst] getNet]
    if {[llength [$net getBTerms]] > 0} { return $chain }
  }
  return {}
}

# Repeaters along the path from the driver, the first close to it and the
# rest evenly spaced. A path whose end lies under the partition column turns
# at the spine's west edge, because no cell stands over a partition.
proc plan_repeaters {from to load_pins} {
  global repeater_cell repeater_step repeater_lead repeater_min spine_west
  set points [list $from]
  if {[lindex $from 0] < $spine_west - 1.0} {
    lappend points [list $spine_west [lindex $from 1]]
  }
  if {[lindex $to 0] < $spine_west - 1.0} {
    lappend points [list $spine_west [lindex $to 1]]
  }
  lappend points $to
  set legs {}
  set length 0.0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    set leg [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    lappend legs [list $start $end $length $leg]
    set length [expr {$length + $leg}]
  }
  if {$length < $repeater_min} {
    return 0
  }

  set count [expr {max(1, int(ceil(($length - $repeater_lead) / $repeater_step)))}]
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$repeater_lead + $index * ($length - $repeater_lead) / $count}]
    foreach leg $legs {
      lassign $leg start end offset size
      if {$along <= $offset + $size || $leg eq [lindex $legs end]} {
        set fraction [expr {$size > 0 ? ($along - $offset) / $size : 0.0}]
        lappend positions [list [expr {[lindex $start 0] + $fraction * ([lindex $end 0] - [lindex $start 0])}] \
          [expr {[lindex $start 1] + $fraction * ([lindex $end 1] - [lindex $start 1])}]]
        break
      }
    }
  }

  # from the loads back, each new repeater driving the one before
  set loads $load_pins
  set repeaters {}
  foreach position [lreverse $positions] {
    set repeater [insert_buffer -buffer_cell $repeater_cell -load_pins $loads -location $position -buffer_name repeater]
    lappend repeaters $repeater
    set loads [list "[get_full_name $repeater]/A"]
  }
  foreach repeater $repeaters {
    set_dont_touch $repeater
    foreach pin [get_pins -of_objects $repeater] {
      set_dont_touch [get_nets -of_objects $pin]
    }
  }
  return $count
}

set planned 0
set inserted 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(hdr_|scan_in|scan_out)} $pin]} continue
    if {[$iterm isOutputSignal]} {
      set chain [output_chain $iterm]
      if {[llength $chain] == 0} continue
      set port_buffer [lindex $chain end]
      set from [pin_xy $iterm]
      set to [pin_xy [input_pin $port_buffer]]
      set old [lrange $chain 0 end-1]
      set load_pin "[$port_buffer getName]/A"
    } else {
      set chain [input_chain $iterm]
      if {[llength $chain] == 0} continue
      set port_buffer [lindex $chain 0]
      set from [pin_xy [input_pin $port_buffer]]
      set to [pin_xy $iterm]
      set old [lrange $chain 1 end]
      set load_pin "[$inst getName]/$pin"
    }
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    if {$length < $repeater_min} continue
    if {[llength $old] > 0} {
      remove_buffers [lmap buffer $old { $buffer getName }]
    }
    set count [plan_repeaters $from $to [list $load_pin]]
    if {$count > 0} {
      incr inserted $count
      incr planned
    }
  }
}
# Header nets between each partition and its slice at the notch: the
# outputs run to the slice's skid and output registers, and the ready comes
# from a slice register that also steers the skid entry, so the repeaters
# split the partition's pin off that net.
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match hdr_* $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    if {[$iterm isOutputSignal]} {
      set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
      if {[llength $loads] == 0} continue
      set sum_x 0.0
      set sum_y 0.0
      foreach load $loads {
        lassign [pin_xy $load] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set from [pin_xy $iterm]
      set to [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
      set load_pins [lmap load $loads { string cat [[$load getInst] getName] / [[$load getMTerm] getName] }]
    } else {
      set drivers [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
      if {[llength $drivers] != 1} continue
      set from [pin_xy [lindex $drivers 0]]
      set to [pin_xy $iterm]
      set load_pins [list "[$inst getName]/$pin"]
    }
    set count [plan_repeaters $from $to $load_pins]
    if {$count > 0} {
      incr inserted $count
      incr planned
    }
  }
}

puts "repeaters: $inserted on $planned partition nets"
if {$planned == 0} {
  error "no partition net found for repeaters"
}

# the port buffers are kept from here on, once the repeaters stand before them
keep_port_buffers

# The scan enable's buffer tree
# Held at 0 by case analysis, the scan enable has no slew to repair, and its
# tree was left with 38 pins over the 320 ps limit (run R10). It is freed
# for the electrical repair alone, which then buffers its 19,000 loads.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

save_stage 7_repair
