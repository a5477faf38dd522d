# modes func and shift for sign-off; the flow leaves the test inputs free so that shift paths are repaired too
source /opt/signoff/sdc.tcl
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# core_clk
set period [expr {$mode eq "shift" ? 40.0 : 8.316}]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test inputs by mode
switch $mode {
  func {
    # functional mode never shifts
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # shift holds the core reset released, as the top's reset bypass does in test mode
    set_case_analysis 1 [get_ports core_rst_n]
    # shift mode is defined by the enable
    set_case_analysis 1 [get_ports scan_en]
  }
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# ports: every input and output is registered inside, and the top's registers sit at the framer column
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_load 0.02 $outputs

# the top's distribution registers drive the inputs; the abstract is written without a driver, because
# its timing views would otherwise count the driver into every arc
if {$mode ne "flow"} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

set budget [expr {$mode eq "shift" ? 10.0 : 4.0}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs
