source [file dirname [info script]]/common.tcl

read_db $build_dir/7_1_global_route.odb
set reports $build_dir/reports
file mkdir $reports

# the router runs until it has no violation left or reaches its last
# iteration, and writes its markers every fifth iteration so that a run
# that is not converging can be seen and stopped
set_routing_layers -signal M2-[top_routing_layer] -clock M4-[top_routing_layer]
detailed_route -output_drc $reports/detail_route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter $route_iterations -verbose 1
write_db $build_dir/7_2_detail_route.odb
