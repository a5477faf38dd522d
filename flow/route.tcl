source flow/common.tcl
open_stage cts {slow fast}
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# top: diodes at the framer and SRAM pins (flow/pin_diodes.tcl)
if {$level eq "glazingbar"} {
  source flow/pin_diodes.tcl
  pin_diodes_mend [ord::get_db_block] pin_diode_route
  global_connect
  detailed_placement -max_displacement {2000 200}
  check_placement
  set_false_path -to [get_ports link_data*]

  # The tree builder gives the root net of each gated tree double width and spacing, and the gated banks'
  # roots lie in the SRAM channels, which have no tracks to spare. Only the trunk keeps its rule.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![string match core_clk_trunk_net_* [$net getName]]} {
      $net setNonDefaultRule NULL
    }
  }
}

# Metal2 carries the cells' pins, so it is kept lightest to shorten detailed routing
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
# The top's global route ends with about a hundred overflowing edges at the mouths of the SRAM channels, where
# nets shared by the banks leave each channel. The detailed router is given those routes and resolves them.
set congestion [expr {$level eq "glazingbar" ? "-allow_congestion" : ""}]
global_route -congestion_report_file $level_dir/route_congestion.rpt -verbose {*}$congestion

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if {$level eq "glazingbar"} {
  source flow/route_repair.tcl
}

# Antennas by diodes, with margin for the detailed router's longer wires. At the top the incremental global
# routes of that repair did not end in 95 minutes on the congested channels, so its antennas are left to the
# repair after detailed routing.
if {$level ne "glazingbar"} {
  repair_antennas -iterations 5 -ratio_margin 20
}
check_antennas
source flow/decap.tcl

detailed_route -output_drc $level_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $level_dir/route_antenna.rpt
write_stage route
