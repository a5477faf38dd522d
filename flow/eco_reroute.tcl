# cells and connections of a routed database ahead of an edit, and the nets that the edit changed

proc connections {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [connections $net]
    }
  }
  return $pins
}

# nets whose pins changed or moved
proc changed_nets {block places pins} {
  set changed_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [connections $net]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set was [expr {[dict exists $places [$inst getName]] ? [dict get $places [$inst getName]] : ""}]
      if {$was ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        set changed 1
      }
    }
    if {$changed} {
      lappend changed_nets $net
    }
  }
  return $changed_nets
}

proc unroute {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
