set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(NUM_THREADS)

proc read_libraries {corner} {
  set suffix [dict get {slow SLOW typ TYP fast FAST} $corner]
  foreach lib $::env(LIB_$suffix) {
    read_liberty $lib
  }
  if {$::level eq "glazingbar"} {
    read_liberty $::env(LIB_PADS_$suffix)
    read_liberty $::env(LIB_SRAM_$suffix)
    set name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    read_liberty $::env(FRAMER_VIEWS)/link_framer_$name.lib
  }
}

proc open_stage {input {corner slow}} {
  read_libraries $corner
  read_db $::level_dir/$input.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# the flow reads the functional constraints; any command that matches nothing stops the stage
proc read_constraints {{path ""}} {
  if {$path eq ""} {
    set path constraints/$::level.sdc
  }
  utl::redirectStringBegin
  set failed [catch {read_sdc $path} message]
  set log [utl::redirectStringEnd]
  puts $log
  if {$failed} {
    error "$path: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|matched no|no valid)} $log]
  if {$unmatched} {
    error "$path: $unmatched commands match nothing"
  }
}

proc write_stage {name} {
  write_db $::level_dir/$name.odb
}
