source [file dirname [info script]]/common.tcl

read_db $build_dir/7_3_eco.odb

# fill, which needs no routing, then the final database, netlist and DEF
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v
