source [file dirname [info script]]/common.tcl

# the top is timed with the slow corner alone, as in its clock tree stage,
# since with both corners its AXI clock takes a mixed latency
if {$level eq "mayapple"} {
  read_timing_views SS
} else {
  read_corner_views
}
read_db $build_dir/6_cts.odb
set_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
set reports $build_dir/reports
file mkdir $reports

set_routing_layers -signal M2-[top_routing_layer] -clock M4-[top_routing_layer]
set_global_routing_layer_adjustment M2-[top_routing_layer] $route_adjustment
set_global_routing_layer_adjustment M2 $route_adjustment_m2

# the router answers congestion by dropping the clock tree's non-default
# rule from one net at a time and starting its extra rounds again, which
# went on for over an hour on the slice, so the rule is taken off every net
# here. The few hundred gcells still over capacity on M4 are left to
# detailed routing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "non-default rule taken off $cleared nets"

# the router blocks every layer over a macro, M7 too, which left nets
# between the channels no way across the slice column but through M3 and M5
# over capacity. It routes the top with the slice taken as a standard cell,
# whose obstructions on M1 to M6 it still reads, and the slice is a block
# again before the database is written.
set slice_master [[ord::get_db] findMaster mayapple_slice]
if {$slice_master ne "NULL"} {
  $slice_master setType CORE
}
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $reports/global_route_congestion.rpt
if {$slice_master ne "NULL"} {
  $slice_master setType BLOCK
}

# no repair here: repair_design inside an incremental route had not left
# its first iteration after 35 minutes on the slice, so the routed design
# keeps the clock-tree stage's repairs
check_placement -verbose
global_connect
write_db $build_dir/7_1_global_route.odb

estimate_parasitics -global_routing
report_long_paths $reports/global_route_paths.txt
report_to $reports/global_route_timing.txt {
  {report_worst_slack -max -digits 1}
  {report_tns -max -digits 1}
  {report_worst_slack -min -digits 1}
  {report_tns -min -digits 1}
  {report_clock_skew -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew}}
  {report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew}}
}
report_to $reports/global_route_cells.txt {
  report_design_area
  report_vt_share
}
