# stop on the first error, so that a partial result file is never taken for a whole one
proc fail {message} {
  puts stderr "flat_sta: $message"
  exit 1
}

foreach name {CHECK_LIBERTY CHECK_TOP_NETLIST CHECK_FRAMER_NETLIST CHECK_TOP_SPEF CHECK_FRAMER_SPEF CHECK_SDC
              CHECK_CORNER CHECK_RESULT SIGNOFF_MODE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(SIGNOFF_MODE)

# libraries and netlists
foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(CHECK_TOP_NETLIST)
read_verilog $::env(CHECK_FRAMER_NETLIST)
link_design glazingbar

# every framer must be linked as its netlist, never left as a black box
set framers [get_cells -quiet {g_link[*].u_framer}]
if {[llength $framers] != 16} {
  fail "found [llength $framers] framer instances, expected 16"
}
foreach framer $framers {
  set name [string map {[ \\[ ] \\]} [get_full_name $framer]]
  if {[llength [get_cells -quiet "$name/*_reg"]] == 0} {
    fail "[get_full_name $framer] has no registers, so its netlist was not linked"
  }
}

# parasitics: the top's, then each framer's copy
read_spef $::env(CHECK_TOP_SPEF)
foreach framer $framers {
  read_spef -path [get_full_name $framer] $::env(CHECK_FRAMER_SPEF)
}

# drivers without parasitics, leaving out the clock tree's dummy loads, whose outputs drive nothing
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "no parasitic annotation report"
}
set unannotated 0
set listing 0
foreach line [split $annotation "\n"] {
  if {[string match "Found * unannotated drivers*" $line]} {
    set listing 1
    continue
  }
  if {[string match "Found * partially unannotated*" $line]} {
    break
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [$pin net]
    if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0} {
      continue
    }
  }
  incr unannotated
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# The top's constraints disable the scan data checks of its own scan flops in the functional and capture modes,
# and name no cell inside a framer. The framers' scan flops get the same, or each TTC pad would be timed into the
# first register of its framer's chain.
if {$mode in {func capture}} {
  set_disable_timing -from CLK -to SCD [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbp*"]
}

set result [open $::env(CHECK_RESULT) w]
puts $result "session $mode $::env(CHECK_CORNER)"

# timing with the constraints as written, OCV included
set setup_ends [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 1e30]]
set hold_ends [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 1e30]]
if {$setup_ends == 0 || $hold_ends == 0} {
  fail "no constrained endpoints ($setup_ends setup, $hold_ends hold)"
}
set figures {}
foreach {name value} [list setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
                      hold_wns [worst_slack -min] hold_tns [total_negative_slack -min]] {
  lappend figures $name [format %.4f $value]
}
puts $result "timing $figures setup_endpoints $setup_ends hold_endpoints $hold_ends unannotated $unannotated"

report_checks -path_delay max -group_path_count 3 -format end > $::env(CHECK_RESULT).setup
report_checks -path_delay min -group_path_count 3 -format end > $::env(CHECK_RESULT).hold
report_checks -path_delay max > $::env(CHECK_RESULT).setup_path
report_checks -path_delay min > $::env(CHECK_RESULT).hold_path

# clock latencies are taken without the OCV derates, as the clock tree itself is balanced
unset_timing_derate
report_checks -path_delay max -group_path_count 1 -format end > /dev/null

proc arrival {pin transition} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
  if {$path eq "NULL"} {
    return {}
  }
  # the tag reads: index, scene, transition and min/max, clock, clock edge
  set tag [sta::Path_tag $path]
  set clock [lindex $tag 3]
  set edge [lindex $tag 4]
  if {[lsearch -exact {^ v} $edge] < 0} {
    fail "unexpected arrival tag at [get_full_name $pin]: $tag"
  }
  return [list [expr {[sta::Path_arrival $path] * 1e9}] $clock $edge]
}

