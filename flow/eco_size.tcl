# top, routed: setup sizing on the extraction, sourced by the slow functional session of flow/eco_timing.tcl.
#
# repair_timing re-estimates the nets around each cell it changes from placement, which reads the detoured nets
# of the SRAM column 1 ns fast: in the release 1.0 run its closing figure on the extraction was +0.12 ns and the
# extraction of its result -0.93 ns. Here a cell keeps its extracted wires when it changes size, so the figure
# stays true until the changed nets are routed again. Each round takes the failing paths (slack under
# ECO_SIZE_MARGIN), and on each path the combinational stage with the largest delay whose cell has a larger
# size in the library goes one size up. Rounds end when no path fails, no stage can grow, or after
# ECO_SIZE_ROUNDS rounds.

proc eco_size_allowed {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# the next larger drive of the same function, or "" where the library has none
proc eco_size_next {ref} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $ref -> function size]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet */${function}_*] {
    set name [get_property $cell name]
    if {[regexp "^${function}_(\[0-9\]+)\$" $name -> other] && $other > $size && [eco_size_allowed $name]} {
      if {$best eq "" || $other < [lindex $best 1]} {
        set best [list $name $other]
      }
    }
  }
  return [lindex $best 0]
}

set eco_size_total 0
for {set round 1} {$round <= $::env(ECO_SIZE_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SIZE_MARGIN)]
  if {[llength $paths] == 0} {
    break
  }
  set chosen {}
  foreach path $paths {
    set best ""
    set best_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        set delay [expr {$arrival - $previous}]
        if {![regexp {^sg13g2_(s?dfr|dl[lh]|sdfbb|dlygate|s?lgcp)} $ref] && $delay > $best_delay
            && [eco_size_next $ref] ne "" && ![frozen $cell]} {
          set best [get_full_name $cell]
          set best_delay $delay
        }
      }
      set previous $arrival
    }
    if {$best ne "" && [lsearch -exact $chosen $best] < 0} {
      lappend chosen $best
    }
  }
  if {[llength $chosen] == 0} {
    break
  }
  foreach name $chosen {
    set cell [get_cells $name]
    replace_cell $cell [eco_size_next [get_property $cell ref_name]]
  }
  incr eco_size_total [llength $chosen]
  puts "eco size round $round: [llength $paths] paths under [format %.2f $::env(ECO_SIZE_MARGIN)] ns, [llength $chosen] cells one size up, worst slack [format %.3f [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]] ns"
}
puts "eco size: $eco_size_total cells resized"

