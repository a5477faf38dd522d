source flow/common.tcl
open_stage pdn
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# The revision bits keep their own tie cells, one of each level a bit, so that a metal change can set any
# revision; dont_touch keeps the tie repair and the resizer off them.
set revision_ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_regs.u_revision.* [$inst getName]]} {
    lappend revision_ties $inst
    $inst setDoNotTouch 1
  }
}
if {$level eq "glazingbar" && [llength $revision_ties] != 8} {
  error "[llength $revision_ties] revision tie cells, expected 8"
}

# one tie cell for each load, placed beside it
repair_tie_fanout -separation 10 sg13g2_tielo/L_LO
repair_tie_fanout -separation 10 sg13g2_tiehi/L_HI

# ports of the block get their own buffers; at the top the pads are the buffers
if {$level eq "link_framer"} {
  buffer_ports -inputs -outputs
}

set density [expr {$level eq "link_framer" ? $::env(FRAMER_PLACE_DENSITY) : $::env(TOP_PLACE_DENSITY)}]
global_placement -timing_driven -density $density

# each bit's pair of tie cells beside the read multiplexer gate that takes the bit
set revision_bits 0
foreach inst $revision_ties {
  set name [$inst getName]
  set bit [string range $name 0 [string last . $name]]
  set load ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink isInputSignal]} {
          set load [$sink getInst]
        }
      }
    }
  }
  if {$load eq ""} {
    continue
  }
  incr revision_bits
  set box [$load getBBox]
  set x [$box xMin]
  set y [$box yMin]
  foreach tie $revision_ties {
    if {[string first $bit [$tie getName]] == 0} {
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set x [expr {$x + [[$tie getMaster] getWidth]}]
    }
  }
}
if {$revision_bits != [llength $revision_ties] / 2} {
  error "$revision_bits revision bits reach a gate, expected [expr {[llength $revision_ties] / 2}]"
}

# spare groups go in after global placement, so that their flops are stitched like any register
source flow/spares.tcl
source flow/scan_stitch.tcl

estimate_parasitics -placement

# The flow holds test_mode at 0, which makes the scan enable behind it a constant that repair passes over. The
# electrical repair runs with test_mode free, so that the scan enable and test_mode nets get their buffer trees.
if {$level eq "glazingbar"} {
  unset_case_analysis [get_ports test_mode]

  # The later sessions time with test_mode held, so none of them sees the slew of its pad's net, which sign-off
  # judges in both modes (1.22 ns against 1.2 on a trial where the pad drove 1.4 mm of wire). The pad drives a
  # buffer at the core edge in front of it.
  set pad [[ord::get_db_block] findInst u_pad_test_mode]
  set net [[$pad findITerm p2c] getNet]
  set core [[ord::get_db_block] getCoreArea]
  set pad_box [$pad getBBox]
  set x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins [lmap load $loads {get_property $load full_name}] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name test_mode_pad_buffer \
    -net_name test_mode_core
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
