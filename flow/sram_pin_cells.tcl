# SRAM-pin delay cells (hold_sram*) against ECO_SRAM_PIN_DISTANCE, from the cell's centre to the SRAM pin that it
# drives; a cell farther away drives the pin through a long wire, which is what the cell is there to avoid. The
# post-route sessions only report it, so that a miss still reaches sign-off, and check-sram-pin-cells judges the
# repaired top.
proc sram_pin_cells {block stop} {
  set limit $::env(ECO_SRAM_PIN_DISTANCE)
  set count 0
  set worst 0.0
  set far {}
  foreach inst [$block getInsts] {
    if {![string match hold_sram* [$inst getName]]} {
      continue
    }
    # a later session can put its own cell between an earlier one and the pin
    set pin ""
    set stage $inst
    for {set depth 0} {$pin eq "" && $stage ne "" && $depth < 8} {incr depth} {
      set next ""
      foreach iterm [$stage getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          if {[[[$load getInst] getMaster] getName] eq $::env(SRAM)} {
            set pin $load
          } elseif {[string match hold_sram* [[$load getInst] getName]]} {
            set next [$load getInst]
          }
        }
      }
      set stage $next
    }
    if {$pin eq ""} {
      error "SRAM-pin delay cell [$inst getName] drives no SRAM pin"
    }
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      error "no shape for the SRAM pin of [$inst getName]"
    }
    set box [$inst getBBox]
    set distance [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
    incr count
    set worst [expr {max($worst, $distance)}]
    if {$distance > $limit} {
      lappend far [format "  %s at %.1f um from %s/%s" [$inst getName] $distance [[$pin getInst] getName] \
        [[$pin getMTerm] getName]]
    }
  }
  puts [format "SRAM-pin delay cells: %d, farthest %.1f um from its pin, limit %.1f um" $count $worst $limit]
  if {[llength $far] > 0} {
    puts "FAIL SRAM-pin delay cells beyond the limit: [llength $far]"
    puts [join $far \n]
    if {$stop} {
      error "[llength $far] SRAM-pin delay cells farther than $limit um from their pins"
    }
  }
}

# a database of its own, when named
if {[info exists ::env(SRAM_PIN_CELLS_INPUT)]} {
  read_db $::env(SRAM_PIN_CELLS_INPUT)
  sram_pin_cells [ord::get_db_block] 1
}
