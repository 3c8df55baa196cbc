source [file dirname [info script]]/common.tcl

# setup repair on the routed layout's extracted parasitics, in the
# functional mode at the slow corner. The resizer cannot work on a routed
# database read into a new session: with incremental global routing it found
# no global route for the nets that it changed (RSZ-0074) or stopped with a
# segmentation fault in its first move, and without it it had no parasitics
# for them (slice-i). The kit's threshold voltage flavours of a cell share its
# footprint and pin shapes, so the setup and hold passes only change the
# flavour of cells on violating paths: no cell moves and no wire changes,
# and the extracted parasitics stay valid. Shift and capture are repaired
# after the clock tree, where their paths change little with routing.
#
# Seven passes, each a session: extraction, clock slew (the one pass that
# adds cells and routes), extraction again, setup, hold, and a report at
# each corner. The database that a session writes must not have been
# through the extractor: written after it, slice-i's routing had 54,658
# markers of the router's checker in one 20 um square (shorts to VDD on M2,
# minimum area, end of line) where the detailed route had 7.
#
# Hold is repaired after the clock tree and after global routing, and here
# only by flavour, in a session of its own: on slice-i a hold pass that
# changed cells while it walked the timer's paths stopped on an assertion in
# the timer's graph, so the hold pass below collects its cells first.
#
# Setup is judged with the slow corner alone, and the report gives each
# corner in a session of its own, as sign-off does: the port budgets count
# from the register nearest the mean clock arrival, and with both corners
# loaded that is the register nearest the mean at both, not sign-off's. On
# slice-j the flow read +5.8 ps at a port path where sign-off read -3.5 ps.
#
# The clock pass comes first: it splits a leaf net whose register clock pins
# exceed the clock slew limit at TT and routes the change. Every later pass
# starts from its database, and the extraction runs again on it.
set pass $::env(ECO_PASS)
set corner [dict get {report {} hold SS_FF clock TT extract SS setup SS delay_pick FF delay SS reroute SS} $pass]
if {$pass eq "report"} {
  set corner $::env(ECO_CORNER)
}
if {$pass eq "hold"} {
  read_corner_views
} else {
  read_timing_views $corner
}
# the first extraction reads the detailed route, the second the clock pass's
# database (ECO_DB)
read_db [expr {$pass eq "clock" ? "$build_dir/7_2_detail_route.odb" : \
  ($pass eq "extract" ? $::env(ECO_DB) : "$build_dir/7_3_eco.odb")}]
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

# The clock and delay passes add cells and route their nets again: the
# router's incremental mode starts before the first change, only the new
# cells move while every other cell is locked, and the nets whose pins
# changed lose their wires and are routed again, globally and in detail.
proc eco_route_start {} {
  global route_adjustment route_adjustment_m2
  set_routing_layers -signal M2-[top_routing_layer] -clock M4-[top_routing_layer]
  set_global_routing_layer_adjustment M2-[top_routing_layer] $route_adjustment
  set_global_routing_layer_adjustment M2 $route_adjustment_m2
  global_route -start_incremental
}

proc eco_route_added {added touched label} {
  global block reports route_iterations
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # A new cell can cover the access points of a pin beside it that keeps
  # its wire, and detailed routing then stops (DRT-1231 on slice-m, a scan
  # enable pin next to a scan input's delay cell). The signal nets of every
  # cell within a micron of a new cell are routed again too.
  set reach [expr {[$block getDbUnitsPerMicron]}]
  set boxes [lmap inst $added {$inst getBBox}]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0 || [[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    foreach near $boxes {
      if {[$box xMax] + $reach < [$near xMin] || [$box xMin] - $reach > [$near xMax] ||
          [$box yMax] + $reach < [$near yMin] || [$box yMin] - $reach > [$near yMax]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend touched $net
        }
      }
      break
    }
  }

  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_${label}_congestion.rpt

  # The router can still stop on a pin without an access point of a net
  # that kept its wire (DRT-1231, slice-m's scan enable). A retry in the same
  # session kept the failed run's markers (slice-m: 1,265, then 3,417 after
  # three tries), so every signal net loses its wire, the global route's
  # guides stay, and the reroute pass routes the whole block again in a
  # session of its own.
  set route_log $reports/eco_${label}_route.log
  if {![catch {tee -file $route_log \
      "detailed_route -output_drc $reports/eco_${label}_drc.rpt -droute_end_iter $route_iterations -verbose 1"} message]} {
    return
  }
  set handle [open $route_log]
  set text [read $handle]
  close $handle
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text match pin_name]} {
    error $message
  }
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  set handle [open $::reroute_flag w]
  puts $handle "$label: route stopped at $pin_name (DRT-1231); $cleared nets keep their guides and lose their wires"
  close $handle
  puts "route of $label stopped at $pin_name, $cleared nets to be routed again from their guides"
}

