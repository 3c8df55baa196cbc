source [file dirname [info script]]/common.tcl

set views $build_dir/views
file mkdir $views
set view [lindex $::env(VIEW) 0]

if {$view eq "lef"} {
  read_db $build_dir/5_place.odb
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  exit
}

# one corner per session, or every view takes the slow clock-to-output.
set corner [lindex $::env(VIEW) 1]
read_timing_views [string toupper $corner]
read_db $build_dir/5_place.odb
set_parasitics

# the port's driving cell would be counted into every arc, so the constraints
# are read with set_driving_cell left out.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
source $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# the top derates the slice's arcs as its own cells, so the model is written
# without the 5% here. The partial-sum SRAM keeps the rest of its 10%.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early [expr {0.90 / 0.95}] [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late [expr {1.10 / 1.05}] [get_lib_cells */fakeregfile_128x64]

estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
