source flow/common.tcl
set corner $::env(ECO_CORNER)
set output $::env(ECO_OUTPUT)
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
open_stage $::env(ECO_INPUT) $corner
set ::env(SIGNOFF_MODE) $mode
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$mode eq "func"} {
  set_false_path -to [get_ports link_data*]
}
set block [ord::get_db_block]

# a functional ECO keeps every cell of its start database as it is, so only the ECO's own cells are sized
set frozen {}
if {[info exists ::env(ECO_START_CELLS)]} {
  set file [open $::env(ECO_START_CELLS)]
  foreach name [split [string trim [read $file]] \n] {
    dict set frozen $name 1
  }
  close $file
  if {[dict size $frozen] == 0} {
    error "$::env(ECO_START_CELLS) lists no cell"
  }
}
proc frozen {cell} {
  dict exists $::frozen [[sta::sta_to_db_inst $cell] getName]
}

# a net of the start database that the ECO left alone, whose margins stay as released
proc untouched {net} {
  if {[dict size $::frozen] == 0} {
    return 0
  }
  foreach pin [get_pins -of_objects $net] {
    if {![frozen [get_cells -of_objects $pin]]} {
      return 0
    }
  }
  return 1
}

# wires extracted in a session of their own (flow/extract.tcl)
set extracted $::env(ECO_SPEF)
read_spef $extracted
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# cells and connections before the repair
source flow/eco_reroute.tcl
source flow/decap_cells.tcl
source flow/sram_pin_cells.tcl
set before [cell_places $block]
set wired [net_pins $block]

global_route -start_incremental

