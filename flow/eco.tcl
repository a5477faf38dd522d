source flow/common.tcl
source flow/decap_cells.tcl
open_stage route {slow fast}
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$level eq "glazingbar"} {
  set_false_path -to [get_ports link_data*]
}

# antennas that the detailed router's longer wires left: diodes, then the router again on the changed nets
set violations [check_antennas]
puts "antenna violations after routing: $violations"
if {$violations > 0} {
  set decaps [decap_take_out [ord::get_db_block]]
  repair_antennas -iterations 5 -ratio_margin 30
  decap_put_back [ord::get_db_block] $decaps
  detailed_route -output_drc $level_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $level_dir/eco_antenna.rpt
write_stage eco
