# top, routed: clock corrections on the extraction at the slow corner, sourced by the slow functional session of
# flow/eco_timing.tcl ahead of the data repair. Only new and moved cells are placed and routed again there.
# (0, clock fanout, follows below.)
#
# 1. Clock slew. A balancing buffer can drive sinks that the placer set far apart (in the release run one
#    sg13g2_buf_8 drove registers 750 um apart, 214 ps of slew at typical against 150). The driver of such a
#    net becomes an sg13g2_buf_16, and each group of its register sinks that lies away from the driver gets a
#    buffer of its own at the group's centre.
# 2. core_clk skew. Detours of the routed tree leave a few leaves early (in the release run 12 registers of two
#    link groups at 2.10 to 2.20 ns) and the SRAM clock pin of bank 1 late (2.77 ns). The latest sinks lose a
#    delay cell of the balancing stage, and sinks earlier than the latest by more than ECO_CLOCK_SKEW get a
#    delay cell and a buffer for the slew, as the balancing stage gives them.
# Latencies are rising arrivals at the sinks without the OCV derates, from the pad pin; framer clock pins count
# with the insertion delay of their view, as in flow/clock_balance.tcl. ECO_CLOCK_STEPS names the steps that a
# session takes: the second slow session takes the slew and the skew again, on the extraction of the first one's
# routes, since rerouted clock nets can grow (a leaf of g_link[5] went from 168 to 227 ps at slow in the fifth pass).

proc eco_clock_framer_insertion {} {
  set path $::env(FRAMER_VIEWS)/link_framer_slow_1p08V_125C.lib
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "$path: no max_clock_tree_path on core_clk"
  }
  return $value
}

proc eco_clock_location {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc eco_clock_distance {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / 1000.0}]
}

# registers' clock pins (clock gates and lockup latches left out), SRAM clock pins and framer clock pins
proc eco_clock_sinks {} {
  set sinks {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK] [get_pins -hierarchical */core_clk]] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_slgcp* $ref] || [string match sg13g2_dl* $ref] || [string match sg13g2_lgcp* $ref]} {
      continue
    }
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    lappend sinks $pin
  }
  return $sinks
}

set eco_clock_inserted 0
set eco_clock_resized 0

# 0. Clock fanout. The balancing stage clocks each lockup latch from the top of its gated tree, which can give
#    that net a ninth load against the kit's limit of eight (bank 3's data clock root in the release run).
#    Such a latch moves one level down, to the first buffer on the net that drives fewer than eight loads.
#    Antenna diodes are not counted.
proc eco_clock_loads {net} {
  set loads {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![string match sg13g2_antenna* [get_property [get_cells -of_objects $load] ref_name]]} {
      lappend loads $load
    }
  }
  return $loads
}
if {[lsearch $::env(ECO_CLOCK_STEPS) fanout] >= 0} {
  set moved 0
  foreach latch [get_cells -hierarchical -filter "ref_name =~ sg13g2_dllrq*"] {
    set pin [get_pins -of_objects $latch -filter "lib_pin_name == GATE_N"]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [eco_clock_loads $net]] <= 8} {
      continue
    }
    foreach load [eco_clock_loads $net] {
      set cell [get_cells -of_objects $load]
      if {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
        continue
      }
      set below [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {[llength [eco_clock_loads $below]] < 8} {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect [sta::sta_to_db_net $below]
        incr moved
        puts "eco clock fanout: [get_full_name $latch] moved from [get_full_name $net] to [get_full_name $below]"
        break
      }
    }
  }
  puts "eco clock fanout: $moved lockup latches moved one level down"
}

