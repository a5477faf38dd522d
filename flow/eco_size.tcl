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
            && [eco_size_next $ref] ne ""} {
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
  puts "eco size round $round: [llength $paths] paths under [format %.2f $::env(ECO_SIZE_MARGIN)] ns, [llength $chosen] cells one size up, worst slack [format %.3f [get_property [lindex [find_timing_paths -path_delay max] 0] slack]] ns"
}
puts "eco size: $eco_size_total cells resized"
