source flow/common.tcl
open_stage place
read_constraints
estimate_parasitics -placement

set report $level_dir/timing.rpt
utl::redirectFileBegin $report
puts "wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts "hold_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts "setup_violations [sta::endpoint_violation_count max]"
puts "hold_violations [sta::endpoint_violation_count min]"

puts "\n== clocks"
report_clock_properties
puts "\n== area"
report_design_area
puts "\n== unconstrained"
check_setup -verbose
puts "\n== setup"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
puts "\n== hold"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3
utl::redirectFileEnd