# 1. clock slew
if {[lsearch $::env(ECO_CLOCK_STEPS) slew] >= 0} {
  set slew_nets {}
  foreach pin [eco_clock_sinks] {
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    if {$slew > $::env(ECO_CLOCK_SLEW)} {
      dict set slew_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  foreach name [dict keys $slew_nets] {
    set net [get_nets $name]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set driver_cell [get_cells -of_objects $driver]
    set driver_ref [get_property $driver_cell ref_name]
    if {[string match sg13g2_buf_* $driver_ref] && $driver_ref ne "sg13g2_buf_16"} {
      replace_cell $driver_cell sg13g2_buf_16
      incr eco_clock_resized
    }
    # a buffer in front of an SRAM clock pin would make the latest sink later still
    if {[llength [get_pins -quiet -of_objects $net -filter "lib_pin_name == A_CLK"]] > 0} {
      continue
    }
    set origin [eco_clock_location $driver]
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[string match sg13g2_antenna* [get_property [get_cells -of_objects $load] ref_name]]} {
        continue
      }
      lappend loads [list [get_full_name $load] [eco_clock_location $load]]
    }
    # groups of sinks within ECO_CLOCK_GROUP um of a group's first sink, farthest from the driver first
    set ::eco_clock_origin $origin
    set loads [lsort -command {apply {{a b} {
      set da [eco_clock_distance [lindex $a 1] $::eco_clock_origin]
      set db [eco_clock_distance [lindex $b 1] $::eco_clock_origin]
      expr {$da > $db ? -1 : ($da < $db ? 1 : 0)}
    }}} [lsort -index 0 $loads]]
    set groups 0
    while {[llength $loads] > 0} {
      set first [lindex $loads 0]
      set group {}
      set rest {}
      foreach load $loads {
        if {[eco_clock_distance [lindex $load 1] [lindex $first 1]] <= $::env(ECO_CLOCK_GROUP)} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set loads $rest
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1 1}]] / [llength $group]}]
      if {[eco_clock_distance [list $x $y] $origin] <= $::env(ECO_CLOCK_GROUP)} {
        continue
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -load_pins [lmap load $group {lindex $load 0}] \
        -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]] \
        -buffer_name eco_clock_$eco_clock_inserted -net_name eco_clock_net_$eco_clock_inserted
      incr eco_clock_inserted
      incr groups
    }
    puts "eco clock slew: $name, $groups sink groups buffered"
  }
  puts "eco clock slew: [dict size $slew_nets] nets over [format %.3f $::env(ECO_CLOCK_SLEW)] ns at the sinks, $eco_clock_resized drivers resized, $eco_clock_inserted buffers"
}

