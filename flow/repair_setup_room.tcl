source [file dirname [info script]]/common.tcl

# A hold cell of the passes before this one can still leave a path short of
# setup at SS: the passes judge setup on their own estimate as they insert,
# and the AXI pass loads the fast corner alone. This pass loads SS alone,
# where the AXI clock has its slow latency, and takes out every hold cell of
# the stage, worst first, until none stands on a path with negative func
# setup slack. Their endpoints keep their hold misses for the global route
# stage's repair and the ECO stage's delay pass, which read setup before
# they add delay.
set ::clock_tree_built 1
load_stage $::env(IN_DB)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports

# the resizer names its hold buffers hold<N>, the shift pass its own delay
# cells shift_hold_*, and no stage before this one adds either
set block [ord::get_db_block]
set hold_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name] || [string match shift_hold_* $name]} {
    lappend hold_cells $name
  }
}
puts "[llength $hold_cells] hold cells from the hold passes"
if {[llength $hold_cells] == 0} {
  error "no hold cell found in $::env(IN_DB)"
}

set handle [open $reports/repair_setup_room.txt w]
puts $handle [format "before: %d hold cells, func setup at SS %.1f ps" [llength $hold_cells] [sta::worst_slack -max]]
set removed 0
set kept [dict create]
for {set round 1} {$round <= 5} {incr round} {
  set late {}
  foreach name $hold_cells {
    if {[$block findInst $name] eq "NULL" || [dict exists $kept $name]} {
      continue
    }
    set output [get_pins -quiet $name/Y]
    if {[llength $output] != 1} {
      error "hold cell $name has no output pin Y"
    }
    set slack [get_property $output slack_max]
    if {$slack < 0} {
      lappend late [list $name $slack]
    }
  }
  if {[llength $late] == 0} {
    break
  }

  # Cells go one at a time from the worst, and each is timed again first,
  # since a path with several loses them all otherwise. remove_buffers with
  # an empty list takes out every buffer, so each call names one cell. One on
  # a held net, or one that the resizer will not remove, is kept.
  foreach entry [lsort -real -index 1 $late] {
    set name [lindex $entry 0]
    set slack [get_property [get_pins $name/Y] slack_max]
    if {$slack >= 0} {
      continue
    }
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set held 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        set held 1
      }
    }
    if {!$held} {
      catch {remove_buffers [get_cells $name]} message
    }
    if {[$block findInst $name] ne "NULL"} {
      dict set kept $name 1
      puts $handle [format "round %d: %s (%s) at %.1f ps kept" $round $name $master $slack]
      continue
    }
    incr removed
    puts $handle [format "round %d: %s (%s) at %.1f ps removed" $round $name $master $slack]
  }
  estimate_parasitics -placement
}
set summary [format "after: %d hold cells removed, %d kept, func setup at SS %.1f ps" $removed [dict size $kept] [sta::worst_slack -max]]
puts $handle $summary
close $handle
puts $summary

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $::env(OUT_DB)
