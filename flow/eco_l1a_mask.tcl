source flow/common.tcl
read_libraries slow
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/wire_rc.tcl
set ::env(SIGNOFF_MODE) func
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set db [ord::get_db]

# start cells and connections
source flow/eco_reroute.tcl
set before [cell_places $block]
set wired [net_pins $block]
set start_cells [open $level_dir/start_cells.txt w]
puts $start_cells [join [lsort [dict keys $before]] \n]
close $start_cells

global_route -start_incremental

# The change is made at the inputs of the registers that it alters, from terms that the start netlist already
# decodes, so the read multiplexer, the range compare and the access decode stay as they are. The netlist
# names below are those of release 1.1 and every one is looked up before use.
proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the start database"
  }
  return $inst
}

proc net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the start database"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

set added {}
proc add {master name near {dx 0} {dy 0}} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "no cell $master in the library"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "$name already exists"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  lassign [$near getLocation] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name already exists"
  }
  odb::dbNet_create $::block $name
}

proc join_pins {net args} {
  foreach {inst pin} $args {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# loads of a net against the kit's fanout limit of eight; antenna diodes are not loads
proc sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  return $sinks
}

# the net of a signal's buffer tree with room for one more load and a pin nearest to a point, so a new load
# takes a short branch
proc tap {root near} {
  lassign [$near getLocation] x y
  set best ""
  set best_distance inf
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set room [expr {[sinks $net] < 8}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$room && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [pin_net $inst X]
      }
    }
  }
  if {$best eq ""} {
    error "no net of [$root getName]'s tree has room for another load"
  }
  return $best
}

# the net at the top of a buffer tree
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [pin_net $driver A]
  }
}

# a buffer at the nearest pin of a signal's tree, driving a new net towards a distant load
proc tap_buffer {root near name} {
  set net [tap $root $near]
  set best ""
  set best_distance inf
  lassign [$near getLocation] x y
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best [$iterm getInst]
      set best_distance $distance
    }
  }
  set buffer [add sg13g2_buf_1 $name $best]
  join_pins $net $buffer A
  set out [new_net ${name}_x]
  join_pins $out $buffer X
  return $out
}

# decode of address 0x0015 in the execute step: the start netlist's terms for address bits 14 to 5 (but 10),
# bits 4 to 2 at 101, and the step
set executing_n [net _0649_]
set upper_a [net _0656_]
set upper_b [net _0659_]
set upper_c [net _0660_]
set index_4_2 [net _2379_]
set address_0 [net {u_regs.access_address\[0\]}]
set address_1 [net {u_regs.access_address\[1\]}]
set address_10 [net {u_regs.access_address\[10\]}]
set index_0 [net _2898_]
set idle [net _0266_]
set step_2 [net {u_regs.step\[2\]}]
set step_4 [net {u_regs.step\[4\]}]
set write [net cfg_we]
set anchor [cell {u_regs.step\[3\]_reg}]
foreach {net function} [list $executing_n "not step 3" $upper_a "bits 5 and 6 low" $upper_b "bits 7, 8, 11, 12 low" \
    $upper_c "bits 9, 13, 14 low" $index_4_2 "bits 4 to 2 at 101" $index_0 "bits 4 to 0 not all low"] {
  puts "eco: decode term [$net getName] ($function)"
}

set upper_n [add sg13g2_nand3_1 eco_l1a_decode_upper $anchor]
join_pins [new_net eco_l1a_upper_n] $upper_n Y
join_pins [tap $upper_a $anchor] $upper_n A
join_pins [tap $upper_b $anchor] $upper_n B
join_pins [tap $upper_c $anchor] $upper_n C

set index_n [add sg13g2_nand3b_1 eco_l1a_decode_index $anchor]
join_pins [new_net eco_l1a_index_n] $index_n Y
join_pins [tap $address_1 $anchor] $index_n A_N
join_pins [tap $address_0 $anchor] $index_n B
join_pins [tap $index_4_2 $anchor] $index_n C

