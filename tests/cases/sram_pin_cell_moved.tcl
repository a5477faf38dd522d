# a routed top with its first SRAM-pin delay cell moved 100 um east, off its pin
read_db $::env(SRAM_PIN_CELLS_MOVED)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold_sram* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [ord::microns_to_dbu 100]}] $y
    break
  }
}
source flow/sram_pin_cells.tcl
sram_pin_cells [ord::get_db_block] 1
