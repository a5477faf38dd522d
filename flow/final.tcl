source flow/common.tcl
open_stage $::env(FINAL_INPUT)

# plain fill cells only, because the kit's decap cells break M1.b beside some cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $level_dir/final
write_db $level_dir/final/$level.odb
write_def $level_dir/final.def
write_verilog $level_dir/final.v
write_verilog -include_pwr_gnd $level_dir/final_power.v
