source [file dirname [info script]]/common.tcl
set late_tolerance 10e-12

# the top's tree is built, balanced and repaired for setup with the slow
# corner alone: with the fast one loaded too, its AXI clock, generated at
# its gate, took a mixed latency that showed its registers 150 ps earlier
# than they are.
if {$level eq "mayapple"} {
  read_timing_views SS
  set balance_corner default
} else {
  read_corner_views
  set balance_corner ss
}
read_db $build_dir/5_place.odb
set_parasitics
read_sdc $::env(SDC)
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set_routing_layers -signal M2-[top_routing_layer] -clock M4-[top_routing_layer]

# the tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the registers, so their clock pins are taken off the tree here and
# joined to the nearest register's leaf net afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "mayapple_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {clk rclk wclk} [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend macro_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}

# the net above the tree's buffers that drives a leaf net
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# at the top, the tree builder balanced about a hundred gated branches with
# 6,328 small delay buffers, which found no room in the ingress column. It
# inserts none there, and the early branches get the chains of this script
# below, one BUFx4f a 20 ps step.
set delay_buffers [expr {$level eq "mayapple" ? 0.0 : 1.0}]
repair_clock_inverters

# the net that a clock select's and-or drives, by group (0 the top, 1 + k
# slice k)
proc select_net {block group} {
  foreach inst [$block getInsts] {
    if {[string match "*u_clock_select${group}*u_mux" [$inst getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "no clock select for group $group"
}

# the nets behind clock gates below a net, through gates and buffers
proc gated_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
      } else {
        continue
      }
      if {$output ne "NULL" && [lsearch -exact $found $output] < 0} {
        lappend found $output
        lappend queue $output
      }
    }
  }
  return $found
}

if {$level eq "mayapple"} {
  # The top's tree is built from the slices' clock pins backward. The tree
  # builder gets only the top group's select output and the gated nets
  # below it: left the whole clock, it put 18 delay buffers on the clock
  # port's net ahead of every select and padded the slices' feeds, and the
  # registers ended 1.47 to 1.95 ns behind the port (top-j). The port's net
  # and each slice's feed are laid out below by this script.
  set core_net [select_net $block 0]
  set tree_nets [concat [list $core_net] [gated_nets $core_net]]
  puts "tree builder nets: [llength $tree_nets] ([$core_net getName] and the gated nets below it)"
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -balance_levels -delay_buffer_derate $delay_buffers \
    -clk_nets [lmap net $tree_nets {$net getName}]
} else {
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -balance_levels -delay_buffer_derate $delay_buffers
}

