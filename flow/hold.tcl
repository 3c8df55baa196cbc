source [file dirname [info script]]/common.tcl

# hold repair at the fast corner alone, for a level whose generated clocks
# would mix the corners' latencies in a session with both
read_timing_views FF
read_db $build_dir/6_cts.odb
set_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells

# the kit's hold buffers are barred with the other small cells elsewhere.
# Here they give three to four times a BUFx2's delay for 1.4 times its area,
# so the repair reaches the port registers within its budget.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

set reports $build_dir/reports

estimate_parasitics -placement
report_to $reports/hold_before_repair.txt {
  {report_worst_slack -min -digits 1}
  {report_tns -min -digits 1}
}
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build_dir/6_cts.odb

estimate_parasitics -placement
report_to $reports/hold_timing.txt {
  {report_worst_slack -min -digits 1}
  {report_tns -min -digits 1}
  {report_worst_slack -max -digits 1}
  {report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew}}
}
