source [file dirname [info script]]/common.tcl

# The top's second clock tree session.
#
# 1. The clock tree stage delays an early gated branch after its gate, which
#    leaves the gate's enable check early too (result3_ready missed a result
#    gate by 186.3 ps at SS on top-l). Each such chain is moved ahead of its
#    gate, where it delays the gate and its registers alike.
# 2. The trunks from the clock selects at the north edge, to the tree's root
#    at mid-height and to each slice's clock pin, are rebuilt, and the top's
#    registers and the slices are balanced again (see below).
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
set report_lines {}
lappend report_lines [format "clock gates moved behind their delay chains: %d (%d buffers)" $moved $buffers]
lappend report_lines [format "worst setup slack at SS: %.1f -> %.1f ps" $before_worst $after_worst]
lappend report_lines [format "worst setup slack at a clock gate's enable at SS: %.1f -> %.1f ps" $before_gates $after_gates]

# Trunks. The clock tree stage leaves each select's long net to the tree
# builder's repair, which strings BUFx6f along it (top-m: 46 to 53 ps a
# buffer, 320 ps over slice 3's 480 um), and then waits for the latest slice
# with delay buffers at the root (19 BUFx4f, 297.5 ps in top-m). Port budgets
# count from the mean register arrival without common-path credit, so every
# port path loses about a tenth of that latency to the 5% derates, in setup
# and in hold. Each trunk is therefore taken back to its select and rebuilt
# with one repeater every trunk_spacing um, the strongest clock buffer, and
# the top's registers and the slices are balanced again from there: the
# later side sets the target and the earlier one is padded.
set trunk_spacing 60.0
set trunk_channel_offset 3.0
set dbu [$block getDbUnitsPerMicron]

proc single_load {net} {
  set loads [net_loads $net]
  if {[llength $loads] != 1} {
    return ""
  }
  return [lindex $loads 0]
}

# the select's output net, the buffers in a row behind it with one load
# each, and the net that they end on
proc trunk_of {block select} {
  set start [[$select findITerm Y] getNet]
  set net $start
  set chain {}
  while {1} {
    set load [single_load $net]
    if {$load eq ""} {
      break
    }
    set inst [$load getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [[$load getMTerm] getName] ne "A"} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return [list $start $chain $net]
}

proc pin_location {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# one clock buffer between a net's driver and all its loads, placed at the
# driver for legalization later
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
  $inst setLocation {*}$driver_location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return [list $inst $output]
}

# clk latencies at SS, midway between early and late: the mean of the top's
# registers and each slice's clock pin
proc trunk_latencies {} {
  estimate_parasitics -placement
  set registers {}
  set slices [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set name [get_full_name $pin]
    set time [dict get $corners default]
    if {[regexp {^(u_slice[0-9]+)/clk$} $name match slice]} {
      dict set slices $slice $time
    } elseif {[string match */CLK $name]} {
      lappend registers $time
    }
  }
  return [list [mean $registers] $slices]
}

set handle [open $::env(SLICE_VIEWS)/mayapple_slice_ss.latency]
set slice_latency [expr {[string trim [read $handle]] * 1e-12}]
close $handle

lassign [trunk_latencies] register_before slices_before
set removed 0
set repeaters 0
set trunks [dict create]
for {set group 0} {$group < 5} {incr group} {
  set select [lindex [lmap inst [$block getInsts] {
    expr {[string match *u_clock_select${group}.u_mux [$inst getName]] ? $inst : [continue]}
  }] 0]
  if {$select eq ""} {
    error "no clock select of group $group"
  }
  lassign [trunk_of $block $select] start chain end
  set loads [net_loads $end]
  set sink [pin_location $loads]
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  foreach iterm $loads {
    $iterm connect $start
  }
  incr removed [llength $chain]
  # the trunk runs down the crossbar channel below its select and then east
  # along the channel above the slice's north edge (or the channel that holds
  # the tree's root), where its repeaters find rows: a straight line would
  # cross the slices
  lassign [pin_location [list [$select findITerm Y]]] x0 y0
  lassign $sink x1 y1
  if {$group > 0} {
    set y1 [expr {$y1 + round($trunk_channel_offset * $dbu)}]
  }
  set down [expr {abs($y1 - $y0)}]
  set across [expr {abs($x1 - $x0)}]
  set length [expr {($down + $across) / double($dbu)}]
  set count [expr {int($length / $trunk_spacing)}]
  set net $start
  for {set index 1} {$index <= $count} {incr index} {
    lassign [add_clock_buffer $block $net $clock_root_buffer] buffer net
    set along [expr {double($index) / ($count + 1) * ($down + $across)}]
    if {$along <= $down} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $down)}]
      set y $y1
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  }
  incr repeaters $count
  # the net that feeds the group's tree or the slice's pin
  dict set trunks $group $net
  lappend report_lines [format "trunk of group %d: %d buffers taken out, %d repeaters on %.1f um" \
    $group [llength $chain] $count $length]
}

