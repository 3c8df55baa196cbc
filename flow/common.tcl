set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set macro_masters {fakeram7_256x256 fakeregfile_64x64 fakeregfile_128x64}

# The clock gate's falling arc from CLK to GCLK carries a condition on ENA
# and SE, and with SE held by case analysis in shift the timer passes no edge
# through the gate, which left the top's AXI registers untimed in shift.
# Sign-off drops the condition, and so does this run-time copy of the views.
proc sequential_view {file} {
  global build_dir
  set copy $build_dir/liberty/[file tail $file]
  if {![file exists $copy]} {
    file mkdir [file dirname $copy]
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text
    set handle [open $copy.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $copy.[pid] $copy
  }
  return $copy
}

proc cell_libs {corner vts} {
  global lib_dir
  set files {}
  foreach vt $vts {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files [sequential_view $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  return $files
}

proc macro_libs {} {
  global lib_dir macro_masters
  set files {}
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

# synthesis
set clock_period_ps 1176
set main_vt LVT
set flop_cell DFFHQNx1_ASAP7_75t_L
set scan_flop_cell SDFHx1_ASAP7_75t_L
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_width 16
set keep_units [expr {$level eq "mayapple"}]
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}

# small cells that crowd the pins, flops without a scan twin, and the cells
# that only clock gating and scan place
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL* SDF* ICG*
}

# floorplan
set site asap7sc7p5t
set row_height 0.270
set target_utilization 0.54
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
# the slice's core area as the outline was frozen, at 54% of the frozen
# RTL's cells and macros. Later RTL changes are placed inside it.
set frozen_slice_core_area 15876
set slice_channel 10.8
set top_beside_width 90.0
set top_utilization 0.55
set crossbar_width 15.0

# scan, chains by level. The split evens chain length across the top's
# group and the slices, and moves when their flop counts do.
set top_scan_chains 16
set slice_scan_chains 6
set scan_chains [expr {$level eq "mayapple" ? $top_scan_chains : $slice_scan_chains}]
set synchronizer_pattern *sync*

# placement
set place_density 0.62

# clock tree and repair, in ps
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_branch_buffer BUFx4f_ASAP7_75t_L
set branch_step 20e-12
set setup_margin 5
set hold_margin 10
set hold_buffer_percent 10

# a band along the slice's west edge is left to the top's wires. The top's
# global router gives no capacity to a gcell that the slice's obstruction
# touches, so every top wire to a west pin of top-k's slices ended in a gcell
# without capacity (1,220 of 1,233 overflow). The slice's router keeps out of
# the band on M4 to M6, the west pins reach across it, and the abstract's
# obstruction on those layers begins behind it. The band lies inside the
# slice's core margin. The pins end with the band: 2.0 um long, slice-j's M6
# pins reached past the core edge at 1.62 um, and the detailed router spent
# ten iterations on 48 to 54 markers against the M6 straps there.
set west_band 1.4
set west_pin_length 1.4
set west_band_layers {M4 M5 M6}

# an abstract written with -bloat_occupied_layers blocks each layer over the
# whole slice. Its obstruction on the band's layers is set back to the band's
# edge.
proc set_back_west_obstructions {file} {
  global west_band west_band_layers
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set obstruction 0
  set layer ""
  set changed {}
  set output {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set obstruction 1
    } elseif {$obstruction && [string trim $line] eq "END"} {
      set obstruction 0
    }
    regexp {^\s*LAYER (\S+) ;} $line match layer
    if {$obstruction && [lsearch -exact $west_band_layers $layer] >= 0 && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;$} $line match indent x1 y1 x2 y2]} {
      if {$x1 != 0 || [lsearch -exact $changed $layer] >= 0} {
        error "abstract $file: obstruction on $layer is not one rectangle from the west edge: $line"
      }
      set line "$indent$west_band $y1 $x2 $y2 ;"
      lappend changed $layer
    }
    lappend output $line
  }
  if {[llength $changed] != [llength $west_band_layers]} {
    error "abstract $file: obstructions set back on $changed only"
  }
  set handle [open $file w]
  puts -nonewline $handle [join $output "\n"]
  close $handle
}

