# modes func, shift and capture for sign-off (SIGNOFF_MODE); the flow reads the functional constraints with
# scan_en free
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set shift [expr {$mode eq "shift"}]
set capture [expr {$mode eq "capture"}]
set test [expr {$shift || $capture}]
set core_period [expr {$test ? 40.0 : 8.316}]

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]

# ttc_clk, ring_clk and the link clocks exist in func only; in shift and capture the test multiplexers select
# core_clk
if {!$test} {
  create_clock -name ttc_clk -period 24.95 [get_ports ttc_clk]
  create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

  # core_clk divided by 3 at each divider's output gate, edges 1, 4 and 7, forwarded on link_clk
  # The forwarded clock pad is the xor of a rising and a falling register, which the timer cannot tell apart
  # through the xor. Each edge therefore gets a clock of its own, traced from the register that makes it.
  foreach group {0 1} {
    create_generated_clock -name link_div_clk$group -source [get_ports core_clk] -edges {1 4 7} \
      [get_pins u_div$group.u_clock_or/X]
    create_generated_clock -name link_fwd_clk${group}_rise -source [get_pins "u_out$group.rise_q\[8\]_reg/CLK"] \
      -master_clock link_div_clk$group -divide_by 1 [get_ports "link_clk\[$group\]"]
    # The tree builder stops at a pin with two generated clocks, so the flow, which leaves the link data ports
    # out of repair, has only the rising one.
    if {$mode ne "flow"} {
      create_generated_clock -name link_fwd_clk${group}_fall -source [get_pins "u_out$group.fall_q\[8\]_reg/CLK"] \
        -master_clock link_div_clk$group -divide_by 1 -add [get_ports "link_clk\[$group\]"]
    }
  }
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# before the tree is built only the link clocks are propagated, from the divider gate, so that each forwarded
# clock pin is compared with its data pins through the same registers and pads
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} elseif {!$test} {
  set_propagated_clock [get_clocks {link_div_clk* link_fwd_clk*}]
}

