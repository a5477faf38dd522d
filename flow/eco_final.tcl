source flow/common.tcl
read_db $level_dir/$::env(FINAL_INPUT).odb
check_placement -verbose

file mkdir $level_dir/final
write_db $level_dir/final/$level.odb
write_def $level_dir/final.def
write_verilog $level_dir/final.v
write_verilog -include_pwr_gnd $level_dir/final_power.v
