source flow/common.tcl
open_stage place {slow fast}
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# top: a designed trunk from the pad to the core centre
if {$level eq "glazingbar"} {
  source flow/clock_trunk.tcl
}

# the kit's fanout limit of 8 binds the leaves; macro clock pins are balanced with the insertion delay of their views
clock_tree_synthesis -root_buf [level_setting CTS_ROOT_BUFFER] -buf_list [level_setting CTS_BUFFERS] \
  -sink_clustering_enable -sink_clustering_buffer $::env(CTS_SINK_BUFFER) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers [level_setting CTS_BUFFER_DISTANCE] -repair_clock_nets
detailed_placement -max_displacement {2000 200}

# timing from here on uses the built tree
set_propagated_clock [all_clocks]

# With two corners loaded the forwarded link clocks take a mixed latency, so their data ports are left out of
# repair here and judged by the one-corner timing report.
if {$level eq "glazingbar"} {
  set_false_path -to [get_ports link_data*]
  source flow/clock_balance.tcl
  source flow/link_clock_skew.tcl
}
estimate_parasitics -placement
report_clock_skew -digits 3
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement -max_displacement {2000 200}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -digits 3
report_design_area
write_stage cts
