# usage: ODB=build/mayapple/3_pdn.odb openroad -no_init -exit scripts/grid_check.tcl
#
# M6 tracks that the top's grid takes over each staging SRAM, which the
# stream wires need (specification, section Power grid and IR drop). Widths
# and cut spacing are the deck's, which sign-off runs.
if {![info exists ::env(ODB)]} {
  error "grid_check.tcl needs ODB"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set staging_track_share 0.25

set failures 0
proc fail {message} {
  global failures
  puts "grid_check: fail $message"
  incr failures
}

# metal shapes of the grid, wires and via landings alike
set metal {}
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
      foreach shape [$via getBoxes] {
        set layer [[$shape getTechLayer] getName]
        lappend metal [list $layer [expr {$via_x + [$shape xMin]}] [expr {$via_y + [$shape yMin]}] \
          [expr {$via_x + [$shape xMax]}] [expr {$via_y + [$shape yMax]}]]
      }
    }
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
