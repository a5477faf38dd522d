# top: antenna diodes at the pins whose gates the router's antenna check cannot judge in full.
# - Each input of a framer: the framer abstract states no antenna areas, so check_antennas and repair_antennas
#   see neither the framer's own wire nor its gates.
# - Each standard-cell input that a framer output drives: the framer's driver joins the net only at the pin's
#   layer, so the top's lower metal on that net has no driver that the router's check can count.
# - Each SRAM input driven by logic: the SRAM's own wire takes up to 41% of the kit's limit, and repair_antennas
#   leaves some of these nets over the rule once that wire is counted. Inputs tied by a tie cell are left out, as
#   the tie cell's own diffusion stands on the net.
# Every such pin has a diode (ANTENNA_CELL) on its own net within PIN_DIODE_DISTANCE of it. The diodes are placed
# before global routing; each later repair that puts a buffer in front of such a pin leaves the diode on the
# driver's side, so pin_diodes_mend, called after each repair ahead of legalisation, moves an unused diode of its
# own at the pin onto the pin's new net, or places a new one.

proc pin_diode_is_diode {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc pin_diode_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $x $y]
}

proc pin_diode_input {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND ANALOG}}]
}

proc pin_diode_net_ok {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

# the pins that want a diode beside them, each as {iterm x y} in database units
proc pin_diode_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "link_framer"} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![pin_diode_net_ok $net]} {
          continue
        }
        if {[pin_diode_input $iterm]} {
          lappend pins [list $iterm {*}[pin_diode_point $iterm]]
        } elseif {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          foreach load [$net getITerms] {
            set cell [$load getInst]
            if {$cell ne $inst && [pin_diode_input $load] && ![pin_diode_is_diode $cell]
                && ![[$cell getMaster] isBlock]} {
              lappend pins [list $load {*}[pin_diode_point $load]]
            }
          }
        }
      }
    } elseif {$master eq $::env(SRAM)} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![pin_diode_net_ok $net] || ![pin_diode_input $iterm]} {
          continue
        }
        set tied 0
        foreach other [$net getITerms] {
          if {[[$other getMTerm] getIoType] eq "OUTPUT"
              && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            set tied 1
          }
        }
        if {!$tied} {
          lappend pins [list $iterm {*}[pin_diode_point $iterm]]
        }
      }
    }
  }
  return $pins
}

# Gives every such pin a diode on its net within PIN_DIODE_DISTANCE: an unused diode of this script's within
# that distance is moved onto the pin's net, else a new one named PREFIX_N is placed at the pin. New diodes are
# left PLACED at the pin for the caller's legalisation. Returns the counts of pins, moved and new diodes.
proc pin_diodes_mend {block prefix} {
  set limit [ord::microns_to_dbu $::env(PIN_DIODE_DISTANCE)]
  set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
  if {$master eq "NULL"} {
    error "no cell $::env(ANTENNA_CELL)"
  }
  # diodes by net, and this script's own diodes by location
  set on_net {}
  set own {}
  foreach inst [$block getInsts] {
    if {![pin_diode_is_diode $inst]} {
      continue
    }
    set iterm [$inst findITerm A]
    set net [$iterm getNet]
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$net ne "NULL"} {
      dict lappend on_net [$net getId] [list $inst {*}$point]
    }
    if {[string match pin_diode_* [$inst getName]]} {
      lappend own [list $inst {*}$point]
    }
  }
  # pins that already have a diode beside them on their own net; that diode is in use
  set used {}
  set wanting {}
  set pins [pin_diode_pins $block]
  foreach pin $pins {
    lassign $pin iterm x y
    set best ""
    set best_distance $limit
    set id [[$iterm getNet] getId]
    if {[dict exists $on_net $id]} {
      foreach diode [dict get $on_net $id] {
        lassign $diode inst dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance <= $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      lappend wanting $pin
    } else {
      dict set used [$best getName] 1
    }
  }
  # the rest take the nearest unused diode of this script's, or a new one
  set moved 0
  set placed 0
  foreach pin $wanting {
    lassign $pin iterm x y
    set best ""
    set best_distance $limit
    foreach diode $own {
      lassign $diode inst dx dy
      if {[dict exists $used [$inst getName]]} {
        continue
      }
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance <= $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      set diode_pin [$best findITerm A]
      $diode_pin disconnect
      $diode_pin connect [$iterm getNet]
      incr moved
    } else {
      for {set index 0} {[$block findInst ${prefix}_$index] ne "NULL"} {incr index} {}
      set best [odb::dbInst_create $block $master ${prefix}_$index]
      $best setLocation $x $y
      $best setPlacementStatus PLACED
      [$best findITerm A] connect [$iterm getNet]
      incr placed
    }
    dict set used [$best getName] 1
  }
  puts "pin diodes: [llength $pins] pins, [expr {[llength $pins] - [llength $wanting]}] with a diode, $moved diodes moved to the pin's net, $placed placed"
  return [list [llength $pins] $moved $placed]
}

# Reports each such pin without a diode on its net within PIN_DIODE_DISTANCE, and stops on one where STOP is set.
# The post-route sessions only report it, so that a miss still reaches sign-off; check-pin-diodes judges.
proc pin_diodes_check {block stop} {
  set limit [ord::microns_to_dbu $::env(PIN_DIODE_DISTANCE)]
  set on_net {}
  foreach inst [$block getInsts] {
    if {[pin_diode_is_diode $inst] && [[$inst findITerm A] getNet] ne "NULL"} {
      set box [$inst getBBox]
      dict lappend on_net [[[$inst findITerm A] getNet] getId] \
        [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set pins [pin_diode_pins $block]
  if {[llength $pins] == 0} {
    error "pin diodes: no framer or SRAM pin found"
  }
  set missing {}
  set farthest 0
  foreach pin $pins {
    lassign $pin iterm x y
    set nearest ""
    set id [[$iterm getNet] getId]
    if {[dict exists $on_net $id]} {
      foreach point [dict get $on_net $id] {
        lassign $point dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
    if {$nearest ne "" && $nearest <= $limit} {
      set farthest [expr {max($farthest, $nearest)}]
    } else {
      set where [expr {$nearest eq "" ? "no diode on the net" : [format "nearest diode at %.1f um" [ord::dbu_to_microns $nearest]]}]
      lappend missing "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] (net [[$iterm getNet] getName]): $where"
    }
  }
  puts [format "pin diodes: %d pins, %d with a diode on their net within %.1f um, the farthest of those at %.1f um" \
    [llength $pins] [expr {[llength $pins] - [llength $missing]}] $::env(PIN_DIODE_DISTANCE) [ord::dbu_to_microns $farthest]]
  if {[llength $missing] > 0} {
    puts "FAIL pins without a diode beside them: [llength $missing]"
    puts [join $missing \n]
    if {$stop} {
      error "[llength $missing] pins without a diode on their net within $::env(PIN_DIODE_DISTANCE) um"
    }
  }
}

# a database of its own, when named
if {[info exists ::env(PIN_DIODES_INPUT)]} {
  read_db $::env(PIN_DIODES_INPUT)
  pin_diodes_check [ord::get_db_block] 1
}
