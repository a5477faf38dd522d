# Decaps on a routed database. Every decap is taken out before new and resized cells are legalised or diodes are
# placed, and put back afterwards wherever no cell stands, so the new cells land where they would without decaps
# and only the decaps at their sites are lost. A cell sized up before the decaps came out can reach over a
# neighbouring decap's site, so every cell counts at the put-back, not only the cells that moved.

proc decap_take_out {block} {
  set decaps {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $::env(DECAP_CELLS) [$master getName]]} {
      set box [$inst getBBox]
      lappend decaps [list [$inst getName] $master [$inst getOrient] [$box xMin] [$box yMin] \
        [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
  puts "decap: [llength $decaps] taken out"
  return $decaps
}

proc decap_put_back {block decaps} {
  # standard cells by row
  set spans {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set removed 0
  foreach decap $decaps {
    lassign $decap name master orient x y status
    set clear 1
    if {[dict exists $spans $y]} {
      foreach span [dict get $spans $y] {
        if {[lindex $span 0] < $x + [$master getWidth] && [lindex $span 1] > $x} {
          set clear 0
          break
        }
      }
    }
    if {!$clear} {
      incr removed
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  global_connect
  puts "decap: [expr {[llength $decaps] - $removed}] put back, $removed removed where cells stand"
  return $removed
}