# A pass whose incremental route stopped leaves this file, and the reroute
# pass that follows it routes every signal net from its guide.
set reroute_flag $build_dir/7_3_eco.reroute
if {$pass eq "reroute"} {
  if {![file exists $reroute_flag]} {
    puts "reroute: no pass stopped, nothing to route"
    exit
  }
  set handle [open $reroute_flag]
  puts "reroute: [string trim [read $handle]]"
  close $handle
  set_routing_layers -signal M2-[top_routing_layer] -clock M4-[top_routing_layer]
  detailed_route -output_drc $reports/eco_reroute_drc.rpt -drc_report_iter_step 5 \
    -droute_end_iter $route_iterations -verbose 1
  write_db $build_dir/7_3_eco.odb
  file delete $reroute_flag
  exit
}

# Clock slew. Sign-off holds register clock pins to 60 ps at TT, and every
# leaf still over it after extraction is split (split_clock_leaves).
set clock_slew_limit 60.0
set clock_slew_margin 2.0
if {$pass eq "clock"} {
  read_spef $build_dir/7_3_eco.spef
  if {[llength [clock_leaves_over [expr {$clock_slew_limit - $clock_slew_margin}]]] > 0} {
    eco_route_start
  }
  lassign [split_clock_leaves $block [expr {$clock_slew_limit - $clock_slew_margin}]] twins touched leaves
  if {[llength $twins] > 0} {
    eco_route_added $twins $touched clock
  }
  set handle [open $reports/eco_clock.txt w]
  puts $handle "[llength $twins] clock leaves split, at TT over [expr {$clock_slew_limit - $clock_slew_margin}] ps: $leaves"
  close $handle
  global_connect
  write_db $build_dir/7_3_eco.odb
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

# slew: a net whose slew passes the limit at a pin after extraction gets its
# driver in SLVT. The global route's repair left seven such pins on slice-l,
# each on a single-size scan flop's output, up to 336 ps against 320.
if {$pass eq "setup"} {
  with_output_to_variable slews {report_check_types -max_slew -violators}
  set block [ord::get_db_block]
  set changed 0
  foreach line [split $slews "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match pin_name]} {
      continue
    }
    set name [string map {[ \\[ ] \\]} $pin_name]
    set term [expr {[string first / $pin_name] < 0 ? [$block findBTerm $name] : [$block findITerm $name]}]
    if {$term eq "NULL"} {
      error "slew: no pin $pin_name in the database"
    }
    foreach driver [[$term getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      set master [flavour_master [$cell getMaster] SL]
      if {$master ne "NULL"} {
        $cell swapMaster $master
        dict set swapped [$cell getName] SL
        incr changed
      }
    }
  }
  puts "slew: $changed drivers to SLVT, [sta::max_slew_violation_count] pins over the limit now"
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

# The functional constraints hold scan_en and test_mode constant, but sign-off
# times the scan inputs' hold in every mode and test_mode's into the SRAM
# wrappers in capture, from 0 ps at the clock's mean arrival. At the slice
# both modes share the functional clock tree, so the hold pass frees the two
# ports there and repairs those paths too, with func setup still guarding
# every change. On slice-l six scan inputs missed by up to 8.0 ps at FF and
# test_mode into a partial-sum SRAM's write enable by 14.0 ps. At the top the
# shift clock takes another tree, which this pass cannot see.
if {$pass eq "hold" && $level eq "mayapple_slice"} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  set_input_delay {*}[at_mean_arrival clk] -min 0 $test_ports
}

if {$pass eq "hold"} {
  set setup_room 40.0
  set hold_room 20.0
  eco_report hold_before
  for {set round 0} {$round < 4} {incr round} {
    set candidates {}
    set seen [dict create]
    set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 2000 -endpoint_path_count 1]
    foreach path_end $paths {
      foreach entry [data_cells $path_end] {
        lassign $entry cell inst
        if {![dict exists $seen [$cell getName]]} {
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
      # a register's own data inputs need the setup room too, and hold room,
      # since the slower flavour also changes its setup and hold times.
      # Slice-k's last four hold misses at FF (-2.4 ps) ran from a sum
      # register through one inverter, already RVT, to a partial-sum SRAM's
      # write data, so the launching register is the only cell left to slow.
      set pins [get_pins -of_objects $inst -filter "direction == output"]
      set hold 1e30
      if {[string match SDF* [[$cell getMaster] getName]]} {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
          if {[get_property $pin lib_pin_name] in {D SI}} {
            lappend pins $pin
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack ne "INF" && $slack < $hold} {
              set hold $slack
            }
          }
        }
      }
      set setup 1e30
      foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $setup} {
          set setup $slack
        }
      }
      if {$setup >= $setup_room && $hold >= $hold_room} {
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

# an SRAM's clock pins hang on a twin of a leaf buffer that drives them alone
# (flow/cts.tcl). Where the SRAM's inputs still miss hold, the twin takes the
# fastest flavour, if the SRAM's inputs have the setup room and its outputs,
# which then launch earlier, the hold room. On slice-k four write data bits of
# one partial-sum SRAM missed by up to 2.4 ps at FF behind sum registers
# whose own setup left no room to slow them, while that SRAM's inputs had
# 400 ps of setup slack and its outputs 190 ps of hold slack; its twin in
# SLVT took them to +0.6 ps in a trial on the same database.
if {$pass eq "hold"} {
  foreach macro [$block getInsts] {
    set master [$macro getMaster]
    if {![$master isBlock] || [$master getName] eq "mayapple_slice"} {
      continue
    }
    # the database escapes the brackets of bus bits, the timer does not
    set inst [sta::find_instance [string map {\\ {}} [$macro getName]]]
    if {$inst eq "NULL" || $inst eq ""} {
      error "the timer has no instance [$macro getName]"
    }
    set input_hold 1e30
    set input_setup 1e30
    set output_hold 1e30
    set clock_nets {}
    foreach pin [get_pins -of_objects $inst] {
      set name [get_property $pin lib_pin_name]
      if {$name in {clk wclk rclk}} {
        set iterm [$macro findITerm $name]
        if {[$iterm getNet] ne "NULL"} {
          lappend clock_nets [$iterm getNet]
        }
        continue
      }
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      foreach value {setup hold} {
        if {[set $value] eq "" || [set $value] eq "INF"} {
          set $value 1e30
        }
      }
      if {[get_property $pin direction] eq "input"} {
        set input_hold [expr {min($input_hold, $hold)}]
        set input_setup [expr {min($input_setup, $setup)}]
      } else {
        set output_hold [expr {min($output_hold, $hold)}]
      }
    }
    if {$input_hold >= 0 || $input_setup < $setup_room || $output_hold < $hold_room} {
      continue
    }
    foreach net [lsort -unique $clock_nets] {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set twin [$iterm getInst]
        set faster [flavour_master [$twin getMaster] SL]
        if {[regexp {^BUF} [[$twin getMaster] getName]] && $faster ne "NULL"} {
          $twin swapMaster $faster
          dict set swapped [$twin getName] SL
          puts [format "%s: hold %.1f ps at its inputs, clock twin %s to SLVT; worst hold now %.1f ps" \
            [$macro getName] $input_hold [$twin getName] [worst_slack -min]]
        }
      }
    }
  }
}

# A register that captures a hold miss can take another flavour too: on
# slice-k's second ECO a port path (req_format[0] through an HB4xp67 and a
# BUFx2, both RVT) missed by 0.5 ps at FF into an LVT register, which in RVT
# met it by 1.9 ps in a trial. With both corners loaded that path read above
# zero (the port budgets' reference register differs), so every register
# that captures a path under the hold margin is tried in the slower flavour
# where its own setup has the room, after the SRAM step below, and kept only
# if its hold improves.
if {$pass eq "hold"} {
  set captures {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 2000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set inst [$pin instance]
    set cell [sta::sta_to_db_inst $inst]
    if {$cell eq "NULL" || ![string match SDF* [[$cell getMaster] getName]]} {
      continue
    }
    lappend captures [list $cell $inst [get_full_name $pin]]
  }
  foreach entry $captures {
    lassign $entry cell inst pin_name
    set master [slower_master [$cell getMaster]]
    if {$master eq "NULL"} {
      continue
    }
    set setup 1e30
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] in {CLK SE}} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $setup} {
        set setup $slack
      }
    }
    if {$setup < $setup_room} {
      continue
    }
    set old_master [$cell getMaster]
    set before [get_property [get_pins $pin_name] slack_min]
    $cell swapMaster $master
    set after [get_property [get_pins $pin_name] slack_min]
    if {$after > $before} {
      dict set swapped [$cell getName] [$master getName]
      puts [format "%s captures a hold miss: %.1f -> %.1f ps as %s" $pin_name $before $after [$master getName]]
    } else {
      $cell swapMaster $old_master
    }
  }
}