# each SRAM's clock pins get a clock buffer of their own, a twin of the
# leaf buffer nearest to them on the same root: it stands beside that
# buffer, on the same input net, and drives only the SRAM's pins. Joined to
# the nearest leaf buffer's net, slice-j's SRAM pins shared a BUFx12f with
# 22 registers (64.5 fF): that leaf's slew reached 72.0 ps at TT, and the
# SRAM's clock pin came 23.5 ps after the buffer at FF, which cost 3.1 ps of
# hold at its write data. Joined to the nearest register's leaf net,
# slice-i's SRAM pins lay up to 35 um from that leaf's buffer (77.1 ps at
# TT). A buffer of their own placed at the SRAM, on the leaf buffer's input
# net, came 50 ps late at FF behind the longer input wire; placed beside the
# leaf buffer, the twin shares that buffer's input wire. Where the nearest
# leaf buffer lies further than twin_distance from the pins (the top's AXI
# tree), the twin stands at the pins instead.
set twin_distance 30.0
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop_cell} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    continue
  }
  foreach iterm [$leaf getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]] && [lsearch -exact $leaf_buffers $driver] < 0} {
      lappend leaf_buffers $driver
    }
  }
}
set macro_pins [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  dict lappend macro_pins [list [[$iterm getInst] getName] $root_name] $iterm
}
dict for {key iterms} $macro_pins {
  lassign $key macro_name root_name
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }
  set best ""
  set best_distance 1e30
  foreach buffer $leaf_buffers {
    set parent [[$buffer findITerm A] getNet]
    if {$parent eq "NULL" || [clock_root $parent] ne $root_name} {
      continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $buffer
    }
  }
  # a root whose leaves hang straight on a clock gate has no leaf buffer,
  # and its SRAM pins join the nearest register's leaf net
  if {$best eq ""} {
    set leaf ""
    foreach inst [$block getInsts] {
      set clock_pin [$inst findITerm CLK]
      if {[[$inst getMaster] getName] ne $scan_flop_cell || [$clock_pin getNet] eq "NULL" || [clock_root [$clock_pin getNet]] ne $root_name} {
        continue
      }
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set leaf [$clock_pin getNet]
      }
    }
    if {$leaf eq ""} {
      error "no register on $root_name for $macro_name"
    }
    foreach iterm $iterms {
      $iterm connect $leaf
    }
    puts "$macro_name: [llength $iterms] clock pins on [$leaf getName]"
    continue
  }

  set index 0
  while {[$block findInst "clkbuf_macro_$index"] ne "NULL" || [$block findNet "clknet_macro_$index"] ne "NULL"} {
    incr index
  }
  set twin [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_$index"]
  set twin_net [odb::dbNet_create $block "clknet_macro_$index"]
  $twin_net setSigType CLOCK
  set distance_um [expr {$best_distance / double([$block getDbUnitsPerMicron])}]
  if {$distance_um <= $twin_distance} {
    $twin setLocation {*}[$best getLocation]
  } else {
    $twin setLocation [expr {round($x)}] [expr {round($y)}]
  }
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect [[$best findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach iterm $iterms {
    $iterm connect $twin_net
  }
  puts [format "%s: %d clock pins on %s, a twin of %s %.1f um away" \
    $macro_name [llength $iterms] [$twin_net getName] [$best getName] $distance_um]
}

set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# port budgets count from the built tree's mean arrival, so the constraints
# are read again
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# the clock gates' branches are balanced against the ungated registers. The
# tree builder hangs the gates on a tree of their own and pads the ungated
# registers with delay buffers, and each gated branch that is still early
# gets buffers between its gate and its tree.
proc clock_branch {block iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return root
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return root
    }
    set net [[$driver findITerm A] getNet]
  }
  return root
}

proc branch_latencies {block corner} {
  estimate_parasitics -placement
  set latency [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set latency [get_full_name $pin] [dict get $corners $corner]
    }
  }
  set branches [dict create]
  set ::root_latency [dict create]
  set unclocked 0
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    # the database escapes the brackets of bus bits, the timer does not
    set name "[string map {\\ {}} [$inst getName]]/CLK"
    if {![dict exists $latency $name]} {
      incr unclocked
      continue
    }
    set branch [clock_branch $block $clock_pin]
    dict lappend branches $branch [dict get $latency $name]
    if {$branch eq "root"} {
      dict lappend ::root_latency [clock_root [$clock_pin getNet]] [dict get $latency $name]
    }
  }
  puts "clock latencies of [tcl::mathop::+ 0 {*}[lmap values [dict values $branches] {llength $values}]] registers, $unclocked without"
  return $branches
}

