# top: a root buffer beside the core_clk pad and a trunk of equal buffers to the core centre, below which the
# tree builder balances every sink
set block [ord::get_db_block]
set pad [$block findInst u_pad_core_clk]
set pad_net [[$pad findITerm p2c] getNet]
set core [$block getCoreArea]
set step [ord::microns_to_dbu $::env(CTS_TRUNK_STEP)]
set margin [ord::microns_to_dbu 20]
set start_x [expr {max([$core xMin] + $margin, [lindex [$pad getLocation] 0])}]
set start_y [expr {[$core yMin] + $margin}]
set end_y [expr {([$core yMin] + [$core yMax]) / 2}]

# A trunk drawn straight across the SRAM column, which blocks the lower metals, was routed at up to 4.5 times
# its span. The trunk runs north in the strip west of the column to the first channel, east along that
# channel, and north beside the column and the read band to the centre row.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM)} {
    lappend srams [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getBBox] xMax]]
  }
}
set srams [lsort -integer -index 0 $srams]
set channel_y [expr {([lindex $srams 0 1] + [lindex $srams 1 0]) / 2}]
set column_x [tcl::mathfunc::max {*}[lmap box $srams {lindex $box 2}]]
foreach boundary [[$block findRegion read_path] getBoundaries] {
  set column_x [expr {max($column_x, [$boundary xMax])}]
}
set end_x [expr {$column_x + $margin}]
set corners [list [list $start_x $start_y] [list $start_x $channel_y] [list $end_x $channel_y] [list $end_x $end_y]]
set length [expr {abs($channel_y - $start_y) + abs($end_x - $start_x) + abs($end_y - $channel_y)}]
set count [expr {int(ceil(double($length) / $step)) + 1}]
set master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
set sinks {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm getInst] ne $pad} {
    lappend sinks $iterm
  }
}
set input_net $pad_net
for {set index 0} {$index < $count} {incr index} {
  set distance [expr {$count > 1 ? double($index) * $length / ($count - 1) : $length}]
  foreach {from to} [list {*}[lrange $corners 0 1] {*}[lrange $corners 1 2] {*}[lrange $corners 2 3]] {
    lassign $from x y
    lassign $to next_x next_y
    set leg [expr {abs($next_x - $x) + abs($next_y - $y)}]
    if {$distance <= $leg} {
      break
    }
    set distance [expr {$distance - $leg}]
  }
  set fraction [expr {$leg > 0 ? $distance / $leg : 0.0}]
  set buffer [odb::dbInst_create $block $master core_clk_trunk_$index]
  $buffer setLocation [expr {int($x + $fraction * ($next_x - $x))}] [expr {int($y + $fraction * ($next_y - $y))}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set input_net [odb::dbNet_create $block core_clk_trunk_net_$index]
  $input_net setSigType CLOCK
  [$buffer findITerm X] connect $input_net
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $input_net
}
puts "core_clk trunk: $count buffers to the core centre, [llength $sinks] sinks on core_clk_trunk_net_[expr {$count - 1}]"

# Placement leaves a clock gate beside the logic of its enable, up to 450 um from its registers, and the
# one-size gate cell then drives that distance. Each gate is moved to the centre of the registers that it
# clocks, so the tree below it starts there.
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set x 0
  set y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  if {$loads == 0} {
    continue
  }
  set box [$inst getBBox]
  $inst setLocation [expr {$x / $loads - [$box getDX] / 2}] [expr {$y / $loads - [$box getDY] / 2}]
  incr moved
}
puts "clock gates: $moved placed at their registers"
global_connect
detailed_placement -max_displacement {2000 200}
