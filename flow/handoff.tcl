source [file dirname [info script]]/common.tcl

# abstract and extracted parasitics of a routed level, for the chip's
# integration
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
read_db $build_dir/final.odb
write_abstract_lef -bloat_occupied_layers $handoff/$level.lef

read_timing_views SS
set_parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff/$level.spef
