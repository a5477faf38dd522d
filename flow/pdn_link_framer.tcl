source flow/common.tcl
open_stage scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# supply pins on TopMetal1, which the top reaches from its TopMetal2 straps
define_pdn_grid -name framer -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid framer -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid framer -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch $::env(FRAMER_STRAP_PITCH) -offset 10
add_pdn_connect -grid framer -layers {Metal1 TopMetal1}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_stage pdn
