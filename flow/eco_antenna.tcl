source flow/common.tcl
source flow/decap_cells.tcl
open_stage $::env(ECO_INPUT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Diodes after the timing repair's routes, in a session without global routes: after an incremental global
# route the detailed router rejects the guides of the antenna repair as congested (DRT-0352).
# With detailed routes as its source, repair_antennas works one iteration at a time, and in the release 1.0 run
# one round left two nets over the rule after its detailed route; so rounds repeat, up to three, while the
# check after the route still finds a violation.
set violations [check_antennas]
puts "antenna violations after the timing repair: $violations"
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
  set decaps [decap_take_out [ord::get_db_block]]
  repair_antennas -iterations 1 -ratio_margin 30
  decap_put_back [ord::get_db_block] $decaps
  detailed_route -output_drc $level_dir/eco_antenna_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [check_antennas]
  puts "antenna violations after round $round: $violations"
}
check_antennas -report_file $level_dir/eco_antenna_final.rpt
source flow/pin_diodes.tcl
pin_diodes_check [ord::get_db_block] 0
global_connect
write_stage eco_antenna
