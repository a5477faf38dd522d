source flow/common.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

source flow/eco_reroute.tcl
set before [cell_places $block]
set wired [net_pins $block]
set report [open $level_dir/eco_splice.rpt w]

proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# spare cells and their tie nets are held against repair, so the hold is lifted for the move and set again
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held_net [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held_net
  }
  $iterm connect $net
  $inst setDoNotTouch $held_inst
  puts $::report [format "  %-40s -> %s" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName]]
}

proc place_um {inst} {
  set box [$inst getBBox]
  set units [$::block getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# registers and clock gates that a pin reaches through logic
proc reaches {iterm} {
  set found {}
  set queue [list $iterm]
  set seen {}
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master] || [string match sg13g2_*lgcp* $master]} {
      lappend found "[$inst getName]/[[$pin getMTerm] getName]"
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend queue $load
          }
        }
      }
    }
  }
  lsort -unique $found
}

proc only_bunch {targets} {
  expr {[llength $targets] > 0 && [llength [lsearch -all -inline -not -regexp $targets {^bunch\\\[\d+\\\]_reg/D$}]] == 0}
}

# terms of the released netlist
set bc0 [pin_net [cell bc0_reg] Q]
set decoded [pin_net [cell decoded_reg] Q]
set offset_write [pin_net [cell offset_write_reg] Q]
set mismatch_next [pin_net [cell mismatch_reg] D]

# not (decoded and bc0), the term that sets aligned and bc0_seen
set bc0_event_n ""
foreach iterm [$bc0 getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_nand2_1" && [pin_net $inst A] eq $bc0 && [pin_net $inst B] eq $decoded} {
    set bc0_event_n [pin_net $inst Y]
  }
}
if {$bc0_event_n eq ""} {
  error "no nand2 of bc0 and decoded"
}

# The bunch registers take the filtered load select in place of bc0. A load of bc0 that reaches only their D
# pins moves to the select; the inverter that also feeds the orbit clock gate keeps bc0's other loads on a
# spare inverter of bc0.
set select_pins {}
set inverted_pins {}
foreach iterm [$bc0 getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set targets [reaches $iterm]
  if {[only_bunch $targets]} {
    lappend select_pins $iterm
    continue
  }
  if {[llength [lsearch -all -inline -regexp $targets {^bunch}]] == 0} {
    continue
  }
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    error "[$inst getName] feeds the bunch registers and other logic, and is no inverter"
  }
  lappend select_pins $iterm
  foreach load [[pin_net $inst Y] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set load_targets [reaches $load]
    if {[llength [lsearch -all -inline -regexp $load_targets {^bunch}]] == 0} {
      lappend inverted_pins $load
    } elseif {![only_bunch $load_targets]} {
      error "[[$load getInst] getName] feeds the bunch registers and other logic"
    }
  }
}
puts $report "bc0 loads that take the load select: [llength $select_pins]; inverted bc0 loads: [llength $inverted_pins]"

# spare cells of the groups on the ungated core_clk tree, nearest to the bunch logic first
set centre_x 0.0
set centre_y 0.0
foreach iterm [concat $select_pins $inverted_pins] {
  lassign [place_um [$iterm getInst]] x y
  set centre_x [expr {$centre_x + $x}]
  set centre_y [expr {$centre_y + $y}]
}
set count [llength [concat $select_pins $inverted_pins]]
set centre_x [expr {$centre_x / $count}]
set centre_y [expr {$centre_y / $count}]
puts $report [format "bunch logic centre (%.1f, %.1f) um" $centre_x $centre_y]

set core_groups {}
set table [open flow/spares.tsv]
foreach line [split [read $table] \n] {
  lassign [split $line \t] group_level group pattern part band clock
  if {$group_level eq $level && $clock eq "core"} {
    lappend core_groups $group
  }
}
close $table

# a spare is free while its inputs are on the group's tie nets and its output drives nothing
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && $pin ne "Q" && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && $pin ni {CLK SCD SCE}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![regexp {^spare_.*_(lo|hi)\d+$} [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

set used {}
proc take {kind purpose} {
  set best ""
  set best_distance inf
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_(.+)_([a-z]+)\d+$} [$inst getName] -> group inst_kind] || $inst_kind ne $kind ||
        $group ni $::core_groups || [$inst getName] in $::used || ![spare_free $inst]} {
      continue
    }
    lassign [place_um $inst] x y
    set distance [expr {hypot($x - $::centre_x, $y - $::centre_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $kind left for $purpose"
  }
  lappend ::used [$best getName]
  regexp {^spare_(.+)_[a-z]+\d+$} [$best getName] -> group
  puts $::report [format "spare %-22s %-16s group %-10s %6.1f um from the bunch logic  %s" [$best getName] \
    [[$best getMaster] getName] $group $best_distance $purpose]
  return $best
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name already exists"
  }
  odb::dbNet_create $::block $name
}

# loads of a net against the kit's fanout limit of eight
proc sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  return $sinks
}

# the net of a reset buffer tree with room for one more load nearest to a cell
proc tap {root near} {
  lassign [place_um $near] x y
  set best ""
  set best_distance inf
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set room [expr {[sinks $net] < 8}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [place_um $inst] px py
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$room && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [pin_net $inst X]
      }
    }
  }
  if {$best eq ""} {
    error "no net of [$root getName]'s tree has room for another load"
  }
  return $best
}