# the functional slow session repairs electrical limits, setup and its own hold; the others repair hold only,
# the shift sessions on the chains and the scan inputs, which the functional sessions never see
if {$corner eq "slow" && $mode eq "func"} {
  source flow/eco_clock.tcl
  # Hold buffers on failing setup paths came from the two-corner repairs, where a divided clock took the slow
  # latency at the fast corner. They become plain buffers, since removing a buffer here stops the incremental
  # global route, and hold is repaired again one corner at a time.
  set delays {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [string match hold* [get_full_name $cell]] && ![frozen $cell]} {
        lappend delays [get_full_name $cell]
      }
    }
  }
  set delays [lsort -unique $delays]
  puts "eco: [llength $delays] hold buffers on failing setup paths made plain buffers"
  foreach cell $delays {
    replace_cell $cell sg13g2_buf_2
  }
  # No repair on the placement's estimate here: on the fourth top its repair_design split nets that antenna
  # diodes had taken over eight pins with small buffers, which drove 400 fF once routed (setup -1.40 ns).
  # Sign-off counts no diode as a load. Sizing and buffering work on the extraction (flow/eco_size.tcl).
  # setup sized on the extraction, which each sized cell keeps (flow/eco_size.tcl)
  source flow/eco_size.tcl
  report_worst_slack -max -digits 3
}
# The shift sessions' repair leaves the framers' scan inputs, block pins that take no buffer from it (on the
# fourth top -0.11 ns at fast from a TTC pad through two buffers). Each such pin short of the hold margin gets a
# delay cell of its own in front of it; func mode does not time these pins.
if {$mode eq "shift"} {
  set delayed_scan 0
  foreach framer [get_cells -hierarchical -filter "ref_name == link_framer"] {
    set pin [get_pins -of_objects $framer -filter "lib_pin_name == scan_in"]
    set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
    if {$path eq "" || [get_property $path slack] >= $::env(HOLD_MARGIN) || [untouched [get_nets -of_objects $pin]]} {
      continue
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set location [list [ord::dbu_to_microns [lindex [$inst getLocation] 0]] \
      [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins [get_full_name $pin] -location $location -buffer_name hold_scan_in_$corner$delayed_scan \
      -net_name hold_scan_in_net_$corner$delayed_scan
    incr delayed_scan
  }
  puts "eco: $delayed_scan framer scan inputs short of the hold margin delayed"
}
# The capture sessions' repair left the TTC pins' paths into the buffer entries short: in the first build of the
# third base the fast session read +0.05 ns on its own estimate where sign-off read -0.07 ns. The entries of each
# TTC bit short of ECO_CAPTURE_HOLD_MARGIN first get a delay cell of their own, at their driver; these paths have
# nanoseconds of setup to spare in both modes, while a wider margin for the whole repair put 344 more delay cells
# on the core's own paths.
if {$mode eq "capture"} {
  set delayed_ttc 0
  for {set bit 0} {$bit < 16} {incr bit} {
    set groups {}
    foreach pin [get_pins [format {u_capture.g_entry[*].data[%d]_reg/D} $bit]] {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
    if {[dict size $groups] == 0} {
      error "no TTC buffer entry of bit $bit"
    }
    dict for {net pins} $groups {
      set path [lindex [find_timing_paths -path_delay min -to $pins] 0]
      if {$path eq "" || [get_property $path slack] >= $::env(ECO_CAPTURE_HOLD_MARGIN)} {
        continue
      }
      set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set location [list [ord::dbu_to_microns [lindex [$inst getLocation] 0]] \
        [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
      set loads {}
      foreach pin $pins {
        lappend loads [get_full_name $pin]
      }
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins $loads -location $location \
        -buffer_name hold_ttc_$corner$delayed_ttc -net_name hold_ttc_net_$corner$delayed_ttc
      incr delayed_ttc
    }
  }
  puts "eco: $delayed_ttc groups of TTC buffer entries short of the capture hold margin delayed"
}
# SRAM inputs short of ECO_SRAM_HOLD_MARGIN on the extraction get a delay cell each, placed at the pin, as the
# resizer's hold repair reads the nets it changes from its own estimate and in the fifth pass left three data
# inputs of bank 1 at -0.03 ns at fast, which it read as met. The margin is wider than the hold margin, since
# later sessions move these paths by some tens of picoseconds. The SRAM inputs have nanoseconds of setup to
# spare.
if {$mode eq "func"} {
  set delayed_macro 0
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $::env(ECO_SRAM_HOLD_MARGIN)] {
    set pin [get_property $path endpoint]
    if {![string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]
        || [untouched [get_nets -of_objects $pin]]} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      error "no shape for [get_full_name $pin]"
    }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins [get_full_name $pin] -location $location -buffer_name hold_sram_$output$delayed_macro \
      -net_name hold_sram_net_$output$delayed_macro
    incr delayed_macro
  }
  puts "eco: $delayed_macro SRAM inputs short of the hold margin delayed"
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
# a buffer that this session put in front of a framer or SRAM pin took the pin off its diode's net
source flow/pin_diodes.tcl
pin_diodes_mend $block pin_diode_$output

# only new and resized cells move; a resized cell that the floorplan fixed (the read multiplexer's first stage in
# the SRAM channels, the output stage at the pads) is freed for this, since a wider cell left in place overlaps
# its neighbour (in the sixth pass _5470_, an sg13g2_inv_1 made sg13g2_inv_2, stopped the fill step)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    puts "eco: [$inst getName] resized from a fixed place, placed again"
  }
}
set decaps [decap_take_out $block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {500 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
decap_put_back $block $decaps
sram_pin_cells $block 0
# an illegal placement stops here rather than at the fill step
check_placement -verbose

# nets whose pins changed or moved, and nets with router violations, are routed again
set rerouted [changed_nets $block $before $wired]
foreach report [glob -nocomplain $level_dir/eco_drc.rpt $level_dir/eco_*_drc.rpt $level_dir/l1a_*_drc.rpt] {
  set in [open $report]
  foreach name [regexp -all -inline {net:(\S+)} [read $in]] {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend rerouted $net
    }
  }
  close $in
}
set rerouted [lsort -unique $rerouted]
unroute $rerouted
puts "eco: [llength $rerouted] nets routed again"
global_route -end_incremental -allow_congestion
global_connect

detailed_route -output_drc $level_dir/${output}_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $level_dir/${output}_antenna.rpt
write_stage $output
