# a routed top with the diodes beside one framer input pin taken off the pin's net
read_db $::env(PIN_DIODES_CUT)
source flow/pin_diodes.tcl
set block [ord::get_db_block]
set limit [ord::microns_to_dbu $::env(PIN_DIODE_DISTANCE)]
set cut ""
foreach pin [pin_diode_pins $block] {
  lassign $pin iterm x y
  if {[[[$iterm getInst] getMaster] getName] ne "link_framer"} {
    continue
  }
  set diodes {}
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    set box [$inst getBBox]
    if {[pin_diode_is_diode $inst]
        && abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) <= $limit} {
      lappend diodes $other
    }
  }
  if {[llength $diodes] > 0} {
    foreach diode $diodes {
      $diode disconnect
    }
    set cut "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    break
  }
}
if {$cut eq ""} {
  error "no framer input with a diode beside it"
}
puts "cut $cut"
pin_diodes_check $block 1
