# Decaps on a routed database. Every decap is taken out before new and resized cells are legalised or diodes are
# placed, and put back afterwards wherever no cell went, so the new cells land where they would without decaps
# and only the decaps at their sites are lost.

proc decap_take_out {block} {
  set decaps {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $::env(DECAP_CELLS) [$master getName]]} {
      lappend decaps [list [$inst getName] $master [$inst getOrient] [$box xMin] [$box yMin] \
        [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    } else {
      dict set cells [$inst getName] [list [$master getName] [$box xMin] [$box yMin]]
    }
  }
  puts "decap: [llength $decaps] taken out"
  return [list $decaps $cells]
}

proc decap_put_back {block saved} {
  lassign $saved decaps cells

  # cells that are new, resized or moved since, by row
  set changed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [$master getName] [$box xMin] [$box yMin]]} {
      dict lappend changed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set removed 0
  foreach decap $decaps {
    lassign $decap name master orient x y status
    set clear 1
    if {[dict exists $changed $y]} {
      foreach span [dict get $changed $y] {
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
  puts "decap: [expr {[llength $decaps] - $removed}] put back, $removed removed where cells were placed"
  return $removed
}
