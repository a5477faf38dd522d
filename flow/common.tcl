set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(NUM_THREADS)

# Spare cells are held untouched with the supply pins that placement connected, and every later global_connect
# would warn once for each of them.
suppress_message ODB 383

# The SRAM views give their outputs a capacitance limit of 6.4e-14 in pF, a unit slip for the 64 fF that their
# tables reach. The flow reads a copy with the limit in pF, so that repair buffers those outputs as sign-off
# judges them.
proc sram_liberty {path} {
  set in [open $path]
  set text [read $in]
  close $in
  set count [regsub -all {max_capacitance\s*:\s*"6\.4e-14"} $text {max_capacitance : "0.064"} text]
  if {$count == 0} {
    error "$path: no SRAM output capacitance limit to correct"
  }
  file mkdir build/kit
  set copy build/kit/[file tail $path]
  set temporary $copy.[pid]
  set out [open $temporary w]
  puts -nonewline $out $text
  close $out
  file rename -force $temporary $copy
  return $copy
}

proc read_libraries {corners} {
  # several corners get names, one corner is the default
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set flag [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set suffix [dict get {slow SLOW typ TYP fast FAST} $corner]
    foreach lib $::env(LIB_$suffix) {
      read_liberty {*}$flag $lib
    }
    if {$::level eq "glazingbar"} {
      read_liberty {*}$flag $::env(LIB_PADS_$suffix)
      read_liberty {*}$flag [sram_liberty $::env(LIB_SRAM_$suffix)]
      set name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
      read_liberty {*}$flag $::env(FRAMER_VIEWS)/link_framer_$name.lib
    }
  }
}

proc open_stage {input {corners slow}} {
  read_libraries $corners
  read_db $::level_dir/$input.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$::level eq "glazingbar"} {
    source flow/wire_rc.tcl
  }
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

# a setting with a _TOP variant takes that value at the top
proc level_setting {name} {
  if {$::level eq "glazingbar" && [info exists ::env(${name}_TOP)]} {
    return $::env(${name}_TOP)
  }
  return $::env($name)
}