# test inputs by mode
if {$shift} {
  # shift: every domain runs on core_clk through the test multiplexers
  set_case_analysis 1 [get_ports test_mode]
  # shift: the chains are enabled
  set_case_analysis 1 [get_ports scan_en]
  # shift: rst_n is held released, so shifting never resets a chain
  set_case_analysis 1 [get_ports rst_n]
  # shift: scan_en is 1, so no scan flop captures its D; the kit's scan flop checks D without a condition on SCE
  set_disable_timing -from CLK -to D [get_cells -filter "ref_name =~ sg13g2_sdfrbp*"]
} elseif {$capture} {
  # capture: every domain runs on core_clk through the test multiplexers, as in shift
  set_case_analysis 1 [get_ports test_mode]
  # capture: the chains hold, and each scan flop takes its D
  set_case_analysis 0 [get_ports scan_en]
  # capture: the patterns hold rst_n released, as in shift, and test_mode blocks the soft resets, so no reset
  # moves in the capture cycle
  set_case_analysis 1 [get_ports rst_n]
  # capture: scan_en is 0, so no scan flop captures its SCD; the kit's scan flop checks SCD without a condition
  # on SCE
  set_disable_timing -from CLK -to SCD [get_cells -filter "ref_name =~ sg13g2_sdfrbp*"]
  # capture: for the same reason no framer takes its scan_in, which its view checks without a condition
  if {[llength [get_lib_cells -quiet */link_framer]]} {
    set_disable_timing -from core_clk -to scan_in [get_cells g_link*.u_framer]
  }
} else {
  # func: the clock multiplexers pass the functional clocks
  set_case_analysis 0 [get_ports test_mode]
  # func: each test multiplexer passes only its functional clock
  set_disable_timing -from A1 -to X [get_cells {u_ttc_clock_mux.u_mux u_ring_clock_mux.u_mux}]
  # func: each link multiplexer passes only its divided clock
  set_disable_timing -from A1 -to X [get_cells {u_link_clock_mux0.u_mux u_link_clock_mux1.u_mux}]
  if {$mode eq "func"} {
    # func: the chains hold
    set_case_analysis 0 [get_ports scan_en]
    # func: scan_en is 0, so no scan flop captures its SCD; the kit's scan flop checks SCD without a condition
    # on SCE, and the chains run between the functional clocks
    set_disable_timing -from CLK -to SCD [get_cells -filter "ref_name =~ sg13g2_sdfrbp*"]
    # func: for the same reason no framer takes its scan_in, which its view checks without a condition. A
    # flat netlist has the framers' own scan registers instead, whose SCD checks are disabled above.
    if {[llength [get_lib_cells -quiet */link_framer]]} {
      set_disable_timing -from core_clk -to scan_in [get_cells g_link*.u_framer]
    }
  } else {
    # flow: scan_en stays free, so that the chains' hold paths are repaired with the functional ones
    set_input_delay -clock core_clk 0.0 [get_ports scan_en]
    # flow: shift runs at 40 ns, so the chains need only their hold paths repaired here
    set_false_path -setup -to [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == SCD"]
    # flow: the framers' chain inputs alike
    set_false_path -setup -to [get_pins g_link*.u_framer/scan_in]
    set clock_names {}
    foreach object [all_clocks] {
      lappend clock_names [get_property $object name]
    }
    foreach clock $clock_names {
      set scan_pins [get_pins -quiet -of_objects [all_registers -cells -clock $clock] -filter "lib_pin_name == SCD"]
      set others [lsearch -all -inline -not -exact $clock_names $clock]
      if {[llength $scan_pins] && [llength $others]} {
        # flow: a chain link between two functional clocks runs on core_clk in shift, behind a lockup latch,
        # and is timed there
        set_false_path -from [get_clocks $others] -to $scan_pins
      }
    }
  }
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# scan interface: the tester's 10 ns of the 40 ns period
if {$test} {
  set_input_delay -clock core_clk -max 10.0 [all_inputs -no_clocks]
  set_input_delay -clock core_clk -min 0.0 [all_inputs -no_clocks]
  set_output_delay -clock core_clk -max 10.0 [all_outputs]
  set_output_delay -clock core_clk -min 0.0 [all_outputs]
  # The forwarded clock pads carry no chain and are not strobed in shift or capture. Their registers toggle on
  # the falling edge, half a period before the tester's strobe.
  set_false_path -to [get_ports link_clk*]
}

if {!$test} {
  # TTC interface, timed at the pins
  set_input_delay -clock ttc_clk -max 10.0 [get_ports ttc_data*]
  set_input_delay -clock ttc_clk -min 2.0 [get_ports ttc_data*]

  # ring interface, timed at the pins
  set_input_delay -clock ring_clk -max 45.0 [get_ports ring_in]
  set_input_delay -clock ring_clk -min 0.0 [get_ports ring_in]
  set_output_delay -clock ring_clk -max 88.0 [get_ports {ring_out status*}]
  set_output_delay -clock ring_clk -min 0.0 [get_ports {ring_out status*}]

  # links: each data pad within 1.0 ns of its forwarded clock, on both edges
  foreach group {0 1} {
    set data {}
    for {set link [expr {8 * $group}]} {$link < 8 * $group + 8} {incr link} {
      lappend data "link_data\[$link\]"
    }
    set data [get_ports $data]
    set_output_delay -clock link_fwd_clk${group}_rise -max -1.0 $data
    set_output_delay -clock link_fwd_clk${group}_rise -min 1.0 $data
    if {$mode ne "flow"} {
      set_output_delay -clock link_fwd_clk${group}_fall -clock_fall -max -1.0 -add_delay $data
      set_output_delay -clock link_fwd_clk${group}_fall -clock_fall -min 1.0 -add_delay $data
    }

    # a data pad and its clock pad change on the same divided-clock edge, so that edge is compared
    set_multicycle_path 0 -setup -from [get_clocks link_div_clk$group] -to $data
    # the hold side of the same comparison
    set_multicycle_path -1 -hold -from [get_clocks link_div_clk$group] -to $data
    if {$mode ne "flow"} {
      # the rising register sends the A half against the clock's rising edge, never against its falling edge
      set_false_path -rise_from [get_clocks link_div_clk$group] -to [get_clocks link_fwd_clk${group}_fall]
    }
    # the falling register sends the B half against the clock's falling edge, never against its rising edge
    set_false_path -fall_from [get_clocks link_div_clk$group] -to [get_clocks link_fwd_clk${group}_rise]
  }

  # chip reset: asserted asynchronously, released through each domain's reset synchronizer
  set_max_delay $core_period -from [get_ports rst_n]
  # the release is synchronized in every domain, so the pin has no hold relation
  set_false_path -hold -from [get_ports rst_n]

  # The core's hard reset enters the output stage's synchronizers on the divided clocks, whose trees run
  # about 2 ns late. The dividers are held in reset by the same signal, so no divided edge follows its
  # release within one core cycle, and the removal check is dropped there; recovery is kept.
  set_false_path -hold -to [get_pins {g_link_reset*.u_sync.first_stage_reg/RESET_B g_link_reset*.u_sync.second_stage_reg/RESET_B}]
}

# SRAM read: the read register captures two core cycles after the read clock edge (6.4 ns clock-to-output
# at the slow corner), and the schedule issues no other read of that bank in between
set_multicycle_path 2 -setup -from [get_cells u_schedule.g_bank*.u_bank.u_sram]
# the hold side of the SRAM read multicycle
set_multicycle_path 1 -hold -from [get_cells u_schedule.g_bank*.u_bank.u_sram]

# the SRAM views give their outputs a limit of 6.4e-14 pF, a unit slip for the 64 fF that their tables reach
set_max_capacitance 0.064 [get_pins u_schedule.g_bank*.u_bank.u_sram/A_DOUT*]

# crossings between core_clk and the asynchronous ttc_clk and ring_clk: every path enters a synchronizer or is
# qualified by one, so it is bounded to one core cycle
if {!$test} {
  # TTC entries and write pointer into core_clk
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks ttc_clk] -to [get_clocks core_clk]
  # asynchronous, no hold relation
  set_false_path -hold -from [get_clocks ttc_clk] -to [get_clocks core_clk]
  # TTC reset control from core_clk
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ttc_clk]
  # asynchronous, no hold relation
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ttc_clk]
  # ring request into core_clk
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  # asynchronous, no hold relation
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  # acknowledge, response and status into ring_clk
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  # asynchronous, no hold relation
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}
