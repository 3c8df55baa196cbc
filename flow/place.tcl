source [file dirname [info script]]/common.tcl

load_stage $build_dir/5_1_global.odb
set reports $build_dir/reports
file mkdir $reports
set_routing_layers -signal M2-[top_routing_layer] -clock M4-[top_routing_layer]

# electrical and setup repair at the slow corner
estimate_parasitics -placement

# the clock nets out of the clock selects and the delay chain are kept out
# of placement repair, so that the tree builder starts from the selects' own
# outputs. The cells stay open to repair, which buffers test_mode and scan_en
# in front of them.
set clock_cells [get_cells -quiet {*u_clock_select* *u_delay_chain*}]
if {[llength $clock_cells] > 0} {
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $clock_cells -filter "direction == output"]]
}

# functional constraints hold scan_en and test_mode at 0, and both
# buffer_ports and repair_design leave nets under case analysis alone, so
# the case is lifted here. Every port gets a buffer of its own.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs

# buffer_ports leaves clock inputs alone, and sign-off wants a buffer at
# every port, so clk gets one at its pin ahead of the clock selects
if {$level eq "mayapple"} {
  set block [ord::get_db_block]
  set clock_port [$block findBTerm clk]
  set port_net [$clock_port getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clk_port_buffer]
  set buffered_net [odb::dbNet_create $block clk_port_net]
  $buffered_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered_net
  set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$pin_box xMin], [$core xMin])}] [expr {min([$pin_box yMin], [$core yMax] - 2000)}]
  $buffer setPlacementStatus PLACED
}

# without a fanout limit repair_design strung scan_en's 17,600 loads on a
# chain of 83 buffers, about 5 ns long. With a limit it builds a tree, 12
# buffers deep at most, whose last load sees it about 1.7 ns after the port.
set_max_fanout 24 [current_design]

# the timing views of the slice set no transition limit on its pins, so a
# wire into a slice was never split: top-k's scan input to slice 3 ran about
# 400 um behind one buffer and reached the pin with a 2.7 ns slew. At the
# top every wire longer than this gets repeaters.
set repair_options {}
if {$level eq "mayapple"} {
  set repair_options {-max_wire_length 120}
}
repair_design {*}$repair_options
set_case_analysis 0 $test_ports
# gate cloning once split the first clock select in two, which left the
# clock trees two roots and a clone that no later step may touch
repair_timing -setup -repair_tns $setup_repair_share -skip_gate_cloning

detailed_placement
optimize_mirroring
check_placement -verbose
if {[llength $clock_cells] > 0} {
  unset_dont_touch [get_nets -of_objects [get_pins -of_objects $clock_cells -filter "direction == output"]]
}
global_connect
write_db $build_dir/5_place.odb

# timing at the slow corner with placed parasitics
estimate_parasitics -placement
report_long_paths $reports/place_paths.txt
report_to $reports/place_timing.txt {
  {report_worst_slack -max -digits 1}
  {report_tns -max -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew}}
}
report_to $reports/place_cells.txt {
  report_design_area
  report_cell_usage
  report_vt_share
}

# share of each stream's ingress cells inside its quarter of the height
if {$level eq "mayapple"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set quarter [expr {[$core dy] / 4}]
  set handle [open $reports/place_quarters.txt w]
  for {set stream 0} {$stream < 4} {incr stream} {
    set top [expr {[$core yMax] - $stream * $quarter}]
    set inside 0
    set total 0
    foreach inst [$block getInsts] {
      if {[string match "u_ingress$stream.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
        incr total
        lassign [$inst getLocation] x y
        if {$y >= $top - $quarter && $y < $top} {
          incr inside
        }
      }
    }
    puts $handle [format "ingress %d: %d of %d cells in its quarter (%.1f%%)" $stream $inside $total [expr {100.0 * $inside / max($total, 1)}]]
  }
  close $handle
}

# congestion by global routing of the placed cells. At the top the clock
# nets, which have thousands of sinks before the tree is built, are left out,
# since with them the router once stopped with GRT-0228, and the slice is
# routed as a standard cell, as in the global route stage.
set_global_routing_layer_adjustment M2-[top_routing_layer] 0.25
set estimate_options {}
if {$level eq "mayapple"} {
  set estimate_options {-skip_large_fanout_nets 1000}
  [[ord::get_db] findMaster mayapple_slice] setType CORE
}
tee -file $reports/place_congestion.txt \
  "global_route -allow_congestion -congestion_iterations 10 $estimate_options -verbose -congestion_report_file $reports/place_congestion.rpt"
if {$level eq "mayapple"} {
  [[ord::get_db] findMaster mayapple_slice] setType BLOCK
}

write_picture_shapes $build_dir/5_place.shapes
exec klayout -zz -r [file dirname [info script]]/picture.py \
  -rd shapes=$build_dir/5_place.shapes -rd image=$build_dir/5_place.png -rd size=1600