# hit: executing, address 0x0015
set hit [add sg13g2_nor4_1 eco_l1a_decode_hit $anchor]
join_pins [new_net eco_l1a_hit] $hit Y
join_pins [tap $executing_n $anchor] $hit A
join_pins [pin_net $index_n Y] $hit B
join_pins [pin_net $upper_n Y] $hit C
join_pins [tap $address_10 $anchor] $hit D

# The register is a core register, so a busy core blocks it with status 2. core_busy_reg holds core_busy
# inverted, since it is set by reset and the scan flop only clears.
set open [add sg13g2_and2_1 eco_l1a_decode_open $anchor]
join_pins [new_net eco_l1a_open] $open X
join_pins [tap $idle $anchor] $open A
join_pins [pin_net $hit Y] $open B

# The step register is one-hot. In the synthesized access sequence the write strobes take step 3 alone, and the
# response registers let steps 2 and 4 win over it, so their terms decode the step as it does, and the corrected
# registers equal the synthesized patched RTL in every state, reachable or not, as the equivalence check compares
# them.
set step_n [add sg13g2_or3_1 eco_l1a_decode_step $anchor]
join_pins [new_net eco_l1a_step_n] $step_n X
join_pins [tap $executing_n $anchor] $step_n A
join_pins [tap $step_2 $anchor] $step_n B
join_pins [tap $step_4 $anchor] $step_n C

set response_hit [add sg13g2_nor4_1 eco_l1a_decode_response $anchor]
join_pins [new_net eco_l1a_response_hit] $response_hit Y
join_pins [pin_net $step_n X] $response_hit A
join_pins [pin_net $index_n Y] $response_hit B
join_pins [pin_net $upper_n Y] $response_hit C
join_pins [tap $address_10 $anchor] $response_hit D

set response_open [add sg13g2_and2_1 eco_l1a_decode_response_open $anchor]
join_pins [new_net eco_l1a_response_open] $response_open X
join_pins [tap $idle $anchor] $response_open A
join_pins [pin_net $response_hit Y] $response_open B

set strobe [add sg13g2_and2_1 eco_l1a_decode_write $anchor]
join_pins [new_net l1a_mask_write] $strobe X
join_pins [pin_net $open X] $strobe A
join_pins [tap $write $anchor] $strobe B

set read [add sg13g2_nor2b_1 eco_l1a_decode_read $anchor]
join_pins [new_net eco_l1a_read] $read Y
join_pins [tap $write $anchor] $read A
join_pins [pin_net $response_open X] $read B_N

# ID at address 0: executing, a read, bits 14 to 0 low
set identity [add sg13g2_nor4_1 eco_l1a_decode_id $anchor]
join_pins [new_net eco_l1a_id_address] $identity Y
join_pins [pin_net $step_n X] $identity A
join_pins [tap $index_0 $anchor] $identity B
join_pins [pin_net $upper_n Y] $identity C
join_pins [tap $address_10 $anchor] $identity D

set identity_read [add sg13g2_nor2b_1 eco_l1a_decode_id_read $anchor]
join_pins [new_net eco_l1a_id_read] $identity_read Y
join_pins [tap $write $anchor] $identity_read A
join_pins [pin_net $identity Y] $identity_read B_N

# response status: 0x0015 answers 0 (done) or 2 (in reset) where the start netlist answers 3 (unmapped)
set status_0 [cell {response_status\[0\]_reg}]
set gate [add sg13g2_nor2b_1 eco_l1a_status_0 $status_0]
set old [pin_net $status_0 D]
join_pins [new_net eco_l1a_status_0_d] $gate Y $status_0 D
join_pins [pin_net $response_hit Y] $gate A
join_pins $old $gate B_N