# routing
set route_adjustment 0.25
set route_adjustment_m2 0.35
set route_iterations 64
# the filler placer fills a gap with a filler of its neighbours' implant, so
# each threshold voltage needs its own
set fill_cells {
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
}

# routability-driven placement took two thirds of the slice's placement time
# without reaching its target, so congestion is judged by global routing
# after placement instead.
set routability_driven 0

# setup repair works on the worst 5% of violating endpoints, which bounds its
# run time while the RTL still moves
set setup_repair_share 5

proc top_routing_layer {} {
  return [expr {$::level eq "mayapple" ? "M7" : "M6"}]
}

proc read_cell_views {} {
  global tech_lef lef_dir macro_masters level
  read_lef $tech_lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
  if {$level eq "mayapple"} {
    read_lef $::env(SLICE_VIEWS)/mayapple_slice.lef
  }
}

proc read_timing_views {corner} {
  global level
  foreach file [concat [cell_libs $corner {LVT RVT SLVT}] [macro_libs]] {
    read_liberty $file
  }
  if {$level eq "mayapple"} {
    read_liberty $::env(SLICE_VIEWS)/mayapple_slice_[string tolower $corner].lib
  }
}

# slow and fast corners in one session, for repair after the clock tree
proc read_corner_views {} {
  global level
  define_corners ss ff
  foreach {corner kit_corner} {ss SS ff FF} {
    foreach file [concat [cell_libs $kit_corner {LVT RVT SLVT}] [macro_libs]] {
      read_liberty -corner $corner $file
    }
    if {$level eq "mayapple"} {
      read_liberty -corner $corner $::env(SLICE_VIEWS)/mayapple_slice_$corner.lib
    }
  }
}

# wire RC in kohm and fF per um, from sign-off's extraction of the routed
# slice and top as derived in the RC correlation record. Layer resistance is
# the extraction rules' and layer capacitance the extracted wire's. The wire
# settings are per um of Steiner length, so they carry the router's detour and
# vias, signal wire as on the worst paths' nets and clock wire as on the
# tree's nets of 50 um or more. The slice's worst nets run 1.6 times their
# Steiner length, so its signal wire is far above the average net's.
proc set_parasitics {} {
  global platform_dir level
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M2 -resistance 2.97e-2 -capacitance 0.163
  set_layer_rc -layer M3 -resistance 3.13e-2 -capacitance 0.183
  set_layer_rc -layer M4 -resistance 1.80e-2 -capacitance 0.200
  set_layer_rc -layer M5 -resistance 1.90e-2 -capacitance 0.203
  set_layer_rc -layer M6 -resistance 1.19e-2 -capacitance 0.182
  set_layer_rc -layer M7 -resistance 1.25e-2 -capacitance 0.195
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  if {$level eq "mayapple"} {
    set_wire_rc -signal -resistance 4.86e-2 -capacitance 0.197
    set_wire_rc -clock -resistance 3.03e-2 -capacitance 0.199
  } else {
    set_wire_rc -signal -resistance 5.58e-2 -capacitance 0.322
    set_wire_rc -clock -resistance 4.03e-2 -capacitance 0.248
  }
}

proc load_stage {odb} {
  read_timing_views SS
  read_db $odb
  set_parasitics
  read_sdc $::env(SDC)
  set_dont_use $::dont_use_cells
}

proc report_to {file commands} {
  file delete $file
  foreach command $commands {
    tee -file $file -append $command
  }
}

proc report_vt_share {} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] match vt]} {
      dict incr counts $vt
      incr total
    }
  }
  dict for {vt count} $counts {
    puts [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
  }
}