# balance: the later of the top's registers and the slices' registers (pin
# plus the slice's own tree) sets the target, and the earlier side is padded
# with BUFx4f steps on its trunk's last net
for {set round 0} {$round < 3} {incr round} {
  lassign [trunk_latencies] register slices
  set target $register
  dict for {slice time} $slices {
    set target [expr {max($target, $time + $slice_latency)}]
  }
  set added 0
  set stages [expr {int(round(($target - $register) / $branch_step))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    lassign [add_clock_buffer $block [dict get $trunks 0] $clock_branch_buffer] buffer net
    incr added
  }
  for {set group 1} {$group < 5} {incr group} {
    set slice u_slice[expr {$group - 1}]
    set stages [expr {int(round(($target - $slice_latency - [dict get $slices $slice]) / $branch_step))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      lassign [add_clock_buffer $block [dict get $trunks $group] $clock_branch_buffer] buffer net
      incr added
    }
  }
  lappend report_lines [format "balance round %d: registers %.1f ps, slices' registers %s, target %.1f ps, %d buffers added" \
    $round [expr {$register * 1e12}] [join [lmap {slice time} $slices {format %s=%.1f $slice [expr {($time + $slice_latency) * 1e12}]}] " "] \
    [expr {$target * 1e12}] $added]
  if {$added == 0} {
    break
  }
}
lassign [trunk_latencies] register_after slices_after
lappend report_lines [format "trunks: %d buffers taken out, %d repeaters added; register mean at SS %.1f -> %.1f ps" \
  $removed $repeaters [expr {$register_before * 1e12}] [expr {$register_after * 1e12}]]
dict for {slice time} $slices_after {
  lappend report_lines [format "%s/clk at SS %.1f -> %.1f ps, its registers at %.1f ps" $slice \
    [expr {[dict get $slices_before $slice] * 1e12}] [expr {$time * 1e12}] [expr {($time + $slice_latency) * 1e12}]]
}

# Port registers. Sign-off holds every register on a port path within 5%
# of the period of clk's mean arrival at each corner. The far leaves of the
# result units come out late here, and their ports' gated branches come out
# early after routing, where the placement estimate makes the long east-edge
# gated feeds 40 to 60 ps slow. Late leaves get a sooner feed, early result
# branches are padded to port_margin past the mean. The session stops if a
# port register still lies more than port_stop from the mean, which keeps
# 8.8 ps of sign-off's 58.8 ps for the estimate's error: the AXI-clock
# registers of u_control stayed at up to 34.7 ps on top-p's placement, and
# on top-r's the last setup repair left them at -47.4 to 45.6 ps, 34 of
# them past 45 ps, among them u_control's AXI write data at 45.1 to 45.6 ps.
set port_limit 30e-12
set port_stop 50e-12
set port_margin 20e-12
set leaf_spacing 60.0

proc port_registers {} {
  set registers [dict create]
  foreach {side ports end} [list -from [all_inputs] endpoint -to [all_outputs] startpoint] {
    foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path $end]
      if {[catch {get_cells -quiet -of_objects $pin} inst] || $inst eq "" || [string match ICG* [get_property $inst ref_name]]} {
        continue
      }
      dict set registers [get_full_name $inst] [sta::sta_to_db_inst $inst]
    }
  }
  return $registers
}

# clk's mean arrival at SS and each port register's offset from it
proc port_offsets {registers} {
  estimate_parasitics -placement
  set arrival [dict create]
  set clk_times {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set time [dict get $corners default]
      dict set arrival [get_full_name $pin] $time
      if {$clock eq "clk"} {
        lappend clk_times $time
      }
    }
  }
  set clk_mean [mean $clk_times]
  set offsets [dict create]
  foreach name [dict keys $registers] {
    if {[dict exists $arrival $name/CLK]} {
      dict set offsets $name [expr {[dict get $arrival $name/CLK] - $clk_mean}]
    }
  }
  return $offsets
}

