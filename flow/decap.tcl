# decoupling cells in the free sites, ahead of detailed routing, so that the router sees their Metal1
set block [ord::get_db_block]
set share $::env(DECAP_SHARE)
set masters {}
foreach {name capacitance} $::env(DECAP_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "decap cell $name is not in the kit"
  }
  lappend masters [list $master $capacitance]
}
set masters [lsort -decreasing -integer -command {apply {{a b} {
  expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}
}}} $masters]

# keep-outs: a band outside the pin edge of every SRAM and framer, and the placement blockages
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq $::env(SRAM)} {
    set band [ord::microns_to_dbu $::env(DECAP_SRAM_BAND)]
  } elseif {[$master getName] eq "link_framer"} {
    set band [ord::microns_to_dbu $::env(DECAP_FRAMER_BAND)]
  } else {
    error "no decap keep-out for macro [$inst getName] ([$master getName])"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK}} {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $pins] == 0} {
    error "macro [$inst getName] has no signal pin"
  }
  set low_x [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]
  set low_y [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
  set high_x [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]
  set high_y [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]
  set box [$inst getBBox]
  set gaps [dict create \
    south [expr {$low_y - [$box yMin]}] north [expr {[$box yMax] - $high_y}] \
    west [expr {$low_x - [$box xMin]}] east [expr {[$box xMax] - $high_x}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  set x0 [expr {[$box xMin] - $band}]
  set x1 [expr {[$box xMax] + $band}]
  set y0 [expr {[$box yMin] - $band}]
  set y1 [expr {[$box yMax] + $band}]
  switch $edge {
    south {set rect [list $x0 $y0 $x1 [$box yMin]]}
    north {set rect [list $x0 [$box yMax] $x1 $y1]}
    west {set rect [list $x0 $y0 [$box xMin] $y1]}
    east {set rect [list [$box xMax] $y0 $x1 $y1]}
  }
  lappend keepouts $rect
  puts [format "decap keep-out %-40s %-5s edge (%.2f %.2f) (%.2f %.2f) um" [$inst getName] $edge \
    {*}[lmap value $rect {ord::dbu_to_microns $value}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# cells by row
set occupied {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Each gap between cells keeps a share of (1 - DECAP_SHARE) of its sites free, split between its two ends, with
# the decaps in its middle. Resized and new cells of the later sessions then find room beside their neighbours,
# and no decap abuts a logic cell.
set index 0
set placed {}
set free_sites 0
foreach row [$block getRows] {
  set site [[$row getSite] getWidth]
  set box [$row getBBox]
  set row_x [$box xMin]
  set row_y [$box yMin]
  set blocked [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
  foreach rect $keepouts {
    if {[lindex $rect 1] < [$box yMax] && [lindex $rect 3] > $row_y} {
      lappend blocked [list [lindex $rect 0] [lindex $rect 2]]
    }
  }
  lappend blocked [list [$box xMax] [$box xMax]]
  set start $row_x
  foreach span [lsort -integer -index 0 $blocked] {
    if {$start >= [$box xMax]} {
      break
    }
    lassign $span low high
    set low [expr {min($low, [$box xMax])}]
    set first [expr {$row_x + (($start - $row_x + $site - 1) / $site) * $site}]
    set sites [expr {($low - $first) / $site}]
    if {$sites > 0} {
      incr free_sites $sites
    }
    set start [expr {max($start, $high)}]
    set target [expr {int($share * $sites)}]
    set cells {}
    set width 0
    foreach entry $masters {
      set master [lindex $entry 0]
      set size [expr {[$master getWidth] / $site}]
      while {$width + $size <= $target && $width + $size + 2 <= $sites} {
        lappend cells $master
        incr width $size
      }
    }
    set x [expr {$first + (($sites - $width) / 2) * $site}]
    foreach master $cells {
      set cell [odb::dbInst_create $block $master decap_$index]
      $cell setOrient [$row getOrient]
      $cell setLocation $x $row_y
      $cell setPlacementStatus PLACED
      incr x [$master getWidth]
      incr index
      dict incr placed [$master getName]
    }
  }
}
global_connect

# count, area and capacitance between VDD and VSS
set area 0.0
set capacitance 0.0
set decap_sites 0
foreach entry $masters {
  lassign $entry master per_cell
  set name [$master getName]
  set count [expr {[dict exists $placed $name] ? [dict get $placed $name] : 0}]
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set area [expr {$area + $count * $cell_area}]
  set capacitance [expr {$capacitance + $count * $per_cell}]
  incr decap_sites [expr {$count * [$master getWidth] / [[[lindex [$block getRows] 0] getSite] getWidth]}]
  puts [format "decap %-16s %6d cells %10.1f um2 %9.1f pF" $name $count [expr {$count * $cell_area}] \
    [expr {$count * $per_cell / 1000.0}]]
}
puts [format "decap total %d cells, %.1f um2, %.1f pF between VDD and VSS, %d of %d free sites outside the keep-outs (%.1f%%)" \
  $index $area [expr {$capacitance / 1000.0}] $decap_sites $free_sites [expr {100.0 * $decap_sites / max($free_sites, 1)}]]
check_placement -verbose
