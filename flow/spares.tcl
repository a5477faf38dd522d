set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set tie_loads $::env(SPARE_TIE_LOADS)

proc plain {name} {
  string map {\\ ""} $name
}

# cells of a group: kind, master and count
set kinds {}
foreach item [level_setting SPARE_CELLS] {
  lassign [split $item :] kind name count
  set master [$db findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    error "spare cell $name is not in the library"
  }
  lappend kinds [list $kind $master $count]
}

# ungated clock roots: the port (behind its pad at the top) and the test multiplexers of ttc_clk and ring_clk
set clock_nets [dict create]
set port_net [[$block findBTerm core_clk] getNet]
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set port_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
dict set clock_nets core $port_net
foreach clock {ttc ring} {
  set mux [$block findInst u_${clock}_clock_mux.u_mux]
  if {$mux ne "NULL" && $mux ne ""} {
    dict set clock_nets $clock [[$mux findITerm X] getNet]
  }
}

# scan enable, as the clock gates take it
set enable ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set enable [[$inst findITerm SCE] getNet]
    break
  }
}
if {$enable eq ""} {
  error "no clock gate gives the scan enable net"
}

# standard cells by plain name, and the rows
set cells {}
foreach inst [$block getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]]} {
    lappend cells [list [plain [$inst getName]] $inst]
  }
}
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  lappend rows [list $y [$row getOrient] [[$row getSite] getWidth]]
  set row_height [[$row getSite] getHeight]
}
set rows [lsort -unique -integer -index 0 $rows]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# lay a group's cells out in two rows centred on its anchor; detailed placement legalizes them
proc lay_out {insts x y} {
  set total 0
  foreach inst $insts {
    incr total [[$inst getMaster] getWidth]
  }
  set length [expr {($total + 1) / 2}]
  set site [lindex $::rows 0 2]
  set left [expr {max([$::core xMin], min([$::core xMax] - $length, $x - $length / 2))}]
  set left [expr {[$::core xMin] + ($left - [$::core xMin]) / $site * $site}]
  set index 0
  for {set i 0} {$i < [llength $::rows]} {incr i} {
    if {abs([lindex $::rows $i 0] - $y) < abs([lindex $::rows $index 0] - $y)} {
      set index $i
    }
  }
  set index [expr {min($index, [llength $::rows] - 2)}]
  set cursor $left
  foreach inst $insts {
    if {$cursor - $left + [[$inst getMaster] getWidth] > $length + $site && $index < [llength $::rows] - 1} {
      incr index
      set cursor $left
    }
    lassign [lindex $::rows $index] row_y orient
    $inst setOrient $orient
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
  }
}

# tie cells of one value for a group's pins, each within the fanout limit
proc tie_off {group value pins} {
  set master [$::db findMaster sg13g2_tie$value]
  set ties {}
  for {set first 0} {$first < [llength $pins]} {incr first $::tie_loads} {
    set n [llength $ties]
    set tie [odb::dbInst_create $::block $master spare_${group}_tie$value$n]
    set net [odb::dbNet_create $::block spare_${group}_${value}$n]
    [$tie findITerm [string toupper L_$value]] connect $net
    foreach iterm [lrange $pins $first [expr {$first + $::tie_loads - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ties $tie
  }
  return $ties
}

set report [open $level_dir/spares.rpt w]
puts $report [format "%-10s %-6s %9s %9s %6s %9s  %s" group clock x y cells "area um2" anchor]
set spare_area 0.0
set spare_count 0
set groups 0
set input [open flow/spares.tsv]
foreach line [split [read $input] "\n"] {
  if {$line eq "" || [string match level\t* $line]} {
    continue
  }
  lassign [split $line \t] group_level group pattern part band clock
  if {$group_level ne $level} {
    continue
  }

  # anchor: centre of the matching cells, or of one part of them by height
  set found {}
  foreach cell $cells {
    if {[regexp -- $pattern [lindex $cell 0]]} {
      lappend found [list {*}[centre [lindex $cell 1]] [lindex $cell 1]]
    }
  }
  if {[llength $found] == 0} {
    error "spare group $group: no cell matches $pattern"
  }
  lassign [split $part /] piece pieces
  set found [lsort -integer -index 1 $found]
  set size [expr {[llength $found] / $pieces}]
  set found [lrange $found [expr {($piece - 1) * $size}] [expr {$piece == $pieces ? "end" : $piece * $size - 1}]]
  set x 0
  set y 0
  foreach item $found {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  set x [expr {$x / [llength $found]}]
  set y [expr {$y / [llength $found]}]

  # a group that serves a pair of macros stays within their height
  if {$band ne "-"} {
    set edges {}
    foreach inst [$block getInsts] {
      if {[regexp -- $band [plain [$inst getName]]]} {
        set box [$inst getBBox]
        lappend edges [$box yMin] [$box yMax]
      }
    }
    if {[llength $edges] == 0} {
      error "spare group $group: no instance matches $band"
    }
    set low [tcl::mathfunc::min {*}$edges]
    set high [tcl::mathfunc::max {*}$edges]
    set y [expr {max($low + 2 * $row_height, min($high - 3 * $row_height, $y))}]
  }

  if {![dict exists $clock_nets $clock]} {
    error "spare group $group: no ungated $clock clock at $level"
  }
  set clock_net [dict get $clock_nets $clock]

  # cells and their tie cells; each tie cell takes at most the fanout limit
  set insts {}
  set loads {}
  set high_pins {}
  foreach entry $kinds {
    lassign $entry kind master count
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${group}_$kind$n]
      lappend insts $inst
      if {$kind eq "diode"} {
        continue
      }
      if {[string match sg13g2_sdfrbp* [$master getName]]} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect [odb::dbNet_create $block spare_${group}_${kind}${n}_q]
        [$inst findITerm Q] connect [[$inst findITerm SCD] getNet]
        lappend loads [$inst findITerm D]
        lappend high_pins [$inst findITerm RESET_B]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
    }
  }
  set ties [concat [tie_off $group lo $loads] [tie_off $group hi $high_pins]]

  # supply pins first, since global connections pass over cells held untouched
  global_connect

  # Gates and tie cells are held against repair, like the tie nets. The flops stay free, because the tree builder
  # stops at a register that it may not touch.
  foreach inst [concat $ties $insts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  lay_out [concat [lrange $ties 0 0] $insts [lrange $ties 1 end]] $x $y

  set area 0.0
  foreach inst [concat $insts $ties] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  set spare_area [expr {$spare_area + $area}]
  incr spare_count [expr {[llength $insts] + [llength $ties]}]
  incr groups
  puts $report [format "%-10s %-6s %9.2f %9.2f %6d %9.1f  %s (%s)" $group $clock [expr {double($x) / $units}] \
    [expr {double($y) / $units}] [expr {[llength $insts] + [llength $ties]}] $area $pattern $part]
}
close $input
if {$groups == 0} {
  error "no spare groups for $level"
}
puts $report [format "\n%d groups, %d cells, %.1f um2" $groups $spare_count $spare_area]
close $report
puts [format "spare cells: %d groups, %d cells, %.1f um2" $groups $spare_count $spare_area]