# one clock buffer between a net's driver and all its loads. insert_buffer
# crashes in this version when it names the new instance, so the buffer is
# made in the database and placed at its driver for legalization later.
proc add_clock_buffer {block net master_name} {
  set index [llength [$block getInsts]]
  while {[$block findInst "clock_delay_$index"] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "clock_delay_$index"]
  set output [odb::dbNet_create $block "clock_delay_net_$index"]
  $output setSigType CLOCK
  set driver_location {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_location [[$iterm getInst] getLocation]
    } elseif {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  if {$driver_location eq {}} {
    set driver_location [[lindex [$output getITerms] 0] getAvgXY]
    set driver_location [lrange $driver_location 1 2]
  }
  $inst setLocation {*}$driver_location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $output
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc gate_depth {block gate} {
  set depth 1
  set parent [clock_branch $block [[$block findInst $gate] findITerm CLK]]
  while {$parent ne "root"} {
    incr depth
    set parent [clock_branch $block [[$block findInst $parent] findITerm CLK]]
  }
  return $depth
}

# before the root is delayed to the latest slice, the feed from each clock select to its slice's clock pin runs up to about
# 370 um down the crossbar channel with one sink, which the tree builder
# skips, so it gets a repeater every 60 um along the way
if {$level eq "mayapple"} {
  set repeater_spacing 60.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mayapple_slice"} {
      continue
    }
    set net [[$inst findITerm clk] getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1} {
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    lassign [[$inst findITerm clk] getAvgXY] found x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set count [expr {int($length / $repeater_spacing)}]
    for {set index 1} {$index <= $count} {incr index} {
      set net [add_clock_buffer $block $net $clock_branch_buffer]
      set fraction [expr {double($index) / ($count + 1)}]
      set buffer [lindex [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
      }] 0]
      $buffer setLocation [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]
    }
    puts [format "%s/clk: %d repeaters on %.1f um" [$inst getName] $count $length]
  }
}


# the tree builder's padding can make a gated branch late: it put 21
# delay buffers in a row before the top's AXI clock gate, whose registers
# then ended 780 ps after the rest. Padding that serves only a late branch,
# up to the first net that it shares, is taken out again.
set block [ord::get_db_block]
set branches [branch_latencies $block $balance_corner]
set root_mean [mean [dict get $branches root]]
set padding {}
dict for {branch values} $branches {
  if {$branch eq "root" || [mean $values] < $root_mean + $late_tolerance} {
    continue
  }
  set net [[[$block findInst $branch] findITerm CLK] getNet]
  while {1} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads > 1 || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    if {[string match delaybuf* [$driver getName]]} {
      lappend padding [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}
puts "[llength $padding] delay buffers of the tree builder taken out before late branches"
if {[llength $padding] > 0} {
  remove_buffers {*}$padding
}

# at the top, the root is delayed until the top's registers are as late as
# the latest slice's registers behind its long clock wire
set branches [branch_latencies $block $balance_corner]
set latest [mean [dict get $branches root]]
if {$level eq "mayapple"} {
  set handle [open $::env(SLICE_VIEWS)/mayapple_slice_ss.latency]
  set slice_latency [expr {[string trim [read $handle]] * 1e-12}]
  close $handle
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[string match */clk [get_full_name $pin]] && [string match u_slice* [get_full_name $pin]]} {
        set latest [expr {max($latest, [dict get $corners $balance_corner] + $slice_latency)}]
      }
    }
  }
}

# a buffer on a root net drives its whole tree, so its delay is measured
# after each round instead of taken from the branches' step. The tree builder
# may have split the root in two (registers and macros), and each part is
# delayed on its own.
dict for {root_name values} $::root_latency {
  set root_net [$block findNet $root_name]
  set root_mean [mean $values]
  set step $branch_step
  for {set round 0} {$round < 3} {incr round} {
    set stages [expr {int(round(($latest - $root_mean) / $step))}]
    puts [format "root %s at %.1f ps, target %.1f ps, %d buffers added" $root_name \
      [expr {$root_mean * 1e12}] [expr {$latest * 1e12}] [expr {max($stages, 0)}]]
    if {$stages <= 0} {
      break
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      add_clock_buffer $block $root_net $clock_branch_buffer
    }
    set before $root_mean
    branch_latencies $block $balance_corner
    set root_mean [mean [dict get $::root_latency $root_name]]
    # an added buffer can also speed up a weak driver, so the measured step
    # is kept to at least half the nominal one
    set step [expr {max(($root_mean - $before) / $stages, $branch_step / 2)}]
  }
}

