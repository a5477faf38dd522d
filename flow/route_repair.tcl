# top: repair against the global routes, since the placement estimate misses the detours that nets between
# the SRAM channels take around the SRAM column
estimate_parasitics -global_routing
repair_design

# the changed nets are routed again
global_route -start_incremental
detailed_placement -max_displacement {2000 200}
global_route -end_incremental -congestion_report_file $level_dir/route_congestion_design.rpt -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# the repairs' buffers in front of framer and SRAM pins took them off their diodes' nets (flow/pin_diodes.tcl)
global_route -start_incremental
pin_diodes_mend [ord::get_db_block] pin_diode_repair
detailed_placement -max_displacement {2000 200}
global_route -end_incremental -congestion_report_file $level_dir/route_congestion_timing.rpt -allow_congestion
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
