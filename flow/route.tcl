source flow/common.tcl
open_stage cts {slow fast}
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# top: diodes at the framer pins
if {$level eq "glazingbar"} {
  source flow/framer_antennas.tcl
  set_false_path -to [get_ports link_data*]
}

# Metal2 carries the cells' pins, so it is kept lightest to shorten detailed routing
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
global_route -congestion_report_file $level_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if {$level eq "glazingbar"} {
  source flow/route_repair.tcl
}

# antennas by diodes, with margin for the detailed router's longer wires
repair_antennas -iterations 5 -ratio_margin 20
check_antennas

detailed_route -output_drc $level_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $level_dir/route_antenna.rpt
write_stage route