# worst paths, one line for each pair of start and end registers with the
# bit indices taken off, so that a wide register shows once.
proc report_long_paths {file {count 2000}} {
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set start [get_full_name [[$path start_path] pin]]
    set end [get_full_name [$path_end pin]]
    set end_cell [get_full_name [[$path_end pin] instance]]
    if {$end_cell ne "" && [string match ICG* [get_property [get_cells $end_cell] ref_name]]} {
      set gated [get_pins -of_objects [get_nets -of_objects [get_pins $end_cell/GCLK]] -filter "direction == input"]
      set end "clock gate of [get_full_name [lindex $gated 0]]"
    }
    set cells {}
    foreach pin [$path pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    set key "[regsub -all {\[[0-9]+\]} $start {}] -> [regsub -all {\[[0-9]+\]} $end {}]"
    if {![dict exists $worst $key]} {
      dict set worst $key [list [expr {[$path_end slack] * 1e12}] [expr {max([llength $cells] - 2, 0)}] 0 $start $end]
    }
    dict set worst $key [lreplace [dict get $worst $key] 2 2 [expr {[lindex [dict get $worst $key] 2] + 1}]]
  }
  set handle [open $file w]
  puts $handle [format "%8s %5s %9s  %s" slack depth endpoints "start -> end (worst)"]
  dict for {key entry} $worst {
    lassign $entry slack depth endpoints start end
    puts $handle [format "%8.1f %5d %9d  %s -> %s" $slack $depth $endpoints $start $end]
  }
  close $handle
}

proc write_picture_shapes {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $file w]
  set die [$block getDieArea]
  puts $handle "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
    } elseif {[regexp {^(DFF|SDF)} $name]} {
      set kind flop
    } elseif {[string match ICG* $name]} {
      set kind clock_gate
    } elseif {[regexp {^(BUF|HB)} $name]} {
      set kind buffer
    } else {
      set kind cell
    }
    set box [$inst getBBox]
    puts $handle "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set layer [[$sbox getTechLayer] getName]
        if {[lsearch {M5 M6 M7 M8 M9} $layer] >= 0} {
          puts $handle "$layer [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox yMin] / double($dbu)}] [expr {[$sbox xMax] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}]"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[lsearch {POWER GROUND} [$bterm getSigType]] >= 0} {
      continue
    }
    set box [$bterm getBBox]
    puts $handle "pin [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
  close $handle
}

# Clock leaves whose register clock pins exceed a slew limit, by net name.
# On slice-k five registers of one tracker leaf (11 sinks behind a BUFx12f)
# read 63.0 ps at TT against 60 ps, and the leaf's wire set it: an SLVT
# driver read 61.9 ps and a BUFx16f 61.7 ps in a trial. So each such leaf
# gets a twin of its driver, on the driver's input net, placed among the half
# of the sinks farthest from the driver, which it then drives.
proc clock_leaves_over {limit} {
  set leaves [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < $limit} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set leaves [$net getName] [format %.1f $slew]
  }
  return $leaves
}

proc split_clock_leaves {block limit} {
  set leaves [clock_leaves_over $limit]
  set touched {}
  set twins {}
  dict for {name slew} $leaves {
    set net [$block findNet $name]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      puts "clock leaf $name: no buffer drives it, left as it is"
      continue
    }
    lassign [$driver getLocation] x0 y0
    set ranked [lsort -real -index 0 [lmap sink $sinks {
      lassign $sink iterm x y
      list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm $x $y
    }]]
    set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
    set input_net [[$driver findITerm A] getNet]
    set index 0
    while {[$block findInst "clkbuf_slew_$index"] ne "NULL"} {
      incr index
    }
    set twin [odb::dbInst_create $block [$driver getMaster] "clkbuf_slew_$index"]
    set twin_net [odb::dbNet_create $block "clknet_slew_$index"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input_net
    [$twin findITerm Y] connect $twin_net
    set xs {}
    set ys {}
    foreach entry $far {
      lassign $entry distance iterm x y
      $iterm disconnect
      $iterm connect $twin_net
      lappend xs $x
      lappend ys $y
    }
    $twin setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $twin setPlacementStatus PLACED
    lappend twins $twin
    lappend touched $net $twin_net $input_net
    puts [format "clock leaf %s: %.1f ps, %d of %d sinks to %s" $name $slew [llength $far] [llength $sinks] [$twin getName]]
  }
  return [list $twins $touched $leaves]
}
