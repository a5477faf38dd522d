source flow/common.tcl
open_stage $::env(INPUT)

# swapped before the grid is built, because scan_replace crashes after it on this kit
set plain [llength [get_cells -quiet -filter "ref_name =~ sg13g2_dfrbp*"]]
scan_replace

# scan flops take the clock gates' test enable; until the chains are stitched each scan input takes
# its own flop's output, so that no input floats and no endpoint is left unconstrained
set block [ord::get_db_block]
set enables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend enables [[[$inst findITerm SCE] getNet] getName]
  }
}
set enables [lsort -unique $enables]
if {[llength $enables] != 1} {
  error "the clock gates take their test enable from [llength $enables] nets: $enables"
}
set enable [$block findNet [lindex $enables 0]]
set scan 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    incr scan
  }
}
puts "scan flops $scan, plain flops before $plain"
if {$scan != $plain} {
  error "scan_replace swapped $scan of $plain flops"
}

write_stage scan
