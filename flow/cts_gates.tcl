source [file dirname [info script]]/common.tcl

# the clock tree stage delays an early gated branch after its gate, which
# leaves the gate's enable check early too (result3_ready missed a result
# gate by 186.3 ps at SS on top-l). Each such chain is moved ahead of its
# gate, where it delays the gate and its registers alike.
read_timing_views SS
read_db $build_dir/6_cts.odb
set_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc gate_enable_slack {} {
  set worst 1e30
  foreach inst [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "ENA"} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

estimate_parasitics -placement
set before_worst [worst_slack -max]
set before_gates [gate_enable_slack]

set moved 0
set buffers 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set output_pin [$gate findITerm GCLK]
  set gate_net [$output_pin getNet]
  if {[$clock_pin getNet] eq "NULL" || $gate_net eq "NULL"} {
    continue
  }
  # chain of clock_delay buffers, one load a net
  set chain {}
  set net $gate_net
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set next [[lindex $loads 0] getInst]
    if {![string match clock_delay_* [$next getName]] || [[lindex $loads 0] getMTerm] ne [[$next getMaster] findMTerm A]} {
      break
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  if {[llength $chain] == 0} {
    continue
  }
  # clock, chain, gate, registers
  set clock_net [$clock_pin getNet]
  set first [lindex $chain 0]
  set subtree_net [[[lindex $chain end] findITerm Y] getNet]
  set subtree_loads [net_loads $subtree_net]
  [$first findITerm A] disconnect
  [$first findITerm A] connect $clock_net
  $clock_pin disconnect
  foreach iterm $subtree_loads {
    $iterm disconnect
    $iterm connect $gate_net
  }
  $clock_pin connect $subtree_net
  incr moved
  incr buffers [llength $chain]
}
puts "$moved clock gates moved behind their delay chains ($buffers buffers)"

estimate_parasitics -placement
set after_worst [worst_slack -max]
set after_gates [gate_enable_slack]
set handle [open $reports/cts_gates.txt w]
puts $handle [format "clock gates moved behind their delay chains: %d (%d buffers)" $moved $buffers]
puts $handle [format "worst setup slack at SS: %.1f -> %.1f ps" $before_worst $after_worst]
puts $handle [format "worst setup slack at a clock gate's enable at SS: %.1f -> %.1f ps" $before_gates $after_gates]
close $handle
puts [read [open $reports/cts_gates.txt]]

global_connect
write_db $build_dir/6_cts.odb
