source [file dirname [info script]]/common.tcl

read_db $build_dir/7_1_global_route.odb
set reports $build_dir/reports
file mkdir $reports

# the first full pass stops the router early and keeps what is left, so
# that every class of violation is seen in one run of sign-off. On the
# slice the first iteration took 25 minutes and ended with 34,413
# violations, so the pass stops after three. The top's first iteration
# alone took about an hour, so it stops there. The router counts its
# iterations from 0, and its end iteration is the last one run.
set first_pass_iterations [expr {$level eq "mayapple" ? 1 : 3}]

set_routing_layers -signal M2-[top_routing_layer] -clock M4-[top_routing_layer]
detailed_route -output_drc $reports/detail_route_drc.rpt -droute_end_iter [expr {$first_pass_iterations - 1}] -verbose 1
write_db $build_dir/7_2_detail_route.odb
