source [file dirname [info script]]/common.tcl

# one repair pass in one mode. The flow's own constraints are the functional
# ones, so shift and capture get passes of their own with sign-off's
# constraints of that mode, one session each. Report passes, one corner a
# session, give every mode at every corner before and after, so that the
# stage can show that no mode got worse.
set mode $::env(MODE)
set pass $::env(PASS)
set sdc constraints/$level.$mode.sdc

# a pass at the fast corner alone serves the top's AXI clock (below)
set corners {ss ff}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach file [concat [cell_libs [string toupper $corner] {LVT RVT SLVT}] [macro_libs]] {
    read_liberty -corner $corner $file
  }
  if {$level eq "mayapple"} {
    read_liberty -corner $corner $::env(SLICE_VIEWS)/mayapple_slice_$corner.lib
  }
}
read_db $::env(IN_DB)
set_parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-[top_routing_layer] -clock M4-[top_routing_layer]
set reports $build_dir/reports
file mkdir $reports

# the top's AXI clock is generated at its gate, and with both corners loaded
# it takes the slow latency up to the gate at the fast corner too, which
# showed hold misses of up to 240 ps that the fast corner alone does not
# have, and the fast latency at the slow corner, which showed its outputs at
# -373.4 ps (top-l). Its hold is repaired in a fast-corner pass of its own,
# after the passes with both corners, which leave it alone, and every report
# is written with one corner loaded.
set axi_clock [get_clocks -quiet axi_clk]
if {[llength $corners] > 1 && [llength $axi_clock] > 0} {
  set_false_path -hold -from $axi_clock
  set_false_path -hold -to $axi_clock
} elseif {[llength $axi_clock] > 0 && $pass eq "hold"} {
  set_false_path -hold -from [get_clocks clk] -to [get_clocks clk]
}

# the kit's hold buffers are barred with the other small cells elsewhere.
# Here they give three to four times a BUFx2's delay for 1.4 times its area,
# so the repair reaches the port registers within its budget.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

proc mode_summary {file label} {
  set handle [open $file a]
  foreach corner $::corners {
    set values {}
    foreach check {-max -min} {
      lappend values [sta::worst_slack $check -corner $corner] [sta::total_negative_slack $check -corner $corner]
    }
    puts $handle [format "%s %s %s setup %.1f %.1f hold %.1f %.1f" $label $::mode $corner {*}$values]
  }
  close $handle
}

estimate_parasitics -placement
if {$pass eq "report"} {
  mode_summary $reports/repair_modes.txt $::env(LABEL)
  report_to $reports/repair_${mode}_$::env(LABEL)_[join $corners _].txt {
    {report_tns -max -digits 1}
    {report_tns -min -digits 1}
    {report_check_types -max_slew -max_capacitance -violators}
    {report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew}}
    {report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew}}
  }
  exit
}
mode_summary $reports/repair_modes.txt "${mode}_${pass}_before"