# Electrical limits on the extraction: the driver of each pin over its slew or capacitance limit goes one size
# up where the library has a larger size; otherwise (a scan register, a cell of one size) a buffer of
# ECO_DRIVE_BUFFER beside it takes all its loads. Antenna diodes are not loads here, as sign-off counts none.
# SRAM inputs count from ECO_DRIVE_MACRO_SLEW, short of their views' 0.6 ns limit, since the nets of changed
# drivers are routed again after this
# Standard-cell outputs count from ECO_DRIVE_CAP_MARGIN below their capacitance limit, since the routes that
# later sessions redo move a net's capacitance by some per cent: in the sixth pass's trial one inverter's net
# read 294, 269, 286 and then 311 fF at slow over the sessions, against its limit of 300.
proc eco_size_cap_limits {} {
  set limits {}
  foreach lib $::env(LIB_SLOW) {
    set file [open $lib]
    set default ""
    set cell ""
    set pin ""
    while {[gets $file line] >= 0} {
      if {[regexp {default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        set default $value
      } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        set pin ""
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*direction\s*:\s*"?output} $line]} {
        if {$default eq ""} {
          error "$lib: no default_max_capacitance ahead of cell $cell"
        }
        if {![dict exists $limits $cell/$pin]} {
          dict set limits $cell/$pin $default
        }
      } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        dict set limits $cell/$pin $value
      }
    }
    close $file
  }
  if {[dict size $limits] == 0} {
    error "no output capacitance limits read from $::env(LIB_SLOW)"
  }
  return $limits
}
set eco_size_cap_limits [eco_size_cap_limits]
# The same margin holds below the library's slew limit, for the same reason. In the second base's trial an
# sg13g2_o21ai_1 on the core reset, which has no larger size, drove 154 fF at 2.355 ns of slew against 2.507 at
# slow; the top's timing read +0.29 ns through it into the framers' core_rst_n, and the flat timing -0.12 ns.
proc eco_size_slew_limit {} {
  set limit ""
  foreach lib $::env(LIB_SLOW) {
    set file [open $lib]
    while {[gets $file line] >= 0} {
      if {[regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        if {$limit eq "" || $value < $limit} {
          set limit $value
        }
        break
      }
    }
    close $file
  }
  if {$limit eq ""} {
    error "no default_max_transition read from $::env(LIB_SLOW)"
  }
  return $limit
}
set eco_size_slew_limit [eco_size_slew_limit]
proc eco_size_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::redirectStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == input"] {
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    if {$slew > $::env(ECO_DRIVE_MACRO_SLEW)} {
      lappend pins [get_full_name $pin]
    }
  }
  # The framer's views hold one constraint a pin, taken without an input slew, and the delay cells behind its
  # inputs slow down with the slew that the top delivers: at 0.7 to 1 ns the flat timing of a trial read 0.72 ns
  # less than the top's own. Framer inputs count from ECO_DRIVE_FRAMER_SLEW.
  # The scan ports are left out: shift runs at a 40 ns period, and the shift sessions put a delay cell for hold
  # in front of each scan input, which a buffer would only follow (ten such buffers in a trial of the second base).
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == link_framer"] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0 || [get_property $pin lib_pin_name] in {scan_in scan_en}} {
      continue
    }
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    if {$slew > $::env(ECO_DRIVE_FRAMER_SLEW)} {
      lappend pins [get_full_name $pin]
    }
  }
  set scene [sta::cmd_scene]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*"] -filter "direction == output"] {
    set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
    set net [get_nets -quiet -of_objects $pin]
    # clock nets are the clock corrections' (flow/eco_clock.tcl)
    if {$net eq "" || ![dict exists $::eco_size_cap_limits $key] || [llength [get_property $pin clocks]] > 0} {
      continue
    }
    # farads against the Liberty's picofarads
    set cap [expr {[sta::Net_capacitance $net $scene max] * 1e12}]
    if {$cap > (1.0 - $::env(ECO_DRIVE_CAP_MARGIN)) * [dict get $::eco_size_cap_limits $key]} {
      lappend pins [get_full_name $pin]
    }
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    if {$slew > (1.0 - $::env(ECO_DRIVE_CAP_MARGIN)) * $::eco_size_slew_limit} {
      lappend pins [get_full_name $pin]
    }
  }
  return [lsort -unique $pins]
}
set eco_drive_sized 0
set eco_drive_prefix [expr {[dict size $frozen] ? "${output}_drive" : "eco_drive"}]
set eco_drive_buffered 0
# A driver that got a buffer keeps its net's extracted wire in this session, though the buffer beside it now
# takes that wire, so it would read as over its limit in every later round; it is judged again only on the next
# extraction. In a trial of the second base the later rounds put two more buffers in front of each of four
# such buffers.
set eco_drive_done {}
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  foreach name [eco_size_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    # pads and macros keep their own drive; their pins are judged by their views
    if {![string match sg13g2_* $ref] || [string match sg13g2_IOPad* $ref]} {
      if {[get_property $pin direction] eq "output"} {
        continue
      }
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set driver_ref [get_property [get_cells -of_objects $driver] ref_name]
    if {![string match sg13g2_* $driver_ref] || [string match sg13g2_IOPad* $driver_ref]} {
      continue
    }
    # an ECO leaves the start design's own nets at the margins that they were released with
    if {[untouched $net] || [dict exists $eco_drive_done [get_full_name $driver]]} {
      continue
    }
    dict set drivers [get_full_name $driver] 1
  }
  if {[dict size $drivers] == 0} {
    break
  }
  foreach name [dict keys $drivers] {
    set driver [get_pins $name]
    set cell [get_cells -of_objects $driver]
    set next [eco_size_next [get_property $cell ref_name]]
    if {$next ne "" && ![regexp {^sg13g2_(s?dfr|dl[lh]|sdfbb|dlygate|s?lgcp)} [get_property $cell ref_name]]
        && ![frozen $cell]} {
      replace_cell $cell $next
      incr eco_drive_sized
      continue
    }
    set net [get_nets -of_objects $driver]
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {![string match sg13g2_antenna* [get_property [get_cells -of_objects $load] ref_name]]} {
        lappend loads [get_full_name $load]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set location [list [ord::dbu_to_microns [lindex [$inst getLocation] 0]] \
      [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
    insert_buffer -buffer_cell $::env(ECO_DRIVE_BUFFER) -net [get_full_name $net] -load_pins $loads \
      -location $location -buffer_name ${eco_drive_prefix}_$eco_drive_buffered \
      -net_name ${eco_drive_prefix}_net_$eco_drive_buffered
    dict set eco_drive_done $name 1
    incr eco_drive_buffered
  }
  puts "eco drive round $round: [dict size $drivers] drivers of pins over their slew or capacitance limit"
}
puts "eco drive: $eco_drive_sized drivers one size up, $eco_drive_buffered buffers beside their drivers"