# Endpoints that still miss hold at FF after the flavour changes get a delay
# cell in front of the pin, placed beside it, and the changed nets are routed
# again as in the clock pass. The endpoints are picked at FF alone and the
# cells inserted at SS alone, where each data pin's setup is read, since with
# both corners loaded the top's AXI clock takes mixed latencies and the hold
# pass leaves its paths alone.
#
# A scan input carries no functional path, so its cell costs no functional
# setup. On slice-l six scan inputs between registers of one result slot,
# whose clocks arrive 55 ps apart at FF, missed by up to 8.0 ps, and their
# launching registers had no setup room to be slowed.
#
# A data pin (a register's D, an SRAM's or the slice's input) gets the
# smallest hold buffer whose delay at FF covers its miss, where its setup
# slack at SS has that buffer's delay and the setup room left. On top-q,
# whose ECO stage changed flavours only, hold at FF read -31.3 ps after it
# (24 endpoints), from u_control's registers into the read address and write
# data of ingress 0's table SRAM; its launching registers had no room to be
# slowed, and the hold pass leaves the AXI clock's paths alone.
set delay_margin 5.0
set delay_picks $reports/eco_delay_picks.txt
if {$pass eq "delay_pick"} {
  set handle [open $delay_picks w]
  foreach path_end [find_timing_paths -path_delay min -slack_max $delay_margin -group_path_count 5000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_property $pin lib_pin_name]
    if {$name eq "SI"} {
      set kind scan
    } elseif {$name in {CLK clk wclk rclk SE ENA}} {
      continue
    } else {
      set kind data
    }
    puts $handle [format "%s %s %.1f" $kind [get_full_name $pin] [sta::time_sta_ui [$path_end slack]]]
  }
  close $handle
  exit
}

