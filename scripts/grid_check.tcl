# usage: ODB=build/mayapple/3_pdn.odb openroad -no_init -exit scripts/grid_check.tcl
#
# Rules of the kit's deck that the top's power grid can break and that the
# flow does not see before sign-off: the widest shape on M5 to M9, cut
# spacing between neighbouring via arrays on V4 to V8, and the M6 tracks
# that the grid takes over the staging column, which the stream wires need
# (specification, section Power grid and IR drop).
if {![info exists ::env(ODB)]} {
  error "grid_check.tcl needs ODB"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# widest shape across each layer's direction, and cut spacing, in um
set max_width {M5 0.48 M6 0.64 M7 0.64 M8 2.0 M9 2.0}
set cut_spacing {V4 0.033 V5 0.033 V6 0.045 V7 0.045 V8 0.057}
set staging_track_share 0.25

set failures 0
proc fail {message} {
  global failures
  puts "grid_check: fail $message"
  incr failures
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# metal shapes of the grid, wires and via landings alike, and via arrays by cut layer
set metal {}
set arrays [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend metal [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] via_x via_y
      set cuts {}
      foreach shape [$via getBoxes] {
        set layer [[$shape getTechLayer] getName]
        set rect [list [expr {$via_x + [$shape xMin]}] [expr {$via_y + [$shape yMin]}] \
          [expr {$via_x + [$shape xMax]}] [expr {$via_y + [$shape yMax]}]]
        if {[dict exists $cut_spacing $layer]} {
          set cut_layer $layer
          lappend cuts $rect
        } else {
          lappend metal [list $layer {*}$rect]
        }
      }
      if {[llength $cuts] > 0} {
        dict lappend arrays $cut_layer [list $net_name $cuts]
      }
    }
  }
}

# widths, across the layer's direction
set too_wide [dict create]
foreach shape $metal {
  lassign $shape layer x0 y0 x1 y1
  if {![dict exists $max_width $layer]} {
    continue
  }
  set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
  set width [um [expr {$direction eq "VERTICAL" ? $x1 - $x0 : $y1 - $y0}]]
  if {$width > [dict get $max_width $layer] + 1e-6} {
    dict incr too_wide $layer
    if {[dict get $too_wide $layer] == 1} {
      set example [format "%.3f um at (%.3f, %.3f)" $width [um $x0] [um $y0]]
      dict set too_wide_example $layer $example
    }
  }
}
dict for {layer value} $max_width {
  set count [expr {[dict exists $too_wide $layer] ? [dict get $too_wide $layer] : 0}]
  if {$count > 0} {
    fail "$layer: $count shapes wider than $value um, first [dict get $too_wide_example $layer]"
  } else {
    puts "grid_check: pass $layer: no shape wider than $value um"
  }
}

# cut spacing between neighbouring arrays, found through a coarse bin of
# each array's extent
dict for {layer spacing} $cut_spacing {
  set limit [expr {round($spacing * $dbu)}]
  set bin [expr {2 * $dbu}]
  set bins [dict create]
  set entries [expr {[dict exists $arrays $layer] ? [dict get $arrays $layer] : {}}]
  set index 0
  foreach entry $entries {
    lassign $entry net cuts
    set x0 [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 3}]]
    lset entries $index [list $net $cuts [list $x0 $y0 $x1 $y1]]
    for {set bx [expr {($x0 - $limit) / $bin}]} {$bx <= ($x1 + $limit) / $bin} {incr bx} {
      for {set by [expr {($y0 - $limit) / $bin}]} {$by <= ($y1 + $limit) / $bin} {incr by} {
        dict lappend bins $bx,$by $index
      }
    }
    incr index
  }
  set close 0
  set checked [dict create]
  dict for {key members} $bins {
    foreach a $members {
      foreach b $members {
        if {$b <= $a || [dict exists $checked $a,$b]} {
          continue
        }
        dict set checked $a,$b 1
        lassign [lindex $entries $a 2] ax0 ay0 ax1 ay1
        lassign [lindex $entries $b 2] bx0 by0 bx1 by1
        if {$bx0 - $ax1 >= $limit || $ax0 - $bx1 >= $limit || $by0 - $ay1 >= $limit || $ay0 - $by1 >= $limit} {
          continue
        }
        foreach ca [lindex $entries $a 1] {
          lassign $ca ax0 ay0 ax1 ay1
          foreach cb [lindex $entries $b 1] {
            lassign $cb bx0 by0 bx1 by1
            set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
            set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
            if {$dx * $dx + $dy * $dy < $limit * $limit} {
              incr close
              if {$close == 1} {
                set example [format "(%.3f, %.3f)" [um $ax0] [um $ay0]]
              }
            }
          }
        }
      }
    }
  }
  if {$close > 0} {
    fail "$layer: $close pairs of cuts in neighbouring arrays closer than $spacing um, first at $example"
  } else {
    puts "grid_check: pass $layer: [llength $entries] arrays, no cuts of neighbouring arrays closer than $spacing um"
  }
}

# M6 tracks that the grid takes over each staging SRAM: a track is taken
# where a wire on it would come closer than the layer's spacing to a grid shape
set m6 [[ord::get_db_tech] findLayer M6]
set grid [$block findTrackGrid $m6]
set track_ys {}
foreach {origin count step} [$grid getGridPatternY 0] {}
for {set pattern 0} {$pattern < [$grid getNumGridPatternsY]} {incr pattern} {
  lassign [$grid getGridPatternY $pattern] origin count step
  for {set track 0} {$track < $count} {incr track} {
    lappend track_ys [expr {$origin + $track * $step}]
  }
}
set keepout [expr {[$m6 getSpacing] + [$m6 getWidth] / 2}]
set staging 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
    continue
  }
  incr staging
  set box [$inst getBBox]
  set taken_ranges {}
  foreach shape $metal {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne "M6" || $x1 < [$box xMin] || $x0 > [$box xMax] || $y1 < [$box yMin] || $y0 > [$box yMax]} {
      continue
    }
    lappend taken_ranges [list [expr {$y0 - $keepout}] [expr {$y1 + $keepout}]]
  }
  set total 0
  set taken 0
  foreach y $track_ys {
    if {$y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    incr total
    foreach range $taken_ranges {
      if {$y > [lindex $range 0] && $y < [lindex $range 1]} {
        incr taken
        break
      }
    }
  }
  if {$total == 0} {
    fail "no M6 tracks over [$inst getName]"
    continue
  }
  set share [expr {double($taken) / $total}]
  set text [format "%s: the grid takes %d of the %d M6 tracks (%.1f%%)" [$inst getName] $taken $total [expr {100 * $share}]]
  if {$share > $staging_track_share} {
    fail "$text, more than [expr {round(100 * $staging_track_share)}]%"
  } else {
    puts "grid_check: pass $text"
  }
}
if {$staging == 0} {
  fail "no staging SRAM in the block"
}

if {$failures > 0} {
  error "grid_check: $failures failures"
}
puts "grid_check: all passed"