# a gate whose branch is still late moves up its tree, outer gates first,
# past the root's delay buffers if need be. This comes after the root's
# delay, which would otherwise delay the gate too. The gates of one depth
# move together by the buffer count that their lateness gives, and are timed
# again after each round, because timing every register after each single
# move made the stage take over an hour. Its enable path loses the setup
# that its clock gains, which repair below then sees.
proc move_gate_up {block gate} {
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set driver ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return 0
  }
  set upper [[$driver findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $upper
  return 1
}

set branches [branch_latencies $block $balance_corner]
set root_mean [mean [dict get $branches root]]
if {$level eq "mayapple"} {
  set branches [dict create root [dict get $branches root]]
}
set late_depths [dict create]
dict for {branch values} $branches {
  if {$branch ne "root" && [mean $values] > $root_mean + $late_tolerance} {
    dict lappend late_depths [gate_depth $block $branch] $branch
  }
}
foreach depth [lsort -integer [dict keys $late_depths]] {
  set gates [lmap gate [dict get $late_depths $depth] {
    expr {[mean [dict get $branches $gate]] > $root_mean + $late_tolerance ? $gate : [continue]}
  }]
  set moves [dict create]
  for {set round 0} {$round < 4 && [llength $gates] > 0} {incr round} {
    set still_late {}
    foreach gate $gates {
      set late [expr {[mean [dict get $branches $gate]] - $root_mean}]
      set stages [expr {max(1, int(round($late / $branch_step)))}]
      for {set stage 0} {$stage < $stages} {incr stage} {
        if {![move_gate_up $block $gate]} {
          break
        }
        dict incr moves $gate
      }
      if {$stage == $stages} {
        lappend still_late $gate
      }
    }
    set branches [branch_latencies $block $balance_corner]
    set root_mean [mean [dict get $branches root]]
    set gates [lmap gate $still_late {
      expr {[mean [dict get $branches $gate]] > $root_mean + $late_tolerance ? $gate : [continue]}
    }]
  }
  foreach gate [dict get $late_depths $depth] {
    puts [format "%s: moved up %d buffers, %.1f ps from the ungated mean" $gate \
      [expr {[dict exists $moves $gate] ? [dict get $moves $gate] : 0}] \
      [expr {([mean [dict get $branches $gate]] - $root_mean) * 1e12}]]
  }
}

# At the top a gate drives up to 256 registers spread over an ingress
# quarter, and a gate moved up a tree buffer or two hung on a long, weakly
# driven net: its registers ended 470 ps later instead of earlier. There the
# ungated registers, which the tree builder puts under a net of their own
# (the root's name with _regs), are delayed instead, until they are as late
# as the latest gated branch outside the AXI clock, whose registers run at
# half the rate. The earlier branches and the slices are then brought up to
# them below.
if {$level eq "mayapple"} {
  set branches [branch_latencies $block $balance_corner]
  set root_mean [mean [dict get $branches root]]
  set latest_gate $root_mean
  set latest_name ""
  dict for {branch values} $branches {
    if {$branch eq "root" || [gate_depth $block $branch] != 1 || [string match *axi* $branch]} {
      continue
    }
    if {[mean $values] > $latest_gate} {
      set latest_gate [mean $values]
      set latest_name $branch
    }
  }
  dict for {root_name values} $::root_latency {
    set register_net [$block findNet ${root_name}_regs]
    if {$register_net eq "NULL"} {
      error "no register tree net ${root_name}_regs below the root $root_name"
    }
    set step $branch_step
    for {set round 0} {$round < 3} {incr round} {
      set stages [expr {int(round(($latest_gate - $root_mean) / $step))}]
      puts [format "register tree %s at %.1f ps, latest gate %s at %.1f ps, %d buffers added" \
        [$register_net getName] [expr {$root_mean * 1e12}] $latest_name [expr {$latest_gate * 1e12}] [expr {max($stages, 0)}]]
      if {$stages <= 0} {
        break
      }
      for {set stage 0} {$stage < $stages} {incr stage} {
        add_clock_buffer $block $register_net $clock_branch_buffer
      }
      set before $root_mean
      set branches [branch_latencies $block $balance_corner]
      set root_mean [mean [dict get $branches root]]
      set step [expr {max(($root_mean - $before) / $stages, $branch_step / 2)}]
    }
  }
}

# nested gates are balanced from the root down, one depth at a time,
# because buffers after an outer gate delay every gate behind it too. The
# top's AXI registers sit behind the AXI clock gate and a synthesis gate.
set depths [dict create]
dict for {branch values} [branch_latencies $block $balance_corner] {
  if {$branch ne "root"} {
    dict lappend depths [gate_depth $block $branch] $branch
  }
}
foreach depth [lsort -integer [dict keys $depths]] {
  for {set round 0} {$round < 3} {incr round} {
    set branches [branch_latencies $block $balance_corner]
    set target [mean [dict get $branches root]]
    set inserted 0
    foreach branch [dict get $depths $depth] {
      set stages [expr {int(round(($target - [mean [dict get $branches $branch]]) / $branch_step))}]
      set net [[[$block findInst $branch] findITerm GCLK] getNet]
      for {set stage 0} {$stage < $stages} {incr stage} {
        add_clock_buffer $block $net $clock_branch_buffer
        incr inserted
      }
    }
    set all {}
    dict for {branch values} $branches {
      lappend all {*}$values
    }
    puts [format "clock balance depth %d round %d: ungated mean %.1f ps, registers %.1f to %.1f ps, %d buffers added" \
      $depth $round [expr {$target * 1e12}] [expr {[tcl::mathfunc::min {*}$all] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$all] * 1e12}] $inserted]
    if {$inserted == 0} {
      break
    }
  }
}

