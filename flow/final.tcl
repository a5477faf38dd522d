source flow/common.tcl
open_stage $::env(FINAL_INPUT)

# Plain fill cells only. The decaps went in before detailed routing (flow/decap.tcl), because a decap placed
# under finished wires has Metal1 that the router never saw and can break M1.b and wire spacing.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $level_dir/final
write_db $level_dir/final/$level.odb
write_def $level_dir/final.def
write_verilog $level_dir/final.v
write_verilog -include_pwr_gnd $level_dir/final_power.v
