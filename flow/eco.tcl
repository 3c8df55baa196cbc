source [file dirname [info script]]/common.tcl

# timing repair on the routed layout's extracted parasitics, in the
# functional mode at both corners, with only the changed nets routed again.
# Shift and capture are repaired after the clock tree, where their paths
# change little with routing.
read_corner_views
read_db $build_dir/7_2_detail_route.odb
set_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# with both corners loaded the top's AXI clock takes the slow latency up to
# its gate at the fast corner too, so its hold is left to the fast-corner
# pass after the clock tree
set axi_clock [get_clocks -quiet axi_clk]
if {[llength $axi_clock] > 0} {
  set_false_path -hold -from $axi_clock
  set_false_path -hold -to $axi_clock
}
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set_routing_layers -signal M2-[top_routing_layer] -clock M4-[top_routing_layer]

# via resistances that the kit's technology LEF leaves at zero, in ohms
# a cut, as the extraction rules assume
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# the extractor's result reaches the timer only through a SPEF
proc extracted_timing {label} {
  global build_dir reports platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/7_3_eco_$label.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/7_3_eco_$label.spef
  }
  report_to $reports/eco_$label.txt {
    {report_worst_slack -max -digits 1}
    {report_tns -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_tns -min -digits 1}
    {report_check_types -max_slew -max_capacitance -violators}
  }
}

extracted_timing before

# every placed cell is locked, so that legalization moves only the cells
# that the repair adds or resizes
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning
if {[catch {repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}

# a resized cell is unlocked so that legalization can move it
dict for {name entry} $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $entry 1]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose

# the wires of every net whose pins were added, resized or moved are taken
# off, and the router connects them again
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    lassign [dict get $placed $name] location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
set rewired 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "[dict size $changed] nets changed, $rewired of them had wires"

set slice_master [[ord::get_db] findMaster mayapple_slice]
if {$slice_master ne "NULL"} {
  $slice_master setType CORE
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
if {$slice_master ne "NULL"} {
  $slice_master setType BLOCK
}
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
global_connect
write_db $build_dir/7_3_eco.odb

extracted_timing after
