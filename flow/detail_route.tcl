source [file dirname [info script]]/common.tcl

read_db $build_dir/7_1_global_route.odb
set reports $build_dir/reports
file mkdir $reports

# the floorplan's band obstructions between the west pins stand one track
# from each pin. The router takes an obstruction as wide metal, which needs
# more than a track of spacing, and slice-k's first route kept 614 such
# markers from its sixth iteration on, so each obstruction gives up one more
# track at its pin ends.
set block [ord::get_db_block]
set band [expr {round($west_band * [$block getDbUnitsPerMicron])}]
set die_top [[$block getDieArea] yMax]
set band_obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in {M4 M6} && [$box xMin] == 0 && [$box xMax] == $band} {
    lappend band_obstructions $obstruction
  }
}
foreach obstruction $band_obstructions {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count pitch
  set bottom [expr {[$box yMin] == 0 ? 0 : [$box yMin] + $pitch}]
  set upper [expr {[$box yMax] == $die_top ? $die_top : [$box yMax] - $pitch}]
  odb::dbObstruction_destroy $obstruction
  if {$upper > $bottom} {
    odb::dbObstruction_create $block $layer 0 $bottom $band $upper
  }
}
puts "[llength $band_obstructions] band obstructions trimmed"

# the router runs until it has no violation left or reaches its last
# iteration, and writes its markers every fifth iteration so that a run
# that is not converging can be seen and stopped. A level can end it
# earlier (ROUTE_ITERATIONS), so that a route that does not converge still
# leaves a database for sign-off to judge.
set iterations $route_iterations
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
  set iterations $::env(ROUTE_ITERATIONS)
}
set_routing_layers -signal M2-[top_routing_layer] -clock M4-[top_routing_layer]
detailed_route -output_drc $reports/detail_route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter $iterations -verbose 1
write_db $build_dir/7_2_detail_route.odb
