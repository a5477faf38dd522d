# Extraction as sign-off reads it. The database holds the 2 ohm vias that setRC.tcl gives the flow's estimates,
# a tenth of the kit's cut resistance, so every cut layer takes the technology LEF's value first. The kit's rules
# are nominal only, so the slow corner states their capacitance times 1.12 and the fast corner times 0.88
# through the SPEF's capacitance unit.
proc extract_spef {spef corner} {
  set lef [open $::env(TECH_LEF)]
  set layer ""
  foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set cut [[ord::get_db_tech] findLayer $layer]
      if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
        $cut setResistance $ohms
      }
    }
  }
  close $lef

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $spef

  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set file [open $spef]
  set text [read $file]
  close $file
  if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text]} {
    error "$spef: no capacitance unit of 1 PF to scale"
  }
  if {![regexp {\n\*D_NET } $text]} {
    error "$spef: no extracted net"
  }
  set file [open $spef w]
  puts -nonewline $file $text
  close $file
}

# a stage of its own ahead of the routed top's timing repair, since extraction rewrites the wires' encoding,
# which the detailed router then rejects (DRT-1010)
if {[info exists ::env(EXTRACT_INPUT)]} {
  source flow/common.tcl
  read_db $level_dir/$::env(EXTRACT_INPUT).odb
  extract_spef $::env(EXTRACT_OUTPUT) $::env(EXTRACT_CORNER)
}
