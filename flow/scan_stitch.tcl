set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set tap_master [[ord::get_db] findMaster sg13g2_buf_1]

proc plain {name} {
  string map {\\ ""} $name
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock of a register in test mode: the clock multiplexers select core_clk, so a register's tree is named
# after the last multiplexer on its path (or core), and its edge by the inverters on the way
proc test_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  set tree core
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    switch -glob $master {
      sg13g2_inv_* { set inverted [expr {!$inverted}]; set input A }
      sg13g2_buf_* { set input A }
      sg13g2_*lgcp_* { set input CLK }
      sg13g2_mux2_* {
        if {$tree eq "core"} {
          set tree [plain [$cell getName]]
        }
        set input A1
      }
      sg13g2_IOPad* { break }
      default { error "clock of [plain [$inst getName]] passes $master [plain [$cell getName]]" }
    }
    set net [[$cell findITerm $input] getNet]
  }
  return [list $tree [expr {$inverted ? "fall" : "rise"}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# nearest neighbour walk from a point, which keeps the scan wires of a group short
proc walk {insts x y} {
  set order {}
  while {[llength $insts]} {
    set best 0
    set best_distance inf
    set index 0
    foreach inst $insts {
      lassign [centre $inst] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    set insts [lreplace $insts $best $best]
    lappend order $inst
    lassign [centre $inst] x y
  }
  return $order
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $::block "scan_q_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# The output stage's registers drive their pads through matched cells, and a long scan wire on one of them
# would shift that link's edges against its forwarded clock, so their scan connection leaves through a buffer
# beside the register.
proc scan_tap {inst} {
  set net [q_net $inst]
  if {![string match u_out* [$inst getName]]} {
    return $net
  }
  set buffer [odb::dbInst_create $::block $::tap_master "scan_tap_[$inst getId]"]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $::block "scan_tap_[$inst getId]_x"]
  [$buffer findITerm X] connect $out
  return $out
}

# lockup latch behind a register: transparent while the register's clock is low, so it holds the register's
# old value through the high phase and the next tree may capture late by up to half a period
proc lockup {from name data} {
  set latch [odb::dbInst_create $::block $::latch_master $name]
  set tie [odb::dbInst_create $::block $::tie_master ${name}_tie]
  lassign [$from getLocation] x y
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  set high [odb::dbNet_create $::block ${name}_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
  set out [odb::dbNet_create $::block ${name}_q]
  [$latch findITerm Q] connect $out
  return $latch
}

# A synchronizer's first stage never ends a group, because a lockup latch or a register on another clock
# follows it, and the crossing check then sees the stage feed more than its second stage. The nearest other
# register of the group takes the last place.
proc synchronizer_inside {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {![string match *_sync.first_stage* [plain [$inst getName]]]} {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  return $order
}

# A synchronizer's two stages go into one segment, or a first stage can be the only register of its clock tree
# in a segment and end up in front of a lockup latch. A first stage that the bands part from its second stage
# trades places with the nearest plain band register of the second stage's segment.
proc pair_synchronizers {segment} {
  set home {}
  set insts {}
  dict for {n members} $segment {
    foreach inst $members {
      dict set home [plain [$inst getName]] $n
      dict set insts [plain [$inst getName]] $inst
    }
  }
  foreach name [dict keys $home] {
    if {![string match *_sync.first_stage* $name]} {
      continue
    }
    set second [string map {first_stage second_stage} $name]
    if {![dict exists $home $second] || [dict get $home $second] == [dict get $home $name]} {
      continue
    }
    set here [dict get $home $name]
    set there [dict get $home $second]
    set first [dict get $insts $name]
    set y [lindex [centre $first] 1]
    set trade ""
    set best inf
    foreach inst [dict get $segment $there] {
      set other [plain [$inst getName]]
      if {[string match *_sync.* $other] || [regexp {^(g_link\[|u_out)} $other]} {
        continue
      }
      set distance [expr {abs([lindex [centre $inst] 1] - $y)}]
      if {$distance < $best} {
        set trade $inst
        set best $distance
      }
    }
    if {$trade eq ""} {
      error "no register of segment $there can trade places with $name"
    }
    set members [dict get $segment $here]
    set index [lsearch -exact $members $first]
    dict set segment $here [lreplace $members $index $index $trade]
    set members [dict get $segment $there]
    set index [lsearch -exact $members $trade]
    dict set segment $there [lreplace $members $index $index $first]
    dict set home $name $there
    dict set home [plain [$trade getName]] $here
  }
  return $segment
}

# chains of one level: falling-edge registers first, then rising ones, one group per clock tree; a register
# and the next on the same edge of another tree get a lockup latch between them. The output stage's falling
# registers lead, so that a segment behind a framer, whose chain ends on a rising register, starts half a
# period after it on any tree.
proc stitch {chain registers start_net x y end_iterms} {
  set groups [dict create]
  foreach inst $registers {
    lassign [test_clock $inst] tree edge
    dict lappend groups "$edge $tree" $inst
  }
  set keys {}
  foreach key [dict keys $groups] {
    set total 0
    foreach inst [dict get $groups $key] {
      incr total [lindex [centre $inst] 0]
    }
    set rank [expr {[lindex $key 0] eq "rise" ? 2 : [string match u_link_clock_mux* [lindex $key 1]] ? 0 : 1}]
    lappend keys [list $rank [expr {$total / [llength [dict get $groups $key]]}] $key]
  }

  set elements {}
  set previous ""
  set previous_key ""
  set net $start_net
  set latches 0
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $keys]] {
    set key [lindex $entry 2]
    set order [synchronizer_inside [walk [dict get $groups $key] $x $y]]
    if {$previous ne "" && $key ne $previous_key} {
      if {[lindex $key 0] eq [lindex $previous_key 0]} {
        set latch [lockup $previous "scan_lockup_${chain}_$latches" $net]
        incr latches
        lappend elements [list $latch latch $previous_key]
        set net [[$latch findITerm Q] getNet]
      }
    }
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      lappend elements [list $inst flop $key]
      set net [scan_tap $inst]
      set previous $inst
    }
    set previous_key $key
    lassign [centre $previous] x y
  }

  # no chain may end on a synchronizer stage: the nearest register of the last group that is not one takes
  # the end place
  set last [expr {[llength $elements] - 1}]
  if {[string match *_sync.* [plain [[lindex $elements $last 0] getName]]]} {
    set swap ""
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      lassign [lindex $elements $index] inst kind key
      if {$kind ne "flop" || $key ne [lindex $elements $last 2]} {
        break
      }
      if {![string match *_sync.* [plain [$inst getName]]]} {
        set swap $index
        break
      }
    }
    if {$swap eq ""} {
      error "chain $chain can only end on synchronizer stage [plain [[lindex $elements $last 0] getName]]"
    }
    set tail [lrange $elements $swap end]
    set elements [concat [lrange $elements 0 [expr {$swap - 1}]] [lrange $tail 1 end] [list [lindex $tail 0]]]
    set net [expr {$swap == 0 ? $start_net : [q_net [lindex $elements [expr {$swap - 1}] 0]]}]
    foreach element [lrange $elements $swap end] {
      [[lindex $element 0] findITerm SCD] connect $net
      set net [q_net [lindex $element 0]]
    }
    set previous [lindex $elements end 0]
  }

  # the chain leaves on the same edge as the next level's first register, so the last tree change before
  # the end gets its latch too
  if {[dict get $end_iterms latch]} {
    set latch [lockup $previous "scan_lockup_${chain}_$latches" $net]
    lappend elements [list $latch latch $previous_key]
    set net [[$latch findITerm Q] getNet]
  }
  foreach iterm [dict get $end_iterms iterms] {
    $iterm disconnect
    $iterm connect $net
  }
  return $elements
}

# shift length in core_clk cycles, counted in half periods from an input set after a rising edge: a rising
# register takes the next rising edge, a falling one the next falling edge, and a latch opens half a period
# after the register in front of it
proc cycles {elements} {
  set time 0
  foreach element $elements {
    lassign $element inst kind key
    set edge [lindex $key 0]
    if {$kind eq "latch"} {
      incr time
    } elseif {$edge eq "rise"} {
      set time [expr {($time / 2 + 1) * 2}]
    } else {
      set time [expr {$time % 2 ? $time + 2 : $time + 1}]
    }
  }
  expr {$time / 2}
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
set chains {}

if {$level eq "link_framer"} {
  set start [$block findBTerm scan_in]
  set start_net [$start getNet]
  if {$start_net eq "NULL" || $start_net eq ""} {
    set start_net [odb::dbNet_create $block scan_in]
    $start connect $start_net
  }

  # scan_out is tied low in the RTL; the chain's end replaces the tie cell
  set net [[$block findBTerm scan_out] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan_out has no tie cell to replace"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_tielo $master]} {
      break
    } else {
      error "scan_out is driven by $master"
    }
  }
  set ends {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend ends $iterm
    }
  }
  odb::dbInst_destroy [$driver getInst]
  set bterms [$net getBTerms]
  set box [$start getBBox]
  set elements [stitch 0 $registers $start_net [$box xMin] [$box yMin] [dict create latch 0 iterms $ends]]
  set qnet [q_net [lindex $elements end 0]]
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $qnet
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  lappend chains [list 0 scan_in scan_out $elements]
} else {
  # segment n: framer n's own link registers and a sixteenth of the rest, taken in bands by height so that
  # each band lies between framer n and its link pad
  set framers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "link_framer"} {
      regexp {g_link\[(\d+)\]} [plain [$inst getName]] -> n
      dict set framers $n $inst
    }
  }
  if {[dict size $framers] != 16} {
    error "found [dict size $framers] framers"
  }
  set own {}
  set rest {}
  foreach inst $registers {
    set name [plain [$inst getName]]
    if {[regexp {^g_link\[(\d+)\]\.} $name -> n]} {
      dict lappend own $n $inst
    } elseif {[regexp {^u_out(\d)\.(rise|fall)_q\[([0-7])\]_reg$} $name -> group - bit]} {
      dict lappend own [expr {8 * $group + $bit}] $inst
    } else {
      lappend rest [list [lindex [centre $inst] 1] $inst]
    }
  }
  set rest [lsort -integer -index 0 $rest]
  set order {}
  dict for {n framer} $framers {
    lappend order [list [lindex [centre $framer] 1] $n]
  }
  set taken 0
  set total [llength $registers]
  set index 0
  foreach entry [lsort -integer -index 0 $order] {
    set n [lindex $entry 1]
    set size [expr {$total / 16 + ($index < $total % 16 ? 1 : 0)}]
    set count [expr {$size - [llength [dict get $own $n]]}]
    set band {}
    foreach item [lrange $rest $taken [expr {$taken + $count - 1}]] {
      lappend band [lindex $item 1]
    }
    dict set segment $n [concat $band [dict get $own $n]]
    incr taken $count
    incr index
  }
  if {$taken != [llength $rest]} {
    error "bands took $taken of [llength $rest] registers"
  }
  set segment [pair_synchronizers $segment]

  # Each framer keeps its scan_in on its TTC pad, as synthesized, and heads its chain. The top segment
  # follows its scan_out and ends on the test multiplexer of the link pad, which the framer drove before.
  for {set n 0} {$n < 16} {incr n} {
    set framer_out [[dict get $framers $n] findITerm scan_out]
    set out_net [$framer_out getNet]
    set ends {}
    foreach iterm [$out_net getITerms] {
      if {$iterm ne $framer_out} {
        lappend ends $iterm
      }
    }
    $framer_out disconnect
    set start_net [odb::dbNet_create $block "scan_head_$n"]
    $framer_out connect $start_net
    set box [$framer_out getBBox]
    set elements [stitch $n [dict get $segment $n] $start_net [$box xMax] [$box yMin] \
      [dict create latch 0 iterms $ends]]
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
    lappend chains [list $n "[plain [[dict get $framers $n] getName]]/scan_out" "link_data\[$n\]" $elements]
  }
}

