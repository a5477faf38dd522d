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
set end_x [expr {([$core xMin] + [$core xMax]) / 2}]
set end_y [expr {([$core yMin] + [$core yMax]) / 2}]
set count [expr {int(ceil(double(abs($end_x - $start_x) + abs($end_y - $start_y)) / $step)) + 1}]
set master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
set sinks {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm getInst] ne $pad} {
    lappend sinks $iterm
  }
}
set input_net $pad_net
for {set index 0} {$index < $count} {incr index} {
  set fraction [expr {$count > 1 ? double($index) / ($count - 1) : 1.0}]
  set buffer [odb::dbInst_create $block $master core_clk_trunk_$index]
  $buffer setLocation [expr {int($start_x + $fraction * ($end_x - $start_x))}] \
    [expr {int($start_y + $fraction * ($end_y - $start_y))}]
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
