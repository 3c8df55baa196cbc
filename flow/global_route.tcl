source [file dirname [info script]]/common.tcl

read_corner_views
read_db $build_dir/6_repair.odb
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

# Every hop of a request bus between two channels is longer than the
# placement's wire limit, so it takes a repeater at mid-slice height, and
# legalization parks those in the crossbar column beside the slices (625 on
# top-p). The column's vertical tracks were then full, the buses turned onto
# M6 over the slices, and 874 gcells there overflowed. Each such buffer of a
# request net moves into the channel nearest its place, above its loads, and
# the bus crosses the slices on M7 as planned.
proc move_request_buffers {} {
  global crossbar_width slice_channel
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slices {}
  set frontier {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mayapple_slice"} {
      continue
    }
    lappend slices [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[string match req_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  set column_right [[lindex $slices 0] xMin]
  set column_left [expr {$column_right - round($crossbar_width * $dbu)}]
  set lowest [tcl::mathfunc::min {*}[lmap box $slices {$box yMin}]]
  set seen [dict create]
  set moved 0
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        lappend next [[$inst findITerm A] getNet]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < $column_left || $x >= $column_right} {
          continue
        }
        foreach slice $slices {
          if {$y <= [$slice yMin] || $y >= [$slice yMax]} {
            continue
          }
          set half [expr {round($slice_channel / 2.0 * $dbu)}]
          set above [expr {[$slice yMax] - $y < $y - [$slice yMin] || [$slice yMin] == $lowest}]
          set target_y [expr {$above ? [$slice yMax] + $half : [$slice yMin] - $half}]
          set xs {}
          foreach load [$net getITerms] {
            set load_box [$load getBBox]
            set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
            if {$load_x > $column_right && $load_x < [$slice xMax]} {
              lappend xs $load_x
            }
          }
          set target_x [expr {[llength $xs] > 0 ? [tcl::mathop::+ {*}$xs] / [llength $xs] : $column_right + 5 * $dbu}]
          $inst setLocation $target_x $target_y
          incr moved
        }
      }
    }
    set frontier [lsort -unique $next]
  }
  puts "request buffers moved into a channel: $moved"
}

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

# Congestion rounds: 30 at the top, where 5 left 979 gcells over capacity on
# top-p's repair database and 30 with the request buffers' move none. On the
# slice 30 rounds ended with no overflow, but setup at SS at the end of the
# stage read -140.8 ps (two hold buffers of 121 and 129 ps on the worst
# path), where 5 rounds left 68 gcells to detailed routing and -36.8 ps on
# the same repair database (slice-m), which the ECO stage took to +5.1 ps.
set congestion_rounds [expr {$level eq "mayapple" ? 30 : 5}]

# the router blocks every layer over a macro, M7 too, which left nets
# between the channels no way across the slice column but through M3 and M5
# over capacity. It routes the top with the slice taken as a standard cell,
# whose obstructions on M1 to M6 it still reads, and the slice is a block
# again before the database is written.
set slice_master [[ord::get_db] findMaster mayapple_slice]
if {$slice_master ne "NULL"} {
  move_request_buffers
  detailed_placement
  $slice_master setType CORE
}
global_route -congestion_iterations $congestion_rounds -allow_congestion -verbose \
  -congestion_report_file $reports/global_route_congestion.rpt
if {$slice_master ne "NULL"} {
  $slice_master setType BLOCK
}

