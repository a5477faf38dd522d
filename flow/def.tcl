source flow/common.tcl
open_stage $::env(INPUT)
write_def $level_dir/$::env(INPUT).def
