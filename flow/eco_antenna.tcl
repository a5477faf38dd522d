source flow/common.tcl
open_stage $::env(ECO_INPUT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Diodes after the timing repair's routes, in a session without global routes: after an incremental global
# route the detailed router rejects the guides of the antenna repair as congested (DRT-0352).
set violations [check_antennas]
puts "antenna violations after the timing repair: $violations"
if {$violations > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $level_dir/eco_antenna_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $level_dir/eco_antenna_final.rpt
global_connect
write_stage eco_antenna
