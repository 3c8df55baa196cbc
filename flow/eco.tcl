source [file dirname [info script]]/common.tcl

# setup repair on the routed layout's extracted parasitics, in the
# functional mode at the slow corner. The resizer cannot work on a routed
# database read into a new session: with incremental global routing it found
# no global route for the nets that it changed (RSZ-0074) or stopped with a
# segmentation fault in its first move, and without it it had no parasitics
# for them (slice-i). The kit's threshold voltage flavours of a cell share its
# footprint and pin shapes, so this stage only changes the flavour of cells
# on violating paths: no cell moves and no wire changes, and the extracted
# parasitics stay valid. Shift and capture are repaired after the clock
# tree, where their paths change little with routing.
#
# Four passes, each a session: extraction, setup, and a report at each
# corner. The
# database that a session writes must not have been through the extractor:
# written after it, slice-i's routing had 54,658 markers of the router's
# checker in one 20 um square (shorts to VDD on M2, minimum area, end of
# line) where the detailed route had 7.
#
# Hold is repaired after the clock tree and after global routing, not here:
# a pass that changed cells on failing hold paths to a slower flavour
# stopped on an assertion in the timer's graph three times on slice-i, in
# the session of the setup changes and in a new one, so the hold left at
# this stage is reported and stands as it is.
#
# Setup is judged with the slow corner alone, and the report gives each
# corner in a session of its own, as sign-off does: the port budgets count
# from the register nearest the mean clock arrival, and with both corners
# loaded that is the register nearest the mean at both, not sign-off's. On
# slice-j the flow read +5.8 ps at a port path where sign-off read -3.5 ps.
set pass $::env(ECO_PASS)
set corner [expr {$pass eq "report" ? $::env(ECO_CORNER) : ($pass eq "hold" ? "SS_FF" : "SS")}]
if {$pass eq "hold"} {
  read_corner_views
} else {
  read_timing_views $corner
}
read_db [expr {$pass in {report hold} ? "$build_dir/7_3_eco.odb" : "$build_dir/7_2_detail_route.odb"}]
set_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# via resistances that the kit's technology LEF leaves at zero, in ohms
# a cut, as the extraction rules assume
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# the extractor's result reaches the timer only through a SPEF, which the
# setup and report passes read, since no wire changes
if {$pass eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/7_3_eco.spef
  exit
}
if {$pass eq "hold"} {
  foreach view_corner {ss ff} {
    read_spef -corner $view_corner $build_dir/7_3_eco.spef
  }
  # the top's AXI clock takes mixed latencies with both corners loaded
  set axi_clock [get_clocks -quiet axi_clk]
  if {[llength $axi_clock] > 0} {
    set_false_path -hold -from $axi_clock
    set_false_path -hold -to $axi_clock
  }
} else {
  read_spef $build_dir/7_3_eco.spef
}

# the port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read before the SPEF, they
# picked it on wires without parasitics.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc eco_report {label} {
  global reports corner
  report_to $reports/eco_${label}_[string tolower $corner].txt {
    {report_worst_slack -max -digits 1}
    {report_tns -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_tns -min -digits 1}
    {report_check_types -max_slew -max_capacitance -violators}
  }
}
if {$pass eq "setup"} {
  eco_report before
}

# the same cell in another flavour, or none
proc flavour_master {master flavour} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] match base current] || $current eq $flavour} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
}

# the cells of a path's data arrival, the launching register among them,
# each as its database and timer instance, without clock tree cells or
# macros. The timer lists a path's pins from its end back through the clock
# tree to the clock port. Leaving the launching register out left the slice
# at -15.2 ps instead of +2.2 ps.
proc data_cells {path_end} {
  set cells {}
  set seen {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_full_name $inst] eq "" || [lsearch -exact $seen $inst] >= 0} {
      continue
    }
    lappend seen $inst
    set cell [sta::sta_to_db_inst $inst]
    if {$cell eq "NULL"} {
      continue
    }
    set master [$cell getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock_cell 0
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {!$clock_cell} {
      lappend cells [list $cell $inst]
    }
  }
  return $cells
}

# in ps, the timer's unit here
set margin $setup_margin
set swapped [dict create]

if {$pass eq "setup"} {
  # setup: every cell on a path below the margin becomes SLVT, a round at a
  # time, worst paths first
  for {set round 0} {$round < 6} {incr round} {
    set changed 0
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $paths {
      foreach entry [data_cells $path_end] {
        set cell [lindex $entry 0]
        set master [flavour_master [$cell getMaster] SL]
        if {$master ne "NULL"} {
          $cell swapMaster $master
          dict set swapped [$cell getName] SL
          incr changed
        }
      }
    }
    puts [format "setup round %d: %d paths under %.1f ps, %d cells to SLVT, worst slack now %.1f ps" \
      $round [llength $paths] $margin $changed [worst_slack -max]]
    if {$changed == 0} {
      break
    }
  }
}

# hold: cells on paths under the hold margin take the next slower flavour
# where their setup slack has room for it. The cells are collected before
# any change, since a path that the timer gave out is invalid once a cell
# changes (slice-j's first try stopped with a segmentation fault).
# the slow and fast RVT libraries disagree on the arcs of the XOR, XNOR and
# half-adder cells (STA-1111), which breaks their timing with both corners
# loaded, so those never become RVT here
proc slower_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] match base current] || $current eq "R"} {
    return NULL
  }
  set flavour [dict get {SL L L R} $current]
  if {$flavour eq "R" && [regexp {^(XOR2|XNOR2|HAxp5)} $base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
}

if {$pass eq "hold"} {
  set setup_room 40.0
  eco_report hold_before
  for {set round 0} {$round < 4} {incr round} {
    set candidates {}
    set seen [dict create]
    set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 2000 -endpoint_path_count 1]
    foreach path_end $paths {
      foreach entry [data_cells $path_end] {
        lassign $entry cell inst
        if {![dict exists $seen [$cell getName]] && [[$cell getMaster] getName] ne $scan_flop_cell} {
          dict set seen [$cell getName] 1
          lappend candidates $entry
        }
      }
    }
    set changed 0
    foreach entry $candidates {
      lassign $entry cell inst
      set master [slower_master [$cell getMaster]]
      if {$master eq "NULL"} {
        continue
      }
      set setup 1e30
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $output slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $setup} {
          set setup $slack
        }
      }
      if {$setup >= $setup_room} {
        $cell swapMaster $master
        dict set swapped [$cell getName] [$master getName]
        incr changed
      }
    }
    puts [format "hold round %d: %d paths under %.1f ps, %d cells slower, worst hold %.1f ps, worst setup %.1f ps" \
      $round [llength $paths] $hold_margin $changed [worst_slack -min] [worst_slack -max]]
    if {$changed == 0} {
      break
    }
  }
}

if {$pass eq "report"} {
  eco_report after
  exit
}
puts "[dict size $swapped] cells changed flavour"

global_connect
write_db $build_dir/7_3_eco.odb
