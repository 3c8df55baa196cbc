source [file dirname [info script]]/common.tcl

set views $::env(SLICE_VIEWS)
file mkdir $views
set view [lindex $::env(VIEW) 0]
set source_odb $build_dir/$::env(VIEW_STAGE).odb

# the abstract is written from the power grid stage, so that the top can be
# placed while the slice is routed. Every routing layer of the slice is
# blocked over its whole area, as the routed slice's abstract blocks it.
if {$view eq "lef"} {
  read_db $source_odb
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer [top_routing_layer]] getRoutingLevel]} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  set_back_west_obstructions $views/$level.lef
  exit
}

# one corner per session, or every view takes the slow clock-to-output.
set corner [lindex $::env(VIEW) 1]
read_timing_views [string toupper $corner]
read_db $source_odb
set ::clock_tree_built 1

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

# parasitics extracted from the routed slice; an early view of an unrouted
# stage estimates them from placement
set_propagated_clock [all_clocks]
if {$::env(VIEW_STAGE) eq "final"} {
  # the extractor's result reaches the timer only through a SPEF: without
  # it the views had no wire on any net and the slice's mean clock arrival
  # read 163.7 ps where the extracted wires give 289.8 ps
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/${level}_$corner.spef
  read_spef $views/${level}_$corner.spef
} else {
  set_parasitics
  estimate_parasitics -placement
}
# mean arrival at the slice's registers, by which the top feeds the clock
# pin ahead of its own registers
set handle [open $views/${level}_$corner.latency w]
puts $handle [format %.1f [mean_clock_arrival clk]]
close $handle

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
