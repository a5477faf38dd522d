source flow/common.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)
open_stage [expr {$stage eq "final" ? "final/$level" : $stage}] $corner

# the reports judge the functional mode as sign-off does, with both forwarded clock edges
set ::env(SIGNOFF_MODE) func
read_constraints

# ideal clocks until the tree is built, wires estimated until they are routed
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
if {$stage in {place cts}} {
  estimate_parasitics -placement
} else {
  # the timer reads extracted wires only from a SPEF, so the extraction is written and read back
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $level_dir/${stage}_$corner.spef
  read_spef $level_dir/${stage}_$corner.spef
}

set report $level_dir/timing_${stage}_$corner.rpt
utl::redirectFileBegin $report
puts "wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts "hold_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts "setup_violations [sta::endpoint_violation_count max]"
puts "hold_violations [sta::endpoint_violation_count min]"

puts "\n== clocks"
report_clock_properties
if {$stage ne "place"} {
  report_clock_latency -digits 3
}
puts "\n== area"
report_design_area
puts "\n== unconstrained"
check_setup -verbose
puts "\n== setup"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
puts "\n== hold"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3
utl::redirectFileEnd