# each slice's registers sit behind its clock pin by the slice's own tree,
# whose mean arrival its view states, so the pin is fed that much ahead of
# the top's registers with buffers on its net
if {$level eq "mayapple"} {
  set branches [branch_latencies $block $balance_corner]
  set target [expr {[mean [dict get $branches root]] - $slice_latency}]
  set pin_latency [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set pin_latency [get_full_name $pin] [dict get $corners $balance_corner]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mayapple_slice"} {
      continue
    }
    set name "[$inst getName]/clk"
    set stages [expr {int(round(($target - [dict get $pin_latency $name]) / $branch_step))}]
    set net [[$inst findITerm clk] getNet]
    for {set stage 0} {$stage < $stages} {incr stage} {
      add_clock_buffer $block $net $clock_branch_buffer
    }
    puts [format "%s: pin at %.1f ps, target %.1f ps, %d buffers added" $name \
      [expr {[dict get $pin_latency $name] * 1e12}] [expr {$target * 1e12}] [expr {max($stages, 0)}]]
  }
}

# Leaves that the placement estimate already shows over 55 ps at SS are
# split before routing: on top-p 19 of the 20 register clock pins that
# sign-off found over 60 ps at TT read so after its clock tree, and the ECO
# stage's clock pass, which splits them after extraction, does not run at
# the top.
if {$level eq "mayapple"} {
  estimate_parasitics -placement
  lassign [split_clock_leaves $block 55.0] twins touched leaves
  puts "[llength $twins] clock leaves split over 55 ps"
}

estimate_parasitics -placement
report_to $reports/cts_before_repair.txt {
  {report_worst_slack -max -digits 1}
  {report_worst_slack -min -digits 1}
  {report_clock_skew -digits 1}
}
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_share -skip_gate_cloning

# hold is repaired in every mode after this stage, with both corners loaded
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build_dir/6_cts.odb

estimate_parasitics -placement
report_long_paths $reports/cts_paths.txt
report_to $reports/cts_timing.txt {
  {report_clock_skew -digits 1}
  {report_clock_latency -digits 1}
  {report_worst_slack -max -digits 1}
  {report_tns -max -digits 1}
  {report_worst_slack -min -digits 1}
  {report_tns -min -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew}}
  {report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew}}
}
report_to $reports/cts_cells.txt {
  report_design_area
  report_cell_usage
  report_vt_share
}