switch $pass {
  setup {
    # in capture scan_en is timed at the capture period, so its buffer tree
    # and the slews behind it are repaired here
    repair_design
    repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_share -skip_gate_cloning
  }
  hold {
    # shift and capture share most hold paths with func, whose pass guards
    # func setup. A hold buffer that they put on a shared path would cost func
    # setup, which they do not see: on the top one such pass took func setup
    # from -250 to -850 ps. So they repair only their own endpoints, the scan
    # inputs (shift) or the scan enables (capture) and the scan outputs. The
    # clock gates', SRAMs' and slices' inputs count as endpoints too: a capture
    # pass that left them open put four hold buffers on a port's path to a
    # result gate's enable and took func setup to -408 ps.
    if {$mode ne "func"} {
      set own_pins [expr {$mode eq "shift" ? {SI scan_in*} : {SE scan_en}}]

      # In shift the AXI inputs count from the top group's mean arrival and
      # in func from the AXI clock's, whose registers behind the AXI gate
      # stand later, so only this pass sees their hold (top-p: 49 misses,
      # -50.5 ps at SS). Their func setup slack is 760 ps or more at SS.
      set mode_pins {}
      if {$mode eq "shift"} {
        set axi_inputs [get_ports -quiet {axi_a* axi_w* axi_bready axi_rready}]
        if {[llength $axi_inputs] > 0} {
          foreach path_end [find_timing_paths -path_delay min -from $axi_inputs -group_path_count 5000 \
              -endpoint_path_count 1] {
            lappend mode_pins [get_full_name [$path_end pin]]
          }
        }
      }

      # test_mode is held at 0 in func, so only capture sees its hold into
      # the SRAM wrappers' enables (top-p: -14.2 ps at FF into a table's
      # write enable). Its endpoints are traced in the netlist through
      # combinational cells, because a timing search from test_mode passes
      # the clock selects into the clock network and did not end in 35
      # minutes.
      set test_mode_pins [dict create]
      if {$mode eq "capture" && [llength [get_ports -quiet test_mode]] > 0} {
        set block [ord::get_db_block]
        set front [list [[$block findBTerm test_mode] getNet]]
        set visited [dict create]
        while {[llength $front] > 0} {
          set next {}
          foreach net $front {
            if {[dict exists $visited [$net getName]]} {
              continue
            }
            dict set visited [$net getName] 1
            foreach iterm [$net getITerms] {
              if {![$iterm isInputSignal]} {
                continue
              }
              set inst [$iterm getInst]
              set master [$inst getMaster]
              if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
                dict set test_mode_pins $iterm 1
                continue
              }
              foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                  lappend next [$output getNet]
                }
              }
            }
          }
          set front $next
        }
        puts "test_mode reaches [dict size $test_mode_pins] register and macro inputs"
      }
      set own_pin [dict create]
      foreach name $mode_pins {
        dict set own_pin $name 1
      }
      set candidates [all_registers -data_pins]
      foreach pattern {ICG* fake* mayapple_slice} {
        foreach cell [get_cells -quiet -filter "ref_name =~ $pattern" *] {
          lappend candidates {*}[get_pins -of_objects $cell -filter "direction == input"]
        }
      }
      set shared {}
      foreach pin $candidates {
        set name [get_property $pin lib_pin_name]
        if {$name in {CLK clk wclk rclk}} {
          continue
        }
        set own [expr {[dict exists $own_pin [get_full_name $pin]] ||
          [dict exists $test_mode_pins [sta::sta_to_db_pin $pin]]}]
        foreach pattern $own_pins {
          if {[string match $pattern $name]} {
            set own 1
          }
        }
        if {!$own} {
          lappend shared $pin
        }
      }
      foreach port [all_outputs] {
        if {![string match scan_out* [get_name $port]]} {
          lappend shared $port
        }
      }
      puts "hold left to the functional pass at [llength $shared] endpoints"
      set_false_path -hold -to $shared
    }

    # Placement parasitics gave the long wires from the scan inputs to the
    # slices' pins 65 to 124 ps more delay at SS than extraction (top-p,
    # slices 0 to 2), which hid hold misses of up to 71 ps there. Their hold
    # is judged 125 ps tighter in this pass, on top of the constraints' 8 ps.
    # These paths have over 1 ns of shift setup slack, and func times no
    # setup from scan_in.
    if {$mode eq "shift" && $level eq "mayapple"} {
      set_clock_uncertainty -hold 133 [get_clocks {scan_group1 scan_group2 scan_group3 scan_group4}]
    }

    # shift's own clock nets, from scan_clk through the delay chain to the
    # selects, are clock nets only in this mode
    if {$mode eq "shift"} {
      repair_clock_nets
    }
    # At the top every input bit's register is clocked about 100 ps after
    # the register that the port budgets reference (the one nearest the mean
    # arrival), so each needs a hold buffer: on top-o the functional pass
    # found 18,944 endpoints and stopped at the kit-wide cap (RSZ-0060, 9,949
    # buffers) with -121 ps left. The final share of hold buffers is checked
    # by area after routing.
    if {$level eq "mayapple" && $mode eq "func"} {
      set hold_buffer_percent 15
    }
    # A pass with the fast corner alone sees no slow setup. At the top the
    # AXI pass put a 111 ps hold buffer on core_ready's path to the AXI ready
    # outputs, whose setup slack read 93 ps at FF and 4 ps at SS (top-q).
    set hold_setup_margin [expr {$corners eq "ff" ? 100 : $setup_margin}]
    if {[catch {repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $hold_margin \
        -max_buffer_percent $hold_buffer_percent} message]} {
      puts "hold repair stopped: $message"
    }

    # The repair guard holds a register's D net where it also feeds a clock
    # gate's enable, and the resizer buffers no held net, so an AXI input's
    # endpoint there keeps its miss (top-q: axi_wvalid into
    # u_control.data_full_reg, -38.1 ps at SS). Such a D pin gets a delay
    # cell of its own, and the mode check after the stage judges its func
    # setup. A clock gate's enable is left alone, since its setup is what the
    # guard keeps.
    if {$mode eq "shift"} {
      set held {}
      foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
          -endpoint_path_count 1] {
        set pin [$path_end pin]
        if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D" ||
            ![dict exists $own_pin [get_full_name $pin]]} {
          continue
        }
        if {[[sta::sta_to_db_net [get_nets -of_objects $pin]] isDoNotTouch]} {
          lappend held [get_full_name $pin]
        }
      }
      foreach name $held {
        set db_net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
        $db_net setDoNotTouch 0
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins $name] \
          -buffer_name shift_hold_[llength $held]_[lsearch $held $name] \
          -net_name shift_hold_net_[llength $held]_[lsearch $held $name]
        $db_net setDoNotTouch 1
        puts [format "shift hold: %s behind a held net gets a delay cell, %.1f ps now" $name \
          [get_property [get_pins $name] slack_min]]
      }
    }
  }
  default {
    error "unknown pass $pass"
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $::env(OUT_DB)

estimate_parasitics -placement
mode_summary $reports/repair_modes.txt "${mode}_${pass}_after"