proc edge_time {clock edge} {
  set waveform [[get_clocks $clock] waveform]
  if {[llength $waveform] != 2} {
    fail "$clock has no waveform"
  }
  return [expr {[lindex $waveform [expr {$edge eq "^" ? 0 : 1}]] * 1e9}]
}

# the pad cell's pad pin, behind the board driver of the constraints
set pad [get_pins -quiet u_pad_core_clk/pad]
if {[llength $pad] != 1} {
  fail "u_pad_core_clk/pad is missing"
}
foreach transition {rise fall} {
  set found [arrival $pad $transition]
  if {$found eq ""} {
    fail "core_clk has no $transition arrival at its pad pin"
  }
  lassign $found time clock edge
  set pad_$transition [expr {$time - [edge_time $clock $edge]}]
}
puts $result [format "pad core_clk rise %.4f fall %.4f" $pad_rise $pad_fall]

# sinks of core_clk and the divided clocks, each at its active edge, measured from the pad pin
proc latency {pin expected} {
  global pad_rise pad_fall
  set transition [expr {[get_name $pin] eq "GATE_N" ? "fall" : "rise"}]
  set found [arrival $pin $transition]
  if {$found eq ""} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  lassign $found time clock edge
  if {$clock ne $expected} {
    fail "[get_full_name $pin] is clocked by $clock, expected $expected"
  }
  set source [expr {$edge eq "^" ? $pad_rise : $pad_fall}]
  return [format "%s %.4f" [expr {$edge eq "^" ? "rise" : "fall"}] [expr {$time - [edge_time $clock $edge] - $source}]]
}

foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  # a clock gate's own clock pin is not a register
  if {[string match *lgcp* [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set group [expr {[string match {g_link\[*\].u_framer/*} $name] ? "framer" : "top"}]
  puts $result "sink $group $name [latency $pin core_clk]"
}
set srams [get_pins -quiet {u_schedule.g_bank[*].u_bank.u_sram/A_CLK}]
if {[llength $srams] != 8} {
  fail "found [llength $srams] SRAM clock pins, expected 8"
}
foreach pin $srams {
  puts $result "sink sram [get_full_name $pin] [latency $pin core_clk]"
}

# in shift and capture the link registers run on core_clk and are counted above
if {$mode eq "func"} {
  foreach group {0 1} {
    set clock link_div_clk$group
    foreach pin [all_registers -clock $clock -clock_pins] {
      puts $result "sink $clock [get_full_name $pin] [latency $pin $clock]"
    }
  }

  # the forwarded clocks are generated at their ports, so their edges would be traced through any register of
  # the clock pad; delete them and time both kinds of pad as data from the divided clock instead
  delete_generated_clock [get_clocks {link_fwd_clk*}]
  proc pad_arrival {clock launch port transition} {
    set ends [find_timing_paths -${launch}_from [get_clocks $clock] -${transition}_to [get_ports $port] \
      -path_delay max -unconstrained]
    if {[llength $ends] != 1} {
      fail "no path to $port ($transition) from the $launch edge of $clock"
    }
    return [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]
  }
  for {set link 0} {$link < 16} {incr link} {
    set group [expr {$link / 8}]
    set clock link_div_clk$group
    foreach launch {rise fall} {
      set edge [expr {$launch eq "rise" ? "^" : "v"}]
      set origin [expr {[edge_time $clock $edge] + [set pad_$launch]}]
      # the clock pad rises on the rising edge and falls on the falling edge
      set forwarded [expr {[pad_arrival $clock $launch [format {link_clk[%d]} $group] $launch] - $origin}]
      foreach transition {rise fall} {
        set data [expr {[pad_arrival $clock $launch [format {link_data[%d]} $link] $transition] - $origin}]
        puts $result [format "link %d %s %s data %.4f forwarded %.4f" $link $launch $transition $data $forwarded]
      }
    }
  }
}

puts $result "end"
close $result
