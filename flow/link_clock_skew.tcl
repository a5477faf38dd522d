# forwarded clocks: a link clock pad falls about 0.25 ns sooner than a data pad rises into 10 pF, so with
# OCV the B half's window sits 0.2 ns late (setup -0.06 ns, hold +0.34 ns at slow in the second pass). The
# register that makes the clock pad fall is clocked one delay cell later, which moves only the falling edge.
foreach group {0 1} {
  set pin [get_pins "u_out$group.fall_q\\\[8\\\]_reg/CLK"]
  set net [get_nets -of_objects $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set location [list [ord::dbu_to_microns [lindex [$inst getLocation] 0]] \
    [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_property $net name] \
    -load_pins [get_property $pin full_name] -location $location \
    -buffer_name link_clock_fall_delay_$group -net_name link_clock_fall_delay_net_$group
}
