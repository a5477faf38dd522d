yosys -import

set design $::env(DESIGN)
set out $::env(LEVEL_DIR)
set liberty $::env(LIB_SLOW)

# kit cells and macros as black boxes
foreach lib [concat $liberty $::env(LIB_PADS_SLOW) $::env(LIB_SRAM_SLOW)] {
  read_liberty -lib -overwrite $lib
}

set slang_args [list --top $design --ignore-assertions]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

hierarchy -check -top $design

# a hardened block keeps its own defaults, so its instances carry no parameters into the netlist
foreach module $::env(SYNTH_BLACKBOXES) {
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [tee -q -s result.string dump t:$module]] {
    lappend names $name
  }
  set unset {}
  foreach name [lsort -unique $names] {
    lappend unset -unset $name
  }
  if {[llength $unset]} {
    setparam {*}$unset t:$module
  }
}
synth -top $design -flatten -run :fine
opt -purge
synth -top $design -run fine:check

# register names follow the signals they drive
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt_clean -purge

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

dfflibmap -liberty $liberty {*}$dont_use
opt

setundef -zero
abc -liberty $liberty {*}$dont_use -D [expr {int($::env(SYNTH_PERIOD_NS) * 1000)}] \
  -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

check -assert -mapped
tee -o $out/synth_stat.txt stat -liberty $liberty {*}[concat {*}[lmap lib [concat $::env(LIB_PADS_SLOW) $::env(LIB_SRAM_SLOW)] {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