proc port_spread {offsets limit} {
  set values [dict values $offsets]
  set outside [llength [lmap value $values {expr {abs($value) > $limit ? 1 : [continue]}}]]
  return [format "%d port registers at %.1f to %.1f ps from clk's mean, mean %.1f ps, %d beyond %.0f ps" \
    [llength $values] [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}] \
    [expr {[mean $values] * 1e12}] $outside [expr {$limit * 1e12}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the nearest clock gate above a clock pin, or "root"
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return root
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return root
    }
    set net [[$driver findITerm A] getNet]
  }
  return root
}

set port_names [port_registers]
set offsets [port_offsets $port_names]
set port_before [port_spread $offsets $port_limit]
puts "port skew before: $port_before"
lappend report_lines "port skew at SS before: $port_before"

# a late leaf buffer's feed from a net nearer the root, through BUFx12f
# repeaters from that net's driver toward the leaf buffer
proc feed_leaf {block leaf_buffer source spacing master} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [[net_driver $source] getLocation] x0 y0
  lassign [$leaf_buffer getLocation] x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set count [expr {max(1, int($length / $spacing))}]
  set net $source
  set added {}
  for {set index 1} {$index <= $count} {incr index} {
    set number 0
    while {[$block findInst "clkbuf_port_$number"] ne "NULL"} {
      incr number
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_port_$number"]
    set output [odb::dbNet_create $block "clknet_port_$number"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set fraction [expr {double($index - 1) / $count}]
    $inst setLocation [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]
    $inst setPlacementStatus PLACED
    lappend added $inst
    set net $output
  }
  set input [$leaf_buffer findITerm A]
  $input disconnect
  $input connect $net
  return $added
}

proc unfeed_leaf {leaf_buffer feed original} {
  set input [$leaf_buffer findITerm A]
  $input disconnect
  $input connect $original
  foreach inst $feed {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# Late leaves, in two passes: a sooner feed loads the net that it taps,
# which can make other leaves below that net late.
for {set pass 0} {$pass < 2} {incr pass} {
  set late_leaves [dict create]
  dict for {name offset} $offsets {
    if {$offset <= $branch_step} {
      continue
    }
    set clock_pin [[dict get $port_names $name] findITerm CLK]
    set leaf [$clock_pin getNet]
    set driver [net_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    dict lappend late_leaves [$leaf getName] $name
  }
  puts "[dict size $late_leaves] clock leaves with late port registers"

  set leaf_state [dict create]
  dict for {leaf_name names} $late_leaves {
    set leaf_buffer [net_driver [$block findNet $leaf_name]]
    set original [[$leaf_buffer findITerm A] getNet]
    set sources {}
    set net $original
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      lappend sources $net
    }
    set worst [tcl::mathfunc::max {*}[lmap name $names {expr {abs([dict get $offsets $name])}}]]
    dict set leaf_state $leaf_name [dict create buffer $leaf_buffer original $original sources $sources level 0 best $worst]
  }

  # Each round feeds every late leaf from a net one level nearer the root,
  # legalizes and times the whole design once, and each leaf keeps the level
  # whose port registers lie nearest the mean. The trial feeds are taken out
  # again after each round.
  for {set level 1} {$level <= 6} {incr level} {
    set trial [dict create]
    dict for {leaf_name state} $leaf_state {
      if {[llength [dict get $state sources]] < $level || [dict get $state best] <= $port_limit / 2} {
        continue
      }
      dict set trial $leaf_name [feed_leaf $block [dict get $state buffer] \
        [lindex [dict get $state sources] [expr {$level - 1}]] $leaf_spacing $clock_root_buffer]
    }
    if {[dict size $trial] == 0} {
      break
    }
    detailed_placement
    set trial_offsets [port_offsets $port_names]
    dict for {leaf_name feed} $trial {
      set state [dict get $leaf_state $leaf_name]
      set values [lmap name [dict get $late_leaves $leaf_name] {dict get $trial_offsets $name}]
      set worst [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]]
      puts [format "clock leaf %s fed from %s through %d repeaters: port registers at %.1f to %.1f ps" $leaf_name \
        [[lindex [dict get $state sources] [expr {$level - 1}]] getName] [llength $feed] \
        [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
      if {$worst < [dict get $state best]} {
        dict set leaf_state $leaf_name level $level
        dict set leaf_state $leaf_name best $worst
      }
      unfeed_leaf [dict get $state buffer] $feed [dict get $state original]
    }
  }

  # each leaf keeps its best feed, and repeaters left without loads go
  set fed 0
  set removed 0
  dict for {leaf_name state} $leaf_state {
    set level [dict get $state level]
    if {$level == 0} {
      continue
    }
    feed_leaf $block [dict get $state buffer] [lindex [dict get $state sources] [expr {$level - 1}]] $leaf_spacing $clock_root_buffer
    incr fed
    set net [dict get $state original]
    while {[llength [net_loads $net]] == 0} {
      set driver [net_driver $net]
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        break
      }
      set upper [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $upper
    }
    puts [format "clock leaf %s fed from %s, port registers within %.1f ps" $leaf_name \
      [[lindex [dict get $state sources] [expr {$level - 1}]] getName] [expr {[dict get $state best] * 1e12}]]
  }
  lappend report_lines [format "clock leaves with late port registers, pass %d: %d, %d fed sooner, %d repeaters without loads taken out" \
    $pass [dict size $leaf_state] $fed $removed]

  set offsets [port_offsets $port_names]
}

# Early result branches. A gated branch of a result unit whose port
# registers read before port_margin past the mean gets BUFx4f steps ahead of
# its gate, which delay the gate's enable check and its registers alike, as
# long as its latest port register stays inside port_limit.
set offsets [port_offsets $port_names]
set gate_ports [dict create]
dict for {name offset} $offsets {
  if {![string match u_result* $name]} {
    continue
  }
  set gate [gate_above [[dict get $port_names $name] findITerm CLK]]
  if {$gate ne "root"} {
    dict lappend gate_ports [$gate getName] $offset
  }
}
set padded 0
dict for {gate_name values} $gate_ports {
  set stages [expr {int(round(($port_margin - [mean $values]) / $branch_step))}]
  set room [expr {int(floor(($port_limit - [tcl::mathfunc::max {*}$values]) / $branch_step))}]
  puts [format "%s: %d port registers at %.1f to %.1f ps, mean %.1f ps, %d steps wanted, room for %d" $gate_name \
    [llength $values] [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}] \
    [expr {[mean $values] * 1e12}] $stages $room]
  set stages [expr {min($stages, $room)}]
  if {$stages <= 0} {
    continue
  }
  set clock_pin [[$block findInst $gate_name] findITerm CLK]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [$clock_pin getNet]
    set index [llength [$block getInsts]]
    while {[$block findInst "clock_delay_$index"] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_branch_buffer] "clock_delay_$index"]
    set output [odb::dbNet_create $block "clock_delay_net_$index"]
    $output setSigType CLOCK
    $inst setLocation {*}[[$block findInst $gate_name] getLocation]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $clock_pin disconnect
    $clock_pin connect $output
  }
  incr padded $stages
  puts [format "%s: %d port registers at %.1f ps, %d buffers ahead" $gate_name [llength $values] \
    [expr {[mean $values] * 1e12}] $stages]
}
lappend report_lines "buffers ahead of early result gates: $padded"


# setup is repaired as at the end of the clock tree stage. The port budgets
# keep the reference register chosen when this session read its
# constraints, since every register moved by the same trunk change (OpenSTA
# cannot replace an input delay with a reference pin).
estimate_parasitics -placement
lappend report_lines [format "worst setup slack at SS after the trunks: %.1f ps" [worst_slack -max]]
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_share -skip_gate_cloning
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
lappend report_lines [format "worst setup slack at SS after repair: %.1f ps" [worst_slack -max]]
set offsets [port_offsets $port_names]
set port_after [port_spread $offsets $port_limit]
lappend report_lines "port skew at SS after: $port_after"

set handle [open $reports/cts_gates.txt w]
puts $handle [join $report_lines \n]
close $handle
puts [join $report_lines \n]

set outside [lmap {name offset} $offsets {expr {abs($offset) > $port_stop ? $name : [continue]}}]
if {[llength $outside] > 0} {
  # kept for a look at the tree, since make removes the stage's database
  write_db $build_dir/6_cts_gates_failed.odb
  foreach name [lrange $outside 0 4] {
    set gate [gate_above [[dict get $port_names $name] findITerm CLK]]
    puts [format "%s at %.1f ps, gate above: %s" $name [expr {[dict get $offsets $name] * 1e12}] \
      [expr {$gate eq "root" ? "root" : [$gate getName]}]]
  }
  error "[llength $outside] port registers lie more than [expr {$port_stop * 1e12}] ps from clk's mean at SS, among them [lrange $outside 0 4]"
}

global_connect
write_db $build_dir/6_cts.odb
