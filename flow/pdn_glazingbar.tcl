source flow/common.tcl
open_stage output

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring fed from the core supply pads, mesh on TopMetal1 and TopMetal2
set pitch $::env(GRID_PITCH)
set width $::env(GRID_WIDTH)
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $::env(CORE_RING_WIDTH) \
  -spacings $::env(CORE_RING_SPACING) -core_offsets 4 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $width -spacing 4 -pitch $pitch -offset 13.6 -extend_to_core_ring

# half the vertical pitch, so that every framer row is crossed by a pair of straps
add_pdn_stripe -grid core -layer TopMetal2 -width $width -spacing 4 -pitch [expr {$pitch / 2}] -offset 8 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across the Metal4 supply pins, joined to the TopMetal1 mesh above
define_pdn_grid -name sram -macro -cells $::env(SRAM) -grid_over_boundary -halo 1
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch $::env(SRAM_STRAP_PITCH) -offset 4
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# framers: their TopMetal1 pins taken up to the TopMetal2 straps
define_pdn_grid -name framer -macro -cells link_framer -grid_over_pg_pins
add_pdn_connect -grid framer -layers {TopMetal1 TopMetal2}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_stage pdn
