source [file dirname [info script]]/common.tcl

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/5_1_global.odb"}]
read_timing_views SS
read_db $odb
set_parasitics
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# constraints that match nothing
tee -variable sdc_messages "read_sdc $::env(SDC)"
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING|ERROR} $line] && [regexp -nocase {not found|match|no valid|empty} $line]} {
    fail "constraint: $line"
  }
}

# unconstrained endpoints and other setup faults
tee -variable setup_messages "check_setup -verbose"
foreach line [split $setup_messages "\n"] {
  if {[string trim $line] ne ""} {
    fail "check_setup: $line"
  }
}

# macros: placed and fixed, inside the core, apart, and with every signal pin on a track
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc tracks {layer axis} {
  global track_cache
  set key "[$layer getName] $axis"
  if {![info exists track_cache($key)]} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set track_cache($key) [lsort -integer -unique $positions]
  }
  return $track_cache($key)
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
    fail "macro $name is not fixed"
  }
  if {[lsearch {R0 MY MX R180} [$inst getOrient]] < 0} {
    fail "macro $name is rotated"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other getName] > $name
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  set off_track [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set mterm [$iterm getMTerm]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set local_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set local_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set orient [$inst getOrient]
        set x [expr {$orient in {MY R180} ? [$box xMax] - $local_x : [$box xMin] + $local_x}]
        set y [expr {$orient in {MX R180} ? [$box yMax] - $local_y : [$box yMin] + $local_y}]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set on_track [expr {[lsearch -exact -integer -sorted [tracks $layer y] $y] >= 0}]
        } else {
          set on_track [expr {[lsearch -exact -integer -sorted [tracks $layer x] $x] >= 0}]
        }
        if {!$on_track} {
          dict lappend off_track [$layer getName] [$mterm getName]
        }
      }
    }
  }
  dict for {layer pins} $off_track {
    fail "[llength $pins] pins of $name are off the $layer tracks, [lindex $pins 0] first"
  }
}

# legal placement once the cells are legalized around the macros
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# every supply pin on a net, and each grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[lsearch {POWER GROUND} [$iterm getSigType]] >= 0 && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
set terminals [expr {$level eq "mayapple" ? "-dont_require_terminals" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$terminals} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {[llength $failures] > 0} {
  puts "ci-flow: [llength $failures] failures"
  exit 1
}
puts "ci-flow: all checks passed"