if {[lsearch $::env(ECO_CLOCK_STEPS) skew] >= 0} {
  # 2. core_clk skew, on nominal delays as the clock tree check measures it; the SDC's derates are put back after
  unset_timing_derate
  set pad_arrival [get_property [get_pins u_pad_core_clk/pad] arrival_max_rise]
  set framer_offset [eco_clock_framer_insertion]
  proc eco_clock_latencies {} {
    set latencies {}
    foreach pin [eco_clock_sinks] {
      if {[lsearch [get_property [get_property $pin clocks] name] core_clk] < 0} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        continue
      }
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      set latency [expr {$arrival - $::pad_arrival + ($ref eq "link_framer" ? $::framer_offset : 0.0)}]
      # registers on the falling edge arrive half a period later and are left out
      if {$latency > $::env(CTS_BALANCE_LIMIT)} {
        continue
      }
      lappend latencies [list $pin $latency]
    }
    if {[llength $latencies] == 0} {
      error "eco clock skew: no core_clk sink latencies"
    }
    set latencies [lsort -real -index 1 $latencies]
    puts [format "eco clock skew: %d sinks from %.3f ns (%s) to %.3f ns (%s)" [llength $latencies] \
      [lindex $latencies 0 1] [get_full_name [lindex $latencies 0 0]] \
      [lindex $latencies end 1] [get_full_name [lindex $latencies end 0]]]
    return $latencies
  }

  # Late side, where the skew exceeds ECO_CLOCK_SKEW: the latest sinks (within ECO_CLOCK_LATE of the latest) lose
  # a balancing delay cell ahead of them,
  # the nearest upstream sg13g2_dlygate4sd1_1 through buffers becoming an sg13g2_buf_1, which is about 0.13 ns
  # faster at slow. In the release run this was the SRAM clock pins' leaf, behind four delay cells.
  set latencies [eco_clock_latencies]
  set latest [lindex $latencies end 1]
  set skew [expr {$latest - [lindex $latencies 0 1]}]
  set swapped {}
  foreach sink $latencies {
    lassign $sink pin latency
    if {$skew <= $::env(ECO_CLOCK_SKEW) || $latency < $latest - $::env(ECO_CLOCK_LATE)} {
      continue
    }
    set net [get_nets -of_objects $pin]
    while {1} {
      set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set ref [get_property $cell ref_name]
      if {$ref eq "sg13g2_dlygate4sd1_1"} {
        if {[lsearch -exact $swapped [get_full_name $cell]] < 0} {
          replace_cell $cell sg13g2_buf_1
          lappend swapped [get_full_name $cell]
          puts "eco clock skew: [get_full_name $cell] made sg13g2_buf_1 for [get_full_name $pin] at [format %.3f $latency] ns"
        }
        break
      }
      if {![string match sg13g2_buf_* $ref]} {
        break
      }
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }

  # early side: sinks earlier than the latest by more than ECO_CLOCK_SKEW
  set latencies [eco_clock_latencies]
  set latest [lindex $latencies end 1]
  set early {}
  foreach sink $latencies {
    lassign $sink pin latency
    if {$latency < $latest - $::env(ECO_CLOCK_SKEW)} {
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      if {$driver eq ""} {
        continue
      }
      dict lappend early [get_full_name $driver] [get_full_name $pin]
    }
  }
  # early sinks of one leaf that lie apart get a delay pair for each group within ECO_CLOCK_GROUP um, so that
  # the pair's buffer does not drive a long wire (two registers of g_link[9], 155 ps of slew at typical, when one
  # pair served sinks 700 um apart)
  set grouped {}
  dict for {driver pins} $early {
    set index 0
    while {[llength $pins] > 0} {
      set first [eco_clock_location [get_pins [lindex $pins 0]]]
      set group {}
      set rest {}
      foreach pin $pins {
        if {[eco_clock_distance [eco_clock_location [get_pins $pin]] $first] <= $::env(ECO_CLOCK_GROUP)} {
          lappend group $pin
        } else {
          lappend rest $pin
        }
      }
      dict set grouped [list $driver $index] $group
      set pins $rest
      incr index
    }
  }
  set delayed 0
  dict for {key pins} $grouped {
    set driver [lindex $key 0]
    set net [get_nets -of_objects [get_pins $driver]]
    set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [eco_clock_location [get_pins $pin]] 0}]] / [llength $pins]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [eco_clock_location [get_pins $pin]] 1}]] / [llength $pins]}]
    set location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_full_name $net] -load_pins $pins -location $location \
      -buffer_name eco_clock_$eco_clock_inserted -net_name eco_clock_net_$eco_clock_inserted
    # insert_buffer appends a number to the names it is given, so the new net is found from a sink
    set through [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]
    incr eco_clock_inserted
    insert_buffer -buffer_cell sg13g2_buf_8 -net $through -load_pins $pins -location $location \
      -buffer_name eco_clock_$eco_clock_inserted -net_name eco_clock_net_$eco_clock_inserted
    incr eco_clock_inserted
    incr delayed [llength $pins]
    puts "eco clock skew: [llength $pins] sinks of $driver delayed"
  }
  puts "eco clock skew: $delayed sinks earlier than [format %.3f [expr {$latest - $::env(ECO_CLOCK_SKEW)}]] ns delayed"
  set sdc [open constraints/glazingbar.sdc]
  foreach line [split [read $sdc] "\n"] {
    if {[string match "set_timing_derate *" $line]} {
      eval $line
    }
  }
  close $sdc
}