# setup and hold repair on the global route's parasitics, with both corners
# loaded, and the design routed again. The router's incremental mode ended
# with GRT-0229 (an edge usage of 65535) after the repair on slice-h, so the
# second route starts afresh. repair_design is left out: inside an
# incremental route it had not left its first iteration after 35 minutes on
# the slice.
estimate_parasitics -global_routing
report_to $reports/global_route_before_repair.txt {
  {report_worst_slack -max -digits 1}
  {report_tns -max -digits 1}
  {report_worst_slack -min -digits 1}
  {report_tns -min -digits 1}
}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# with both corners loaded the top's AXI clock takes the slow latency up to
# its gate at the fast corner too, so its hold is left to the fast-corner
# pass after the clock tree
set axi_clock [get_clocks -quiet axi_clk]
if {[llength $axi_clock] > 0} {
  set_false_path -hold -from $axi_clock
  set_false_path -hold -to $axi_clock
}
# Long nets across the top's crossbar channel passed the placement estimate
# and read up to 12% slower after extraction than at global route (top-p,
# wire31129/A 369 and 412 ps against 320 ps), so their slew is repaired here
# with that margin. The top's route after the repair starts afresh.
if {$level eq "mayapple"} {
  repair_design -slew_margin 15
}
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_share -skip_gate_cloning
if {[catch {repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}

# The nets that the repair stage's guard marks dont_touch at the top
# (flow/repair_guard.tcl) take no hold buffer, so a register whose hold path
# runs through one keeps its miss through every hold repair: after the top's
# repair stage the result stages' counters behind result_ready stood at
# -121.0 ps at SS. Each such data pin gets an HB4xp67 of its own in front of
# it, in rounds, while its setup slack keeps room for one more cell: the
# cell's 85 ps at SS with the 5% derate, and the setup margin.
set end_delay_cell HB4xp67_ASAP7_75t_R
set end_setup_room 100.0
set end_delays 0
proc pad_guarded_hold {label} {
  global hold_margin end_delay_cell end_setup_room end_delays
  for {set round 0} {$round < 4} {incr round} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 5000 -endpoint_path_count 1] {
      set pin [$path_end pin]
      if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D"} {
        continue
      }
      foreach path_pin [[$path_end path] pins] {
        set net [get_nets -quiet -of_objects $path_pin]
        if {[llength $net] != 1} {
          continue
        }
        set db_net [sta::sta_to_db_net $net]
        if {$db_net ne "NULL" && [$db_net isDoNotTouch]} {
          lappend pins [get_full_name $pin]
          break
        }
      }
    }
    set inserted 0
    foreach name $pins {
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup eq "INF" || $setup < $end_setup_room} {
        continue
      }
      # the resizer inserts nothing on a dont_touch net, so the pin's net is
      # freed for the insertion and both nets are guarded again after it
      set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      set guarded_net [$db_net isDoNotTouch]
      $db_net setDoNotTouch 0
      insert_buffer -buffer_cell $end_delay_cell -load_pins $pin \
        -buffer_name hold_end_${label}_${round}_$inserted -net_name hold_end_net_${label}_${round}_$inserted
      if {$guarded_net} {
        $db_net setDoNotTouch 1
        [[sta::sta_to_db_pin $pin] getNet] setDoNotTouch 1
      }
      incr inserted
    }
    puts [format "guarded hold %s round %d: %d data pins under %.1f ps behind a guarded net, %d delay cells" \
      $label $round [llength $pins] $hold_margin $inserted]
    incr end_delays $inserted
    if {$inserted == 0} {
      break
    }
    # the new cells have no route yet
    estimate_parasitics -placement
  }
}
pad_guarded_hold first
if {$slice_master ne "NULL"} {
  move_request_buffers
}
detailed_placement
if {$slice_master ne "NULL"} {
  $slice_master setType CORE
}
global_route -congestion_iterations $congestion_rounds -allow_congestion \
  -congestion_report_file $reports/global_route_repair_congestion.rpt
if {$slice_master ne "NULL"} {
  $slice_master setType BLOCK
}

# the new route moves hold by up to 16 ps on short scan paths between
# registers whose clocks stand 50 to 65 ps apart (slice-k went from +10.0 to
# -5.7 ps), so hold is repaired once more on its parasitics. A margin of 25
# ps in the first pass instead found 10,309 endpoints to pad.
estimate_parasitics -global_routing
if {[worst_slack -min] < $hold_margin} {
  if {[catch {repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
      -max_buffer_percent $hold_buffer_percent} message]} {
    puts "hold repair stopped: $message"
  }
  pad_guarded_hold second
  if {$slice_master ne "NULL"} {
    move_request_buffers
  }
  detailed_placement
  if {$slice_master ne "NULL"} {
    $slice_master setType CORE
  }
  global_route -congestion_iterations $congestion_rounds -allow_congestion \
    -congestion_report_file $reports/global_route_hold_congestion.rpt
  if {$slice_master ne "NULL"} {
    $slice_master setType BLOCK
  }
}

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