# counts: every scan flop in exactly one chain, every SCD on its chain
set placed 0
foreach chain $chains {
  foreach element [lindex $chain 3] {
    if {[lindex $element 1] eq "flop"} {
      incr placed
    }
  }
}
if {$placed != [llength $registers]} {
  error "chains hold $placed of [llength $registers] scan flops"
}
foreach inst $registers {
  set net [[$inst findITerm SCD] getNet]
  if {$net eq [[$inst findITerm Q] getNet]} {
    error "[plain [$inst getName]] still shifts into itself"
  }
}

# report and chain list
set report [open $level_dir/scan_chains.rpt w]
set list [open $level_dir/scan_chains.json w]
puts $report [format "%-6s %-12s %-34s %6s %6s %8s  %-44s %s" chain from to flops cycles latches first last]
puts $list "{\"level\": \"$level\", \"chains\": \["
set separator ""
foreach chain $chains {
  lassign $chain n from to elements
  set flops 0
  set latches {}
  set items {}
  foreach element $elements {
    lassign $element inst kind key
    lassign $key edge tree
    set name [plain [$inst getName]]
    if {$kind eq "flop"} {
      incr flops
    } else {
      lappend latches $name
    }
    lappend items "{\"name\": \"$name\", \"kind\": \"$kind\", \"edge\": \"$edge\", \"tree\": \"$tree\"}"
  }
  set length [cycles $elements]
  set first [plain [[lindex $elements 0 0] getName]]
  set last [plain [[lindex $elements end 0] getName]]
  puts $report [format "%-6s %-12s %-34s %6d %6d %8d  %-44s %s" $n $from $to $flops $length [llength $latches] \
    $first $last]
  puts $list "$separator{\"chain\": $n, \"from\": \"$from\", \"to\": \"$to\", \"flops\": $flops, \"cycles\": $length,"
  puts $list " \"elements\": \[[join $items ",\n  "]\]}"
  set separator ","
}
puts $list "\]}"
close $list
puts $report ""
foreach chain $chains {
  foreach element [lindex $chain 3] {
    if {[lindex $element 1] eq "latch"} {
      puts $report "lockup latch [plain [[lindex $element 0] getName]] on chain [lindex $chain 0], clock tree [lindex $element 2 1]"
    }
  }
}
close $report
puts "scan chains [llength $chains], scan flops $placed"
