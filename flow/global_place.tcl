source [file dirname [info script]]/common.tcl

load_stage $build_dir/4_scan.odb
set block [ord::get_db_block]

set_routing_layers -signal M2-[top_routing_layer] -clock M4-[top_routing_layer]
set placement_modes -timing_driven
if {$routability_driven} {
  lappend placement_modes -routability_driven
}
global_placement {*}$placement_modes -density $place_density

# scan chains are stitched by location, eight per group. Each chain takes an
# equal share of the flops in a vertical strip. Inside a strip the chain
# visits one clock domain (the root clock or one clock gate's output) after
# another, from north to south, because a shift path between two domains
# meets the skew between their trees and needs hold buffers.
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