if {$pass eq "delay"} {
  # delay at FF (min, for the hold it adds) and at SS (max, for the setup
  # it costs) in ps, each RVT hold buffer with a 20 ps input slew and a
  # 1.5 fF load, as OpenSTA reads the kit's views
  set hold_buffers {
    HB1xp67_ASAP7_75t_R 20.6 40.3
    HB2xp67_ASAP7_75t_R 28.7 61.8
    HB3xp67_ASAP7_75t_R 36.7 86.0
    HB4xp67_ASAP7_75t_R 45.4 112.3
  }
  set delay_setup_room 20.0
  set handle [open $delay_picks]
  set picks [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
  close $handle
  set inserts {}
  foreach line $picks {
    if {![regexp {^(scan|data) (\S+) (-?[0-9.]+)$} $line match kind pin_name slack]} {
      error "delay: unreadable pick: $line"
    }
    if {$kind eq "scan"} {
      lappend inserts [list $pin_name HB1xp67_ASAP7_75t_R scan_delay scan_delayed $slack]
      continue
    }
    set need [expr {$delay_margin - $slack}]
    set chosen ""
    foreach {cell hold_delay setup_delay} $hold_buffers {
      set chosen [list $cell $setup_delay]
      if {$hold_delay >= $need} {
        break
      }
    }
    lassign $chosen cell setup_delay
    set setup [get_property [get_pins $pin_name] slack_max]
    if {$setup eq "" || $setup eq "INF"} {
      set setup 1e30
    }
    if {$setup < $setup_delay + $delay_setup_room} {
      puts [format "delay: %s at %.1f ps keeps its miss, setup %.1f ps at SS has no room for %s" \
        $pin_name $slack $setup $cell]
      continue
    }
    lappend inserts [list $pin_name $cell hold_delay hold_delayed $slack]
  }
  set added {}
  set touched {}
  if {[llength $inserts] > 0} {
    eco_route_start
  }
  foreach entry $inserts {
    lassign $entry pin_name cell_name prefix net_prefix slack
    # the database escapes the brackets of an instance's name, not its pin's
    set slash [string last / $pin_name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL"} {
      error "delay: no pin $pin_name in the database"
    }
    set net [$iterm getNet]
    set index 0
    while {[$block findInst "${prefix}_$index"] ne "NULL"} {
      incr index
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $cell_name] "${prefix}_$index"]
    set delayed [odb::dbNet_create $block "${net_prefix}_$index"]
    # a net that the top's repair guard holds (dont_touch) is freed for the
    # change and held again after it, with the new net
    set guarded [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $delayed
    $iterm disconnect
    $iterm connect $delayed
    if {$guarded} {
      $net setDoNotTouch 1
      $delayed setDoNotTouch 1
    }
    lassign [$iterm getAvgXY] found x y
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    lappend added $cell
    lappend touched $net $delayed
    puts [format "delay: %s at %.1f ps at FF gets %s (%s)" $pin_name $slack [$cell getName] $cell_name]
  }
  if {[llength $added] > 0} {
    eco_route_added $added $touched delay
  }
  set handle [open $reports/eco_delay.txt w]
  puts $handle "[llength $added] of [llength $picks] endpoints under $delay_margin ps at FF got a delay cell"
  close $handle
  global_connect
  write_db $build_dir/7_3_eco.odb
  exit
}

if {$pass eq "report"} {
  eco_report after
  exit
}
puts "[dict size $swapped] cells changed flavour"

global_connect
write_db $build_dir/7_3_eco.odb
