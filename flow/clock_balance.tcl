# top: the tree builder balances each gated branch on its own, so the registers behind clock gates come late
# and the SRAM and framer clock pins early. A delay cell in front of each early leaf buffer brings its sinks
# up to the latency of the gated registers. Framer pins count with the insertion delay of their view.
set block [ord::get_db_block]

proc sink_latency {pin offset} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return ""
  }
  return [expr {$arrival - $::pad_arrival + $offset}]
}

proc framer_insertion {} {
  set path $::env(FRAMER_VIEWS)/link_framer_slow_1p08V_125C.lib
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "$path: no max_clock_tree_path on core_clk"
  }
  return $value
}

# sinks on the core_clk tree, grouped by the leaf buffer that drives them
proc leaf_groups {} {
  set groups {}
  set offset [framer_insertion]
  set pins [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK] [get_pins -hierarchical */core_clk]]
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match sg13g2_slgcp* $ref] || [string match sg13g2_dl* $ref]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [lsearch [get_property $clocks name] core_clk] < 0} {
      continue
    }
    # falling-edge registers see the falling core_clk edge, half a period later, and are left out
    set latency [sink_latency $pin [expr {$ref eq "link_framer" ? $offset : 0.0}]]
    # An SRAM clock pin is balanced CTS_SRAM_LEAD ahead of the target. Brought up to it, bank 4 took its clock
    # 0.2 ns after the bank's input registers at fast, and with the SRAM's 0.31 to 0.38 ns hold time there, 134
    # inputs were still short of their margin after the slow sessions' hold cells. A lead of 0.25 ns put banks 6
    # and 7 more than 0.5 ns ahead of the latest sink on the routed wires, where the post-route skew step
    # delayed them again by more than the lead.
    if {$ref eq $::env(SRAM)} {
      set latency [expr {$latency + $::env(CTS_SRAM_LEAD)}]
    }
    if {$latency eq "" || $latency > $::env(CTS_BALANCE_LIMIT)} {
      continue
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    dict lappend groups [get_property $driver full_name] [list [get_property $pin full_name] $latency]
  }
  return $groups
}

# The tree builder gives the root buffers of two gated trees 16 branches, twice the kit's fanout limit. Each
# half of the branches, taken in order across the die, gets a buffer of its own.
set split 0
foreach buffer [get_cells clkbuf_*] {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set net [get_nets -of_objects $output]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] <= 8} {
    continue
  }
  set placed {}
  foreach load $loads {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
    set box [$inst getBBox]
    lappend placed [list [get_property $load full_name] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set placed [lsort -real -index 2 [lsort -real -index 1 $placed]]
  set half [expr {[llength $placed] / 2}]
  foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
    insert_buffer -buffer_cell [get_property $buffer ref_name] -net [get_property $net name] \
      -load_pins [lmap load $part {lindex $load 0}] -location [list $x $y] \
      -buffer_name clock_split_$split -net_name clock_split_net_$split
    incr split
  }
}
puts "clock split: $split buffers"

# each group of falling-edge registers hangs on one inverter behind a leaf, which the tree builder leaves at
# its synthesized size; a stronger one keeps the clock slew within the limit
foreach inverter [get_cells -filter "ref_name =~ sg13g2_inv_*"] {
  set net [get_nets -quiet -of_objects [get_pins -of_objects $inverter -filter "direction == output"]]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set clocked [get_pins -quiet -of_objects $net -filter "lib_pin_name == CLK"]
  if {[llength $clocked] && [llength $loads] <= 8} {
    puts "clock inverter [get_full_name $inverter]: [llength $loads] sinks, sg13g2_inv_8"
    replace_cell $inverter sg13g2_inv_8
  }
}
# The tree builder starts a gated tree at the centre of its registers, up to 370 um from the gate, and the
# one-size gate cell then adds 0.5 ns. A gate with a distant tree gets a buffer beside its output.
set gate_buffers 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] {
  set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  set net [get_nets -quiet -of_objects $output]
  if {$net eq ""} {
    continue
  }
  set inst [sta::sta_to_db_inst $gate]
  lassign [$inst getLocation] x y
  set far 0
  set loads [get_pins -of_objects $net -filter "direction == input"]
  foreach load $loads {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > [ord::microns_to_dbu 100]} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_property $net name] \
    -load_pins [lmap load $loads {get_property $load full_name}] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_gate_buffer_$gate_buffers -net_name clock_gate_net_$gate_buffers
  incr gate_buffers
}
puts "clock gates: $gate_buffers buffered at their outputs"

# The pad delivers the falling edge about 0.66 ns after the rising one, and the lockup latches, which are
# timed on it, would set the insertion delay from the leaves of the late gated trees. Each such latch is
# clocked from the top of its gated tree instead, the buffer at the gate or the tree's root buffer.
set early_latches 0
foreach latch [get_cells -hierarchical -filter "ref_name =~ sg13g2_dllrq*"] {
  set pin [get_pins -of_objects $latch -filter "lib_pin_name == GATE_N"]
  set net [get_nets -quiet -of_objects $pin]
  set below ""
  set top ""
  while {$net ne ""} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[string match clock_gate_buffer_* [get_full_name $cell]]} {
      set top $net
      break
    }
    if {![string match sg13g2_buf_* $ref]} {
      if {[string match sg13g2_slgcp* $ref]} {
        set top $below
      }
      break
    }
    set below $net
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  if {$top eq "" || $top eq [get_nets -of_objects $pin]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net $top]
  incr early_latches
}
puts "lockup latches: $early_latches clocked at the top of their gated trees"