set status_1 [cell {response_status\[1\]_reg}]
set gate [add sg13g2_nor2b_1 eco_l1a_status_1 $status_1]
set old [pin_net $status_1 D]
join_pins [new_net eco_l1a_status_1_d] $gate Y $status_1 D
join_pins [pin_net $response_open X] $gate A
join_pins $old $gate B_N

# The mask register takes core_clk without a clock gate, as the crossing start register does, from the nearest
# leaf of the ungated tree that has room under the fanout limit.
proc ungated {net} {
  if {[dict exists $::ungated_nets [$net getName]]} {
    return [dict get $::ungated_nets [$net getName]]
  }
  set result 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    set result [expr {[$net getName] eq "core_clk"}]
    foreach bterm [$net getBTerms] {
      set result [expr {$result || [$bterm getName] eq "core_clk"}]
    }
  } else {
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} {
      set result [ungated [pin_net $driver A]]
    } elseif {[string match sg13g2_IOPad* $master]} {
      set result [expr {[string match *core_clk* [$driver getName]]}]
    }
  }
  dict set ::ungated_nets [$net getName] $result
  return $result
}
set ungated_nets {}

set clock_leaves {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*dfrbp* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && ![dict exists $clock_leaves [$net getName]] && [ungated $net]} {
      dict set clock_leaves [$net getName] $net
    }
  }
}
puts "eco: [dict size $clock_leaves] leaves of the ungated core_clk tree"

# leaves for all mask registers at once, nearest pairs first, so that one full leaf does not push a later
# register far away
proc clock_leaves {registers} {
  set pairs {}
  foreach register $registers {
    lassign [$register getLocation] x y
    dict for {name net} $::clock_leaves {
      set nearest inf
      set sink ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [[$iterm getInst] getLocation] px py
          set distance [expr {abs($px - $x) + abs($py - $y)}]
          if {$distance < $nearest} {
            set nearest $distance
            set sink [$iterm getInst]
          }
        }
      }
      lappend pairs [list $nearest $register $net $sink]
    }
  }
  set taken {}
  set room {}
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance register net sink
    if {[dict exists $taken $register]} {
      continue
    }
    if {![dict exists $room [$net getName]]} {
      dict set room [$net getName] [expr {8 - [sinks $net]}]
    }
    if {[dict get $room [$net getName]] <= 0} {
      continue
    }
    dict incr room [$net getName] -1
    dict set taken $register $net
    [$register findITerm CLK] connect $net

    # a register far from its leaf goes beside the leaf's nearest sink, since a long clock branch would make it
    # the latest sink of the tree; its data wires are not critical
    if {$distance > 60000} {
      lassign [$sink getLocation] x y
      $register setLocation $x [expr {$y + 3780}]
      puts "eco: [$register getName] placed beside [$sink getName]"
    }
    puts [format "eco: %s clocked from %s, %.1f um from its nearest sink" [$register getName] [$net getName] \
      [expr {$distance / 1000.0}]]
  }
  foreach register $registers {
    if {![dict exists $taken $register]} {
      error "no ungated core_clk leaf with room for [$register getName]"
    }
  }
}

