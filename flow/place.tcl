source flow/common.tcl
open_stage pdn
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# one tie cell for each load, placed beside it
repair_tie_fanout -separation 10 sg13g2_tielo/L_LO
repair_tie_fanout -separation 10 sg13g2_tiehi/L_HI

# ports of the block get their own buffers; at the top the pads are the buffers
if {$level eq "link_framer"} {
  buffer_ports -inputs -outputs
}

set density [expr {$level eq "link_framer" ? $::env(FRAMER_PLACE_DENSITY) : $::env(TOP_PLACE_DENSITY)}]
global_placement -timing_driven -density $density

# spare groups go in after global placement, so that their flops are stitched like any register
source flow/spares.tcl
source flow/scan_stitch.tcl

estimate_parasitics -placement

# The flow holds test_mode at 0, which makes the scan enable behind it a constant that repair passes over. The
# electrical repair runs with test_mode free, so that the scan enable and test_mode nets get their buffer trees.
if {$level eq "glazingbar"} {
  unset_case_analysis [get_ports test_mode]
}
repair_design
if {$level eq "glazingbar"} {
  set_case_analysis 0 [get_ports test_mode]
}
repair_timing -setup -skip_pin_swap -sequence "unbuffer,sizeup,swap,buffer" -setup_margin 0.1

detailed_placement
optimize_mirroring
check_placement -verbose

# tie cells and buffers added here join the supply nets
global_connect

report_design_area
write_stage place
