set levels [expr {[info exists ::env(LEVELS)] ? $::env(LEVELS) : "mayapple_slice mayapple"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]

# limits
set slvt_limit 25.0
set hold_limit 10.0
set utilization_plan 54.0
set aspect_range {1.8 2.2}
set channel_limit 12.0
set slice_master mayapple_slice

set failures 0
proc judge {level item passed text} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s  %-15s %-13s %s" [expr {$passed ? "PASS" : "FAIL"}] $level $item $text]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc area_of {block box} {
  return [expr {[microns $block [expr {[$box xMax] - [$box xMin]}]] * [microns $block [expr {[$box yMax] - [$box yMin]}]]}]
}

proc percent {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

foreach level $levels {
  set file $build/$level/$stage.odb
  if {![file readable $file]} {
    judge $level database 0 "cannot read $file"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]

  # instances by kind. Taps and fill are physical only and stay out of the
  # instance and cell-area counts, as in a netlist's cell count.
  set logic 0
  set logic_area 0.0
  set taps 0
  set tap_area 0.0
  set fill 0
  set macros {}
  set macro_area 0.0
  set slvt 0
  set unknown_vt {}
  set holds 0
  set hold_area 0.0
  set hold_masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    if {[$master isBlock]} {
      lappend macros $inst
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    switch -- [$master getType] {
      CORE_WELLTAP {
        incr taps
        set tap_area [expr {$tap_area + $area}]
        continue
      }
      CORE_SPACER {
        incr fill
        continue
      }
    }
    incr logic
    set logic_area [expr {$logic_area + $area}]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      lappend unknown_vt [$master getName]
    } elseif {$vt eq "SL"} {
      incr slvt
    }

    # OpenROAD's hold repair names each buffer that it inserts hold<N>; the
    # flow's own delay cells are shift_hold_<N>_<M> (repair stage),
    # hold_end_<pass>_<round>_<N> (global route stage), and scan_delay_<N>
    # and hold_delay_<N> (ECO stage)
    if {[regexp {^(hold\d+|scan_delay_\d+|hold_delay_\d+|hold_end_[a-z]+_\d+_\d+|shift_hold_\d+_\d+)$} [$inst getName]]} {
      incr holds
      set hold_area [expr {$hold_area + $area}]
      dict incr hold_masters [$master getName]
    }
  }
  puts [format "%s: %d cells (%.1f um2), %d taps (%.1f um2), %d fill, %d macros (%.1f um2), from %s" \
    $level $logic $logic_area $taps $tap_area $fill [llength $macros] $macro_area $file]

  # SLVT share of instances
  if {$logic == 0} {
    judge $level slvt 0 "no standard cells"
  } elseif {[llength $unknown_vt]} {
    judge $level slvt 0 "[llength $unknown_vt] cells of no known Vt, first [lindex $unknown_vt 0]"
  } else {
    set share [percent $slvt $logic]
    judge $level slvt [expr {$share <= $slvt_limit}] [format "%.1f%% (%d of %d cells; %.1f%% with taps counted), limit %.0f%%" \
      $share $slvt $logic [percent $slvt [expr {$logic + $taps}]] $slvt_limit]
  }

  # hold buffer share of cell area. No hold<N> cell at all means that hold
  # repair did not run or named its cells otherwise, which is no result.
  if {$holds == 0} {
    judge $level hold_buffers 0 "no instance named hold<N>, so the hold repair is not seen and the share is undecided"
  } else {
    set share [percent $hold_area $logic_area]
    set kinds [lmap {name count} $hold_masters {string cat $name " " $count}]
    judge $level hold_buffers [expr {$share < $hold_limit}] [format "%.2f%% (%d buffers, %.1f of %.1f um2; %.2f%% with taps counted), limit under %.0f%%, cells %s" \
      $share $holds $hold_area $logic_area [percent $hold_area [expr {$logic_area + $tap_area}]] $hold_limit [join $kinds {, }]]
  }

  # utilization, cells with taps and macros over the core
  set core [$block getCoreArea]
  set core_area [area_of $block $core]
  set utilization [percent [expr {$logic_area + $tap_area + $macro_area}] $core_area]
  if {$level eq $slice_master} {
    puts [format "note  %-15s %-13s %.1f%% of %.1f um2 (%.1f x %.1f um core); the outline is sized from %.0f%% after scan insertion" \
      $level utilization $utilization $core_area [microns $block [$core dx]] [microns $block [$core dy]] $utilization_plan]
  } else {
    set slice_area 0.0
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $slice_master} {
        set slice_area [expr {$slice_area + [area_of $block [$inst getBBox]]}]
      }
    }
    puts [format "note  %-15s %-13s %.1f%% of %.1f um2 with the slices, %.1f%% of the %.1f um2 outside them" \
      $level utilization $utilization $core_area \
      [percent [expr {$logic_area + $tap_area + $macro_area - $slice_area}] [expr {$core_area - $slice_area}]] \
      [expr {$core_area - $slice_area}]]
  }

  if {$level ne "mayapple"} {
    continue
  }

  # outline, about 2:1 with the long sides west and east
  set die [$block getDieArea]
  set width [microns $block [$die dx]]
  set height [microns $block [$die dy]]
  set aspect [expr {$height / $width}]
  judge $level aspect [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
    [format "%.1f x %.1f um, height %.2f times the width (%s to %s)" $width $height $aspect {*}$aspect_range]
  judge $level long_edges [expr {$height > $width}] \
    "long sides [expr {$height > $width ? {west and east} : {north and south}}]"

  # slices in one column from north to south, with their channels
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $slice_master} {
      lappend slices [list [microns $block [[$inst getBBox] yMax]] $inst]
    }
  }
  if {[llength $slices] != 4} {
    judge $level channels 0 "[llength $slices] slices placed, not 4"
    continue
  }
  set slices [lsort -real -decreasing -index 0 $slices]
  set gaps {}
  set faults {}
  set previous {}
  foreach entry $slices {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    if {$previous ne {}} {
      set above [$previous getBBox]
      set gap [microns $block [expr {[$above yMin] - [$box yMax]}]]
      lappend gaps [format "%s to %s %.2f um" [$previous getName] [$inst getName] $gap]
      if {$gap < 0 || $gap > $channel_limit} {
        lappend faults [format "%.2f um between %s and %s" $gap [$previous getName] [$inst getName]]
      }
      if {[$box xMax] <= [$above xMin] || [$box xMin] >= [$above xMax]} {
        lappend faults "[$inst getName] is not below [$previous getName]"
      }
    }
    set previous $inst
  }
  set order [lmap entry $slices {[lindex $entry 1] getName}]
  judge $level channels [expr {![llength $faults]}] \
    "[join $gaps {, }], limit $channel_limit um, north to south [join $order { }][expr {[llength $faults] ? "; [join $faults {; }]" : ""}]"
}

puts "final_shares: $failures targets missed"
exit [expr {$failures > 0}]