proc tree_root {net} {
  while {1} {
    set inst [[driver $net] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [pin_net $inst A]
  }
}

set flop [take flop "realign_pending"]
set bc0_inverter [take inv "not bc0"]
set hold_clear [take nor "not (offset_write or realign_pending)"]
set select_gate [take aoi "filtered load select"]
set flag_mux [take mux "flag next state, inverted"]
set flag_inverter [take inv "flag next state"]
set flag_gate [take nor "flag next state, cleared by offset_write"]
set write_inverter [take nand "not offset_write"]
set count_gate [take nand "not counted mismatch"]
set count_inverter [take oai "counted mismatch"]

# realign_pending: the spare flop keeps its clock, scan enable and chain, and takes the core reset
set pending [pin_net $flop Q]
set reset [tap [tree_root [pin_net [cell aligned_reg] RESET_B]] $flop]
puts $report "connections"
move_pin [$flop findITerm RESET_B] $reset

# load select = bc0 and not (mismatch and not offset_write and not realign_pending)
set bc0_n [new_net eco_bc0_n]
set clear_n [new_net eco_bc0_hold_n]
set select [new_net eco_bunch_load]
move_pin [$bc0_inverter findITerm A] $bc0
move_pin [$bc0_inverter findITerm Y] $bc0_n
move_pin [$hold_clear findITerm A] $offset_write
move_pin [$hold_clear findITerm B] $pending
move_pin [$hold_clear findITerm Y] $clear_n
move_pin [$select_gate findITerm A1] $mismatch_next
move_pin [$select_gate findITerm A2] $clear_n
move_pin [$select_gate findITerm B1] $bc0_n
move_pin [$select_gate findITerm Y] $select
foreach iterm $select_pins {
  move_pin $iterm $select
}
foreach iterm $inverted_pins {
  move_pin $iterm $bc0_n
}

# next realign_pending = not offset_write and (realign_pending ? no bc0 : mismatch)
set flag_select_n [new_net eco_pending_select]
set flag_select [new_net eco_pending_select_n]
set flag_next [new_net eco_pending_next]
move_pin [$flag_mux findITerm A0] $mismatch_next
move_pin [$flag_mux findITerm A1] $bc0_event_n
move_pin [$flag_mux findITerm S] $pending
move_pin [$flag_mux findITerm X] $flag_select_n
move_pin [$flag_inverter findITerm A] $flag_select_n
move_pin [$flag_inverter findITerm Y] $flag_select
move_pin [$flag_gate findITerm A] $flag_select
move_pin [$flag_gate findITerm B] $offset_write
move_pin [$flag_gate findITerm Y] $flag_next
move_pin [$flop findITerm D] $flag_next

# a BC0 in the cycle of offset_write is no mismatch: mismatch_reg takes mismatch and not offset_write, from a
# NAND gate and an OAI gate that serve as inverters
set write_n [new_net eco_offset_write_n]
set count_n [new_net eco_mismatch_n]
set count [new_net eco_mismatch]
move_pin [$write_inverter findITerm A] $offset_write
move_pin [$write_inverter findITerm B] $offset_write
move_pin [$write_inverter findITerm Y] $write_n
move_pin [$count_gate findITerm A] $mismatch_next
move_pin [$count_gate findITerm B] $write_n
move_pin [$count_gate findITerm Y] $count_n
foreach pin {A1 A2 B1} {
  move_pin [$count_inverter findITerm $pin] $count_n
}
move_pin [$count_inverter findITerm Y] $count
move_pin [[cell mismatch_reg] findITerm D] $count

# revision 4: each bit's load moves to the tie cell of its new value
set revision 4
for {set bit 0} {$bit < 4} {incr bit} {
  set high [$block findNet "u_regs.u_revision.g_bit\\\[$bit\\\].high"]
  set low [$block findNet "u_regs.u_revision.g_bit\\\[$bit\\\].low"]
  if {$high eq "NULL" || $low eq "NULL"} {
    error "revision bit $bit has no tie nets"
  }
  set value [expr {($revision >> $bit) & 1}]
  set from [expr {$value ? $low : $high}]
  set to [expr {$value ? $high : $low}]
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      move_pin $iterm $to
    }
  }
  if {[sinks $to] != 1} {
    error "revision bit $bit drives [sinks $to] loads"
  }
}

# each spare's distance to the farthest cell that it now joins
puts $report "\nspare cells and the logic they join"
foreach name $used {
  set spare [cell $name]
  lassign [place_um $spare] x y
  set farthest 0.0
  set far_cell ""
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SCE SCD}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $spare} {
        lassign [place_um [$other getInst]] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance > $farthest} {
          set farthest $distance
          set far_cell [[$other getInst] getName]
        }
      }
    }
  }
  puts $report [format "  %-18s %-16s %6.1f um to %s" $name [[$spare getMaster] getName] $farthest $far_cell]
}

# the changed nets lose their wires; flow/eco_route.py routes them again with every other wire held
set after [cell_places $block]
if {$after ne $before} {
  error "the edit moved, added or removed a cell"
}
set rerouted [lsort [lmap net [changed_nets $block $before $wired] {$net getName}]]
unroute [lmap name $rerouted {$block findNet $name}]
puts $report "\nnets routed again [llength $rerouted]"
foreach name $rerouted {
  puts $report "  $name"
}
close $report
set list [open $level_dir/eco_nets.txt w]
puts $list [join $rerouted \n]
close $list

write_db $level_dir/eco_edit.odb
