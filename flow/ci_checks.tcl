source flow/common.tcl
open_stage place
set report [open $level_dir/ci_checks.rpt w]
set failures 0

proc result {name problems} {
  upvar report report failures failures
  if {[llength $problems]} {
    incr failures
    puts $report "FAIL $name ([llength $problems])"
    foreach problem [lrange $problems 0 19] {
      puts $report "  $problem"
    }
  } else {
    puts $report "pass $name"
  }
}

# constraints: every command matches something
set problems {}
if {[catch {read_constraints} message]} {
  lappend problems $message
}
result "constraints read without unmatched names" $problems
estimate_parasitics -placement

# endpoints: check_setup, where a forwarded clock port counts as a clock source and not as a data endpoint
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set log [utl::redirectStringEnd]
set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend forwarded [get_full_name $source]
  }
}
set problems {}
set section ""
foreach line [split $log "\n"] {
  if {[regexp {^Warning: (.*)} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || ([string match "*unconstrained endpoint*" $section] && $name in $forwarded)} {
    continue
  }
  lappend problems "$section $name"
}
result "check_setup clean" $problems

# macros: placed and fixed, inside the core, on the manufacturing grid, not overlapping
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
result "[llength $macros] macros legal" $problems

# standard cells: legal placement
set problems {}
if {[catch {check_placement -verbose} message]} {
  lappend problems $message
}
result "check_placement" $problems

# supplies: every supply pin on a net, and every net's shapes joined to the grid
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "$net: $message"
  }
}
result "supply pins connected" $problems

close $report
if {$failures} {
  error "$failures of the continuous-integration checks failed, see $level_dir/ci_checks.rpt"
}
