# a routed top with one SRAM-pin delay cell that stands within the limit moved 100 um further off its pin
read_db $::env(SRAM_PIN_CELLS_MOVED)
set limit $::env(ECO_SRAM_PIN_DISTANCE)
set moved ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold_sram* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] ne $::env(SRAM)} {
        continue
      }
      lassign [$load getAvgXY] found x y
      set box [$inst getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set distance [ord::dbu_to_microns [expr {abs($centre - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
      if {$found && $distance <= $limit} {
        set step [ord::microns_to_dbu [expr {$centre >= $x ? 100 : -100}]]
        lassign [$inst getLocation] left bottom
        $inst setLocation [expr {$left + $step}] $bottom
        set moved [$inst getName]
      }
    }
  }
  if {$moved ne ""} {
    break
  }
}
if {$moved eq ""} {
  error "no SRAM-pin delay cell within $limit um of its pin"
}
puts "moved $moved"
source flow/sram_pin_cells.tcl
sram_pin_cells [ord::get_db_block] 1