# The tree builder clusters the clock gates, SRAM and framer pins over up to 1.6 mm under one small leaf
# buffer, which then adds 0.3 to 0.5 ns. These leaves get the strongest buffer, so the gated registers and
# the framers' own registers, the latest sinks, come earlier.
set resized {}
set early_pins [concat [get_pins -hierarchical */A_CLK] [get_pins -hierarchical */core_clk] \
  [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] -filter "lib_pin_name == CLK"]]
foreach pin $early_pins {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0 || [lsearch [get_property $clocks name] core_clk] < 0} {
    continue
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  set ref [get_property $cell ref_name]
  if {[string match sg13g2_buf_* $ref] && $ref ne "sg13g2_buf_16" && [lsearch $resized [get_full_name $cell]] < 0} {
    replace_cell $cell sg13g2_buf_16
    lappend resized [get_full_name $cell]
  }
}
puts "clock leaves at gates and macros: [llength $resized] resized to sg13g2_buf_16"
detailed_placement -max_displacement {2000 200}
estimate_parasitics -placement

# Latencies are taken from the pad pin on nominal delays, as the clock tree check measures them. The
# SDC's derates are put back after balancing.
unset_timing_derate
set pad_arrival [get_property [get_pins u_pad_core_clk/pad] arrival_max_rise]

# the latest rising sink sets the target, and every leaf is brought up to it
set latest_sink 0.0
dict for {driver sinks} [leaf_groups] {
  set latest_sink [tcl::mathfunc::max $latest_sink {*}[lmap sink $sinks {lindex $sink 1}]]
}
set target $latest_sink
if {$target > $::env(CTS_BALANCE_TARGET)} {
  puts "clock balance: latest sink at [format %.3f $target] ns, above the budget of $::env(CTS_BALANCE_TARGET) ns"
}

set inserted 0
for {set pass 0} {$pass < 8} {incr pass} {
  set count 0
  dict for {driver sinks} [leaf_groups] {
    set latest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
    set missing [expr {$target - $latest}]
    if {$missing < 0.1} {
      continue
    }
    # a delay cell adds about CTS_BALANCE_STEP, a small buffer about half of it
    set delay [expr {$missing >= $::env(CTS_BALANCE_STEP) ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1"}]
    # only buffers get a delay; a gate or divider that drives registers directly is left alone
    set cell [get_cells -of_objects [get_pins $driver]]
    set ref [get_property $cell ref_name]
    if {![string match sg13g2_buf_* $ref] && ![string match sg13g2_dlygate* $ref]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set location [list [ord::dbu_to_microns [lindex [$inst getLocation] 0]] \
      [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
    set leaf_net [get_nets -of_objects [get_pins $driver]]
    set names [lmap sink $sinks {lindex $sink 0}]
    set kept 0
    foreach load [get_pins -of_objects $leaf_net -filter "direction == input"] {
      if {[lsearch -exact $names [get_property $load full_name]] < 0} {
        incr kept
      }
    }
    if {$kept == 0} {
      # the delay goes in front of the leaf buffer, which keeps the sinks' slew
      set input [get_pins -of_objects $cell -filter "direction == input"]
      insert_buffer -buffer_cell $delay -net [get_property [get_nets -of_objects $input] name] \
        -load_pins [get_property $input full_name] -location $location \
        -buffer_name clock_balance_$inserted -net_name clock_balance_net_$inserted
    } else {
      # A buffer that also drives further buffers, a clock gate or a lockup latch delays only its rising
      # sinks, through a delay and a buffer for the slew. A delay in front of it would reach the leaves below
      # twice in one pass, and the lockup latches, timed on the falling edge, are balanced apart.
      if {$missing < $::env(CTS_BALANCE_STEP)} {
        continue
      }
      # the buffer for the slew adds about half a step
      set delay [expr {$missing >= 2 * $::env(CTS_BALANCE_STEP) ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1"}]
      insert_buffer -buffer_cell $delay -net [get_property $leaf_net name] -load_pins $names \
        -location $location -buffer_name clock_balance_$inserted -net_name clock_balance_net_$inserted
      set delayed clock_balance_net_$inserted
      incr inserted
      insert_buffer -buffer_cell sg13g2_buf_8 -net $delayed -load_pins $names -location $location \
        -buffer_name clock_balance_$inserted -net_name clock_balance_net_$inserted
    }
    incr inserted
    incr count
  }
  puts "clock balance pass $pass: $count delay cells"
  if {$count == 0} {
    break
  }
  detailed_placement -max_displacement {2000 200}
  estimate_parasitics -placement
}
puts "clock balance: $inserted delay cells in all, target [format %.3f $target] ns"

set sdc [open constraints/glazingbar.sdc]
foreach line [split [read $sdc] "\n"] {
  if {[string match "set_timing_derate *" $line]} {
    eval $line
  }
}
close $sdc
