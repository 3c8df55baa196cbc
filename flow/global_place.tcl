source [file dirname [info script]]/common.tcl

load_stage $build_dir/4_scan.odb
set block [ord::get_db_block]

set_routing_layers -signal M2-[top_routing_layer] -clock M4-[top_routing_layer]

# the clock and test unit stands in the top row, in chain order from the
# scan_clk pin eastwards: clock select 0 at the pin, then each tap's ten
# delay cells followed by the select that the tap feeds. Every tap then
# reaches its select over one short wire, and the placer can't spread the
# chain over the channels.
set chain_cells 0
foreach inst [$block getInsts] {
  if {[string match {u_clock_test.u_delay_chain.*} [$inst getName]]} {
    incr chain_cells
  }
}
if {$chain_cells > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set top_row ""
  foreach row [$block getRows] {
    if {$top_row eq "" || [[$row getBBox] yMin] > [[$top_row getBBox] yMin]} {
      set top_row $row
    }
  }
  set row_box [$top_row getBBox]
  set site_width [[$top_row getSite] getWidth]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set order {}
  for {set group 0} {$group < 5} {incr group} {
    foreach part {u_mux u_shift u_shift_n} {
      lappend order "u_clock_test.u_clock_select$group.$part"
    }
    if {$group < 4} {
      for {set cell [expr {10 * $group}]} {$cell < 10 * $group + 10} {incr cell} {
        lappend order "u_clock_test.u_delay_chain.g_cell\\\[$cell\\\].u_delay"
      }
    }
  }
  if {$chain_cells != 40} {
    error "$chain_cells delay chain cells, where the unit is placed for 40"
  }
  set pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
  set x [expr {[$row_box xMin] + (([$pin_box xMin] - [$row_box xMin]) / $site_width) * $site_width}]
  foreach name $order {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no cell $name in the clock and test unit"
    }
    set width [[$inst getMaster] getWidth]
    foreach interval [lsort -integer -index 0 $taken] {
      lassign $interval from to
      if {$x < $to && $x + $width > $from} {
        set x [expr {[$row_box xMin] + (($to - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
      }
    }
    $inst setOrient [$top_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    lappend taken [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
  }
  puts [format "clock and test unit: %d cells in the top row from x %.2f to %.2f um" [llength $order] \
    [expr {[$pin_box xMin] / double($dbu)}] [expr {$x / double($dbu)}]]
}

set placement_modes -timing_driven
if {$routability_driven} {
  lappend placement_modes -routability_driven
}
global_placement {*}$placement_modes -density $place_density

# scan chains are stitched by location, as many as the level's setting.
# Each chain takes an equal share of the flops in a vertical strip. Inside a
# strip the chain visits one clock domain (the root clock or one clock gate's
# output) after another, from north to south, because a shift path between
# two domains meets the skew between their trees and needs hold buffers.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop_cell} {
    set box [$inst getBBox]
    set domain [[[$inst findITerm CLK] getNet] getName]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $domain]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
  error "$count scan flops for $scan_chains chains"
}

proc connect_port {block port_name iterm} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set old $net
    if {$old ne "NULL"} {
      $bterm disconnect
      foreach driver [$old getITerms] {
        set inst [$driver getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $bterm connect [$iterm getNet]
  } else {
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $port_name]
      $bterm connect $net
    }
    $iterm connect $net
  }
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains ? 1 : 0)}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
  set domain_y [dict create]
  foreach entry $strip {
    dict lappend domain_y [lindex $entry 3] [lindex $entry 2]
  }
  set domains {}
  dict for {domain ys} $domain_y {
    lappend domains [list $domain [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
  }
  set rank [dict create]
  set index 0
  foreach entry [lsort -real -decreasing -index 1 $domains] {
    dict set rank [lindex $entry 0] $index
    incr index
  }
  set keyed {}
  foreach entry $strip {
    lappend keyed [list [lindex $entry 0] [dict get $rank [lindex $entry 3]] [lindex $entry 2]]
  }
  set order {}
  foreach entry [lsort -integer -index 1 [lsort -integer -decreasing -index 2 $keyed]] {
    lappend order [lindex $entry 0]
  }

  # a synchronizer's first stage never ends a chain
  set last [lindex $order end]
  if {[string match $synchronizer_pattern [$last getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 $last]
  }

  connect_port $block "scan_in\[$chain\]" [[lindex $order 0] findITerm SI]
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    [[lindex $order $index] findITerm SI] connect [output_net $block [$previous findITerm QN]]
  }
  set last_output [[lindex $order end] findITerm QN]
  output_net $block $last_output
  connect_port $block "scan_out\[$chain\]" $last_output
  puts "scan chain $chain: $length flops, [dict size $domain_y] clock domains"
}

# the chains took over the scan output ports, which left the constant
# drivers that synthesis gave them with no load. They are removed with their
# nets, or the netlist would name each port's old net twice.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach driver $drivers {
      set used 0
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          set used 1
        }
      }
      if {!$used && ![[$driver getMaster] isBlock]} {
        odb::dbInst_destroy $driver
        incr removed
      }
    }
    odb::dbNet_destroy $net
    set changed 1
  }
}
puts "removed $removed cells that drove no load"

global_connect
write_db $build_dir/5_1_global.odb