# each link stage: the mask register, its write select, and the gate on the L1A of the distribution register
set masks {}
for {set n 0} {$n < 16} {incr n} {
  set start [cell "g_link\\\[$n\\\].u_stage.xing_start_reg"]
  set distribution [cell "g_link\\\[$n\\\].bc_l1a_reg"]
  set mask [add sg13g2_sdfrbpq_1 "g_link\\\[$n\\\].u_stage.l1a_mask_reg" $distribution -12000 0]
  set mask_net [new_net "g_link\\\[$n\\\].u_stage.l1a_mask"]
  join_pins $mask_net $mask Q
  lappend masks $mask
  join_pins [tap [tree_root [pin_net $start RESET_B]] $mask] $mask RESET_B
  join_pins [tap [tree_root [pin_net $start SCE]] $mask] $mask SCE

  # the mask register follows the crossing start register on link n's chain, behind any hold cells of that hop
  set next {}
  set nets [list [pin_net $start Q]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set name [[$iterm getMTerm] getName]
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {$name eq "SCD" || ($name eq "D" && [string match scan_lockup_* [$load getName]])} {
        lappend next $iterm
      } elseif {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
        lappend nets [pin_net $load X]
      }
    }
  }
  if {[llength $next] != 1} {
    error "[$start getName] feeds [llength $next] chain elements"
  }
  set next [lindex $next 0]
  set shift [$next getNet]
  $next disconnect
  $next connect $mask_net
  join_pins $shift $mask SCD
  puts "eco: [$mask getName] shifts from [$shift getName] into [[$next getInst] getName]"

  set select [add sg13g2_mux2_1 "eco_l1a_mask_select_$n" $distribution -12000 3780]
  join_pins [new_net "eco_l1a_mask_next_$n"] $select X $mask D
  join_pins $mask_net $select A0
  join_pins [tap_buffer [net "sched_wdata\\\[$n\\\]"] $distribution "eco_l1a_data_$n"] $select A1
  join_pins [pin_net $strobe X] $select S

  set gate [add sg13g2_nor2b_1 "eco_l1a_gate_$n" $distribution 0 3780]
  set l1a [pin_net $distribution D]
  join_pins [new_net "eco_l1a_gated_$n"] $gate Y $distribution D
  join_pins $mask_net $gate A
  join_pins $l1a $gate B_N
}

clock_leaves $masks

# response data: the mask for a read of 0x0015, and the ID's two low bits, which change from 01 to 10
for {set k 0} {$k < 16} {incr k} {
  set register [cell "response_data\\\[$k\\\]_reg"]
  set old [pin_net $register D]
  set term $old
  if {$k == 0} {
    set clear [add sg13g2_nor2b_1 eco_l1a_id_bit_0 $register 0 3780]
    set term [new_net eco_l1a_id_bit_0_x]
    join_pins $term $clear Y
    join_pins [pin_net $identity_read Y] $clear A
    join_pins $old $clear B_N
  } elseif {$k == 1} {
    set raise [add sg13g2_or2_1 eco_l1a_id_bit_1 $register 0 3780]
    set term [new_net eco_l1a_id_bit_1_x]
    join_pins $term $raise X
    join_pins [pin_net $identity_read Y] $raise A
    join_pins $old $raise B
  }
  set leg [add sg13g2_a21o_1 "eco_l1a_read_$k" $register 0 -3780]
  join_pins [new_net "eco_l1a_read_${k}_x"] $leg X $register D
  join_pins [pin_net $read Y] $leg A1
  join_pins [net "g_link\\\[$k\\\].u_stage.l1a_mask"] $leg A2
  join_pins $term $leg B1
}
puts "eco: [llength $added] cells spliced"

# buffers on the new nets only: every start cell and net is held untouched
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [dict exists $wired [$net getName]]} {
    $net setDoNotTouch 1
  }
}
repair_design -max_wire_length 600
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    error "start cell $name was resized"
  }
}

# new cells in free sites beside their loads; no start cell moves
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {500 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    error "start cell $name moved"
  }
}

# cells added
set area 0.0
set count 0
set masters {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    dict incr masters [$master getName]
    incr count
  }
}
set report [open $level_dir/eco_splice.rpt w]
puts $report [format "cells added %d, %.1f um2" $count $area]
dict for {master number} $masters {
  puts $report [format "  %-22s %3d" $master $number]
}

# nets whose pins changed or moved are routed again
set rerouted [changed_nets $block $before $wired]
unroute $rerouted
puts $report "nets routed again [llength $rerouted]"
close $report
puts "eco: [llength $rerouted] nets routed again"
global_route -end_incremental -allow_congestion
global_connect

detailed_route -output_drc $level_dir/eco_splice_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $level_dir/eco_splice_antenna.rpt
write_stage eco_splice
