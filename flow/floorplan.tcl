source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/grid.tcl

read_cell_views
read_timing_views SS
read_verilog $build_dir/1_synth.v
link_design $level
set_parasitics
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {[[[ord::get_db] findMaster $tap_cell] getWidth] / 2.0 / $dbu}]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc check_sides {names} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[lsearch -exact $names [$bterm getName]] < 0} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "ports without an edge: [lrange $missing 0 20]"
  }
}

# pins spaced evenly along an edge from one end of a range to the other,
# alternately on the given layers, each on its nearest track. The pin placer
# would pack them at one end of the range instead, because no cell is
# placed yet.
proc spread_pins {names side from to layers {length 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  set index 0
  foreach name $names {
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [$block findTrackGrid $layer]
    if {$side eq "top"} {
      lassign [$grid getGridPatternX 0] origin count pitch
    } else {
      lassign [$grid getGridPatternY 0] origin count pitch
    }
    set track [expr {($origin + round(($position * $dbu - $origin) / double($pitch)) * $pitch) / double($dbu)}]
    set location [dict get [dict create \
      left [list 0 $track] \
      right [list [expr {[$die xMax] / double($dbu)}] $track] \
      top [list $track [expr {[$die yMax] / double($dbu)}]]] $side]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set pin_length [expr {max($length, ceil([$layer getArea] / $width * 1000) / 1000)}]
    set size [expr {$side eq "top" ? [list $width $pin_length] : [list $pin_length $width]}]
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
}

# cell area, counting every flop at its scan size because scan comes before placement
set flop_master [[ord::get_db] findMaster $flop_cell]
set scan_master [[ord::get_db] findMaster $scan_flop_cell]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $flop_master} {
    set master $scan_master
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
puts [format "cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]

if {$level eq "mayapple_slice"} {

  # four slices stand in one column beside the top's own logic, each under a
  # channel, and the block is 2:1, so 2 * (beside + width) = 4 * (height +
  # channel) with width = area / height.
  set linear [expr {4.0 * $slice_channel - 2.0 * $top_beside_width}]
  set height [expr {(-$linear + sqrt($linear * $linear + 32.0 * $frozen_slice_core_area)) / 8.0}]
  set core_height [expr {ceil($height / $row_height) * $row_height}]
  set core_width [snap [expr {$frozen_slice_core_area / $core_height}] $site_width]
  puts [format "core %.3f x %.3f um at %.1f%% utilization" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
  set margin_x [expr {30 * $site_width}]
  set margin_y [expr {6 * $row_height}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  source $platform_dir/openRoad/make_tracks.tcl

  # the partial-sum SRAMs block M1 to M4, so only M6 crosses them west to
  # east. They stand in one row against the south edge, beside the lanes, so
  # that the queues and the tracker in the north two thirds route straight
  # through. Pins face west into a gap of open rows before the next SRAM.
  set rams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend rams [list [$inst getName] $inst]
    }
  }
  set rams [lsort -dictionary -index 0 $rams]
  set ram_pin_room 5.0
  set y [expr {ceil($margin_y / 0.048) * 0.048}]

  # Rows and rails end at each SRAM's halo, and a rail end is fed from one
  # side only. Each SRAM stands on the M5 strap grid so that the rail ends
  # on both its sides lie equally far from the nearest strap pair: 1.9 um,
  # where three pitches span the SRAM and its halo.
  set ram_master [[ord::get_db] findMaster fakeregfile_128x64]
  set ram_span [expr {[$ram_master getWidth] / double($dbu) + 2 * $macro_halo}]
  set rail_end [expr {(ceil($ram_span / $slice_strap_pitch) * $slice_strap_pitch - $ram_span) / 2.0}]
  set ram_grid_x [expr {$margin_x + $slice_strap_offset + ($slice_strap_width + $slice_strap_spacing) / 2.0 \
    + $rail_end + $macro_halo}]
  set index 0
  foreach entry $rams {
    set inst [lindex $entry 1]
    set ram_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set x [expr {$margin_x + (0.30 + 0.18 * $index) * $core_width}]
    set pitches [expr {round(($x - $ram_grid_x) / $slice_strap_pitch)}]
    set x [snap [expr {$ram_grid_x + $pitches * $slice_strap_pitch}] $site_width]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM

    # room for the wires into the pins, which the placer leaves free and
    # repair buffers may still use
    set blockage [odb::dbBlockage_create $block \
      [expr {round(($x - $ram_pin_room) * $dbu)}] [expr {round($y * $dbu)}] \
      [expr {round($x * $dbu)}] [expr {round(($y + $ram_height) * $dbu)}]]
    $blockage setSoft
    incr index
  }

  # pins by interface and edge. Every request bus carries the four streams
  # side by side and goes to all four slices, so its wires run on M7 over
  # the slice column, which no other wire to a slice can use, and come down
  # in the channel above each slice to the slice's north edge.
  set requests [ports_matching {req_valid* req_id* req_entry* req_line* req_port* req_group* req_mask* req_format* req_enable* req_stale*}]
  set north [ports_matching {clk rst_n test_mode scan_en scan_in* scan_out*}]
  set west [ports_matching {req_ack_* grant_* release_* transfer_void ctl_* in_*}]
  set east [ports_matching {result_*}]
  check_sides [concat $requests $north $west $east]

  # requests by stream from west to east over the west two thirds of the
  # north edge, on M5
  set bus_width [dict create]
  foreach name $requests {
    if {![regexp {^(\w+)\[[0-9]+\]$} $name match bus]} {
      error "request port $name is not a bit of a bus"
    }
    dict incr bus_width $bus
  }
  set stream_requests {}
  for {set stream 0} {$stream < 4} {incr stream} {
    foreach name $requests {
      regexp {^(\w+)\[([0-9]+)\]$} $name match bus bit
      if {$bit / ([dict get $bus_width $bus] / 4) == $stream} {
        lappend stream_requests $name
      }
    }
  }
  set requests_end [expr {$margin_x + 2.0 / 3.0 * $core_width}]
  spread_pins $stream_requests top $margin_x $requests_end {M5}

  # decisions, transfers and control at the north end of the west edge, and
  # the transfer data below them down to the lanes; results over the east
  # edge, alternately on M4 and M6
  set control [ports_matching {req_ack_* grant_* release_* transfer_void ctl_*}]
  set data [lreverse [ports_matching {in_valid in_data*}]]
  set split [expr {$margin_y + $core_height * (1.0 - double([llength $control]) / [llength $west])}]
  spread_pins $control left [expr {$margin_y + $core_height}] $split {M4 M6} $west_pin_length
  spread_pins $data left $split $margin_y {M4 M6} $west_pin_length
  spread_pins $east right [expr {$margin_y + $core_height}] $margin_y {M4 M6}

  # the band along the west edge: M5 closed over its whole height, M4 and M6
  # between the pins, one track clear of each
  set tech [[ord::get_db] getTech]
  set band [expr {round($west_band * $dbu)}]
  odb::dbObstruction_create $block [$tech findLayer M5] 0 0 $band [[$block getDieArea] yMax]
  foreach layer_name {M4 M6} {
    set layer [$tech findLayer $layer_name]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count pitch
    set edges {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box xMin] == 0 && [[$box getTechLayer] getName] eq $layer_name} {
            lappend edges [list [$box yMin] [$box yMax]]
          }
        }
      }
    }
    set bottom 0
    foreach edge [lsort -integer -index 0 $edges] {
      lassign $edge pin_bottom pin_top
      if {$pin_bottom - $pitch > $bottom} {
        odb::dbObstruction_create $block $layer 0 $bottom $band [expr {$pin_bottom - $pitch}]
      }
      set bottom [expr {$pin_top + $pitch}]
    }
    odb::dbObstruction_create $block $layer 0 $bottom $band [[$block getDieArea] yMax]
    puts "west band on $layer_name: [llength $edges] pins"
  }

  # the pin placer keeps its distance only from the pins that it places itself
  set_io_pin_constraint -pin_names $north -region top:[expr {$requests_end + 1.0}]-$die_width
  place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

} else {

  # the block is sized from the placed slice. Four slices stand in a column
  # along the east edge, slice 0 north, each below a channel that carries its
  # clock, test and scan wires. Each stream owns the quarter of the height in
  # front of its slice on the west edge, with its staging SRAM and table.
  set slice_master [[ord::get_db] findMaster mayapple_slice]
  set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
  set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
  set quarter [expr {$slice_height + $slice_channel}]
  set core_height [expr {ceil(4 * $quarter / $row_height) * $row_height}]

  # standard cell area by unit
  set unit_area [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {$master eq $flop_master} {
      set master $scan_master
    }
    regexp {^([a-z_]+[0-9]*)} [$inst getName] match unit
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[dict exists $unit_area $unit]} {
      set area [expr {$area + [dict get $unit_area $unit]}]
    }
    dict set unit_area $unit $area
  }
  set ingress_area 0.0
  set result_area 0.0
  set middle_area 0.0
  dict for {unit area} $unit_area {
    if {[string match u_ingress* $unit]} {
      set ingress_area [expr {max($ingress_area, $area)}]
    } elseif {[string match u_result* $unit]} {
      set result_area [expr {max($result_area, $area)}]
    } else {
      set middle_area [expr {$middle_area + $area}]
    }
  }

  # west column: the staging SRAM at the edge with the table abutting it
  # below, when the quarter is tall enough, both facing east toward the
  # ingress logic. Otherwise the table stands east of the staging SRAM behind
  # a channel for its pins. The stream wires cross both on M6.
  set staging_master [[ord::get_db] findMaster fakeram7_256x256]
  set table_master [[ord::get_db] findMaster fakeregfile_64x64]
  set staging_width [expr {[$staging_master getWidth] / double($dbu)}]
  set staging_height [expr {[$staging_master getHeight] / double($dbu)}]
  set table_width [expr {[$table_master getWidth] / double($dbu)}]
  set table_height [expr {[$table_master getHeight] / double($dbu)}]
  set macro_gap [expr {($quarter - $staging_height - $table_height) / 2.0}]
  set stacked [expr {$macro_gap >= 2.16}]
  set column_width [expr {$stacked ? $staging_width : $staging_width + 10.8 + $table_width}]
  set ingress_width [expr {$column_width + $ingress_area / $top_utilization / $quarter}]
  set middle_width [expr {max($middle_area / $top_utilization / $core_height, $crossbar_width)}]
  set east_width [expr {$result_area / $top_utilization / $slice_height}]
  set core_width [snap [expr {$ingress_width + $middle_width + $slice_width + $east_width}] $site_width]
  puts [format "ingress %.1f um, middle %.1f um, slices %.1f um, results %.1f um, height %.1f um" \
    $ingress_width $middle_width $slice_width $east_width $core_height]

  set margin_x [expr {30 * $site_width}]
  set margin_y [expr {6 * $row_height}]
  set core_left $margin_x
  set core_bottom $margin_y
  set core_top [expr {$margin_y + $core_height}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] $core_top]
  source $platform_dir/openRoad/make_tracks.tcl

  # slices, on the pitch of the tracks that their pins use
  set slice_x [snap [expr {$core_left + $ingress_width + $middle_width}] 0.192]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $slice_master} {
      continue
    }
    regexp {u_slice([0-9])} [$inst getName] match index
    set y [expr {ceil(($core_top - $index * $quarter - $slice_channel - $slice_height) / 0.192) * 0.192}]
    $inst setOrient R0
    $inst setLocation [expr {round($slice_x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
  }

  # staging SRAMs and tables in their stream's quarter, on the M4 pitch of their pins
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master ne $staging_master && $master ne $table_master} {
      continue
    }
    regexp {u_ingress([0-9])} [$inst getName] match stream
    set top [expr {$core_top - $stream * $quarter}]
    set staging_y [expr {floor(($stacked ? $top - $macro_gap - $staging_height : $top - ($quarter + $staging_height) / 2.0) / 0.048) * 0.048}]
    if {$master eq $staging_master} {
      set x $core_left
      set y $staging_y
    } elseif {$stacked} {
      set x $core_left
      set y [expr {floor(($staging_y - $table_height) / 0.048) * 0.048}]
    } else {
      set x [expr {$core_left + $staging_width + 10.8}]
      set y [expr {floor(($top - ($quarter + $table_height) / 2.0) / 0.048) * 0.048}]
    }
    $inst setOrient MY
    $inst setLocation [expr {round([snap $x $site_width] * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
  }

  # pins: each stream spread over its quarter on M6, and each result stream
  # straight across from its slice's own result pins, in the same order
  set sides {}
  for {set index 0} {$index < 4} {incr index} {
    set top [expr {$core_top - $index * $quarter}]
    set names [ports_matching "contrib${index}_*"]
    spread_pins $names left $top [expr {$top - $quarter}] {M6}
    lappend sides {*}$names

    set centers {}
    foreach iterm [[$block findInst u_slice$index] getITerms] {
      if {[string match result_* [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        lappend centers [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
    set centers [lsort -real $centers]
    set pitch [expr {([lindex $centers end] - [lindex $centers 0]) / ([llength $centers] - 1)}]
    set names [ports_matching "result${index}_*"]
    spread_pins $names right [expr {[lindex $centers end] + $pitch / 2}] [expr {[lindex $centers 0] - $pitch / 2}] {M6}
    lappend sides {*}$names
  }

  # only M7 crosses a slice, so the north pins stay west of the slice column
  # and their wires come down the crossbar channel.
  set north [ports_matching {axi_* clk scan_clk rst_n axi_rst_n test_mode scan_en scan_in* scan_out*}]
  set_io_pin_constraint -pin_names $north -region top:0-$slice_x
  check_sides [concat $sides $north]
  place_pins -hor_layers {M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
}

# taps and rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $build_dir/2_floorplan.odb
