# top: wire capacitance of the flow's estimates, per routing layer, from the extraction of a routed top.
#
# The platform's values (setRC.tcl, correlated on small blocks) read Metal4 at 0.166 and Metal5 at 0.086 fF/um.
# Fitted on the release 1.0 top by flow/wire_rc_fit.py (runs/wire_rc_calibration.rst: least squares of each
# signal net's extracted capacitance on its routed length per layer, 5,081 nets of 30 um or more), the kit's
# rules give 0.164, 0.166, 0.191 and 0.181 fF/um on Metal2 to Metal5 at nominal, and the slow corner takes 1.12
# times that, as flow/extract.tcl states it. The long nets between the SRAM channels run on Metal4 and Metal5,
# and repair on the global routes read them 1.1 ns faster than the extraction did. The values below are the
# slow corner's, since the flow repairs setup there; the placement estimate takes the average over the routed
# length, 0.182 fF/um at nominal. Resistance stays the platform's, which lies above the extraction's.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
foreach {layer nominal} {Metal2 0.1642 Metal3 0.1663 Metal4 0.1910 Metal5 0.1812} {
  if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance" $rc_text -> resistance]} {
    error "no resistance for $layer in the platform's setRC.tcl"
  }
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$nominal * 1.12e-3}]
}
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance} $rc_text -> resistance]} {
  error "no signal wire resistance in the platform's setRC.tcl"
}
set_wire_rc -signal -resistance $resistance -capacitance [expr {0.1819 * 1.12e-3}]
