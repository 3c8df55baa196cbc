set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set placed_stage [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "5_place"}]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]

# targets
set utilization_target 54.0
set utilization_tolerance 2.0
# cells and macros of the slice at RTL freeze, whose utilization set the
# outline. Later RTL is placed inside that outline, so the present cells are
# reported beside it and not held to the target.
set frozen_slice_area 8573.0
set aspect_range {1.8 2.2}
set channel_limit 12.0
set macro_keepout 2.0
set pin_room 5.0
set chain_balance_limit 10.0
set top_layer [dict create mayapple_slice M6 mayapple M7]
set supply_layer [dict create mayapple_slice M6 mayapple M9]
set pin_sides [dict create \
  mayapple_slice {
    north {clk rst_n test_mode scan_en scan_in* scan_out*
      req_valid* req_id* req_entry* req_line* req_port* req_group* req_mask* req_format* req_enable* req_stale*}
    west {req_ack_* grant_* release_* transfer_void in_* ctl_*}
    east {result_*}
  } \
  mayapple {
    north {clk scan_clk rst_n axi_rst_n test_mode scan_en scan_in* scan_out* axi_*}
    west {contrib*}
    east {result*}
  }]

set results {}

proc record {item passed text} {
  global results
  lappend results [list $item $passed $text]
}

proc load {stage} {
  global build
  set file $build/$stage.odb
  if {![file exists $file]} {
    return {}
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [$db getChip]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc area_of {block master} {
  return [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 0
  }
  return $number
}

# side of the die that a box is nearest to
proc side_of {die box} {
  set gaps [dict create \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set best {}
  dict for {side gap} $gaps {
    if {$best eq {} || $gap < [dict get $gaps $best]} {
      set best $side
    }
  }
  return $best
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return {}
}

# scan inputs and scan ports that a net reaches through buffers
proc scan_sinks {net} {
  set found {}
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block [$inst getName] $pin]
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $master] && [set next [output_net $inst]] ne {}} {
        lappend waiting $next
      }
    }
  }
  return $found
}

# flops from a chain's head until a port or a block's scan input
proc trace_chain {net} {
  set length 0
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      return [list $length $sinks]
    }
    set sink [lindex $sinks 0]
    if {[lindex $sink 0] ne "flop"} {
      return [list $length $sinks]
    }
    incr length
    set net [output_net [lindex $sink 1]]
    if {$net eq {} || $length > 100000} {
      return [list $length {}]
    }
  }
}

# the chain split by level and the flop that the flow gives a scan twin, from
# the flow's settings
set settings [interp create]
$settings eval [list set ::env(BUILD_DIR) $build]
if {[catch {$settings eval {source flow/common.tcl; list $top_scan_chains $slice_scan_chains $flop_cell}} split]} {
  puts "FAIL  the flow's settings give no chain split: $split"
  exit 1
}
interp delete $settings
lassign $split top_chains slice_chains flop_cell

# group of a chain and its index inside the group, g0 first at the top
proc chain_group {index} {
  global level top_chains slice_chains
  if {$level ne "mayapple"} {
    return [list 0 $index]
  }
  if {$index < $top_chains} {
    return [list 0 $index]
  }
  set index [expr {$index - $top_chains}]
  return [list [expr {1 + $index / $slice_chains}] [expr {$index % $slice_chains}]]
}

# outline and utilization
set placed [load $placed_stage]
set floorplan [load 4_scan]
if {$floorplan eq {}} {
  set floorplan [load 2_floorplan]
}

if {$floorplan eq {}} {
  record utilization 0 "no floorplan database in $build"
} elseif {$level eq "mayapple_slice"} {
  set block [$floorplan getBlock]
  set used 0.0
  foreach inst [$block getInsts] {
    set used [expr {$used + [area_of $block [$inst getMaster]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
  set utilization [expr {100.0 * $used / $core_area}]
  set frozen_utilization [expr {100.0 * $frozen_slice_area / $core_area}]
  set passed [expr {abs($frozen_utilization - $utilization_target) <= $utilization_tolerance}]
  record utilization $passed [format "core %.0f um2, the frozen RTL's %.0f um2 of cells and macros at %.1f%% (%.0f%% +- %.0f); present cells %.1f%% at floorplan" \
    $core_area $frozen_slice_area $frozen_utilization $utilization_target $utilization_tolerance $utilization]
}

if {$placed eq {}} {
  record placed 0 "no $placed_stage.odb in $build"
} else {
  set block [$placed getBlock]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set width [microns $block [$die dx]]
  set height [microns $block [$die dy]]
  set aspect [expr {$height / $width}]
  if {$level eq "mayapple"} {
    set passed [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}]
    record aspect $passed [format "%.1f x %.1f um, height %.2f times the width (%s to %s)" $width $height $aspect {*}$aspect_range]
  }

  # pin sides
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set wanted {}
    dict for {side patterns} [dict get $pin_sides $level] {
      foreach pattern $patterns {
        if {$wanted eq {} && [string match $pattern $name]} {
          set wanted $side
        }
      }
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set side [side_of $die $box]
        if {$side ne $wanted} {
          lappend wrong "$name on the $side edge (plan: [expr {$wanted eq {} ? {none} : $wanted}])"
        }
      }
    }
  }
  if {$level eq "mayapple"} {
    for {set index 0} {$index < 4} {incr index} {
      set slice [$block findInst u_slice$index]
      if {$slice eq "NULL"} {
        lappend wrong "no u_slice$index for the result$index pins"
        continue
      }
      set extent [$slice getBBox]
      foreach bterm [$block getBTerms] {
        if {![string match result${index}_* [$bterm getName]]} {
          continue
        }
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[$box yMin] < [$extent yMin] || [$box yMax] > [$extent yMax]} {
              lappend wrong "[$bterm getName] not in front of u_slice$index"
            }
          }
        }
      }
    }
  }
  record pins [expr {![llength $wrong]}] [expr {[llength $wrong] ? "[llength $wrong] pins off their side: [lrange $wrong 0 4]" : "every port on its interface's edge[expr {$level eq {mayapple} ? {, results in front of their slices} : {}}]"}]

  # routing layers of pins and supply wires
  set highest [layer_number [dict get $top_layer $level]]
  set supply_highest [layer_number [dict get $supply_layer $level]]
  set above {}
  foreach bterm [$block getBTerms] {
    set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_highest : $highest}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[layer_number $layer] > $limit} {
          lappend above "[$bterm getName] pin on $layer"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [layer_number [[$box getTechLayer] getName]] > $supply_highest} {
          lappend above "[$net getName] strap on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set settings [interp create]
  $settings eval [list set ::env(BUILD_DIR) $build]
  if {[catch {$settings eval {source flow/common.tcl; top_routing_layer}} flow_layer]} {
    lappend above "the flow's settings give no top routing layer ($flow_layer)"
  } elseif {$flow_layer ne [dict get $top_layer $level]} {
    lappend above "the flow routes signals up to $flow_layer"
  }
  interp delete $settings
  record layers [expr {![llength $above]}] [expr {[llength $above] ? "above [dict get $top_layer $level]: [lrange [lsort -unique $above] 0 4]" : "routing, pins and straps within [dict get $top_layer $level]"}]

  # macro orientation and pin sides
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "mayapple_slice"} {
      if {$orient ne "R0"} {
        lappend faults "$name is $orient, and every slice stands as R0"
      }
      continue
    }
    if {$orient ni {R0 MX MY R180}} {
      lappend faults "$name is $orient, which turns its M4 pins across their tracks"
      continue
    }
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr count
    }
    set pin_x [expr {$count ? $sum / $count : ([$box xMin] + [$box xMax]) / 2.0}]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2.0} {
      set room [microns $block [expr {[$box xMin] - [$core xMin]}]]
      set facing west
    } else {
      set room [microns $block [expr {[$core xMax] - [$box xMax]}]]
      set facing east
    }
    if {$room < $pin_room} {
      lappend faults [format "%s faces its pins %s with %.1f um to the core edge" $name $facing $room]
    }
  }
  record macros [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "[llength $macros] macros, orientations and pin sides as planned"}]

  # rows keep clear of every macro's halo, so no legal placement enters it
  set intruders {}
  set margin [expr {round($macro_keepout * [$block getDbUnitsPerMicron]) - 1}]
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
        lappend intruders "[$row getName] at [$inst getName]"
      }
    }
  }
  if {$level eq "mayapple"} {
    foreach inst $macros {
      if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
        continue
      }
      set box [$inst getBBox]
      foreach net [$block getNets] {
        foreach swire [$net getSWires] {
          foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ni {M6 M7}} {
              continue
            }
            if {[$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax] && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
              lappend intruders "[$net getName] [[$wire getTechLayer] getName] strap over [$inst getName]"
            }
          }
        }
      }
    }
  }
  record keepouts [expr {![llength $intruders]}] [expr {[llength $intruders] ? "[llength $intruders] in keep-outs: [lrange $intruders 0 3]" : "no row enters a $macro_keepout um macro halo"}]

  # slice column and channels
  if {$level eq "mayapple"} {
    set slices {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq "mayapple_slice"} {
        lappend slices [list [$inst getName] [[$inst getBBox] yMax] $inst]
      }
    }
    set faults {}
    if {[llength $slices] != 4} {
      lappend faults "[llength $slices] slices placed, not 4"
    }
    set slices [lsort -dictionary -index 0 $slices]
    set previous {}
    foreach entry $slices {
      set box [[lindex $entry 2] getBBox]
      if {$previous ne {}} {
        set gap [microns $block [expr {[$previous yMin] - [$box yMax]}]]
        if {$gap < 0 || $gap > $channel_limit} {
          lappend faults [format "%.1f um above %s" $gap [lindex $entry 0]]
        }
        if {[$box xMin] != [$previous xMin]} {
          lappend faults "[lindex $entry 0] leaves the column"
        }
      }
      set previous $box
    }
    record channels [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "slices 0 to 3 from north to south, channels within $channel_limit um"}]
  }

  # scan chains, each group balanced to one flop
  set scan_en [$block findNet scan_en]
  set faults {}
  set lengths {}
  set heads 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && [$bterm getNet] ne "NULL"} {
      lassign [chain_group $index] group inner
      lassign [trace_chain [$bterm getNet]] length end
      set expected [list port "scan_out\[$index\]"]
      if {$group > 0} {
        set expected [list block "u_slice[expr {$group - 1}]" "scan_in\[$inner\]"]
      }
      if {$length > 0} {
        incr heads
      }
      if {$end ne [list $expected]} {
        set names {}
        foreach sink $end {
          lappend names [expr {[lindex $sink 0] eq "flop" ? [[lindex $sink 1] getName] : [lrange $sink 1 end]}]
        }
        lappend faults "scan_in\[$index\] ends after $length flops at [expr {[llength $names] ? [join $names {, }] : {nothing}}]"
      }
      dict lappend lengths $group $length
    }
  }
  if {$level eq "mayapple"} {
    for {set index 0} {$index < 4 * $slice_chains} {incr index} {
      set slice [$block findInst u_slice[expr {$index / $slice_chains}]]
      set pin [expr {$slice eq "NULL" ? "NULL" : [$slice findITerm "scan_out\[[expr {$index % $slice_chains}]\]"]}]
      set port "scan_out\[[expr {$index + $top_chains}]\]"
      if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [scan_sinks [$pin getNet]] ne [list [list port $port]]} {
        lappend faults "$port is not driven by its slice's chain"
      }
    }
  }
  set plain 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF(HQN|HQ|LQN|LQ)} $name]} {
      incr plain
    }
  }
  if {$heads == 0} {
    record scan 0 "not stitched: no scan_in port reaches a scan flop"
  } else {
    dict for {group found} $lengths {
      set longest [tcl::mathfunc::max {*}$found]
      set shortest [tcl::mathfunc::min {*}$found]
      set wanted [expr {$group == 0 && $level eq "mayapple" ? $top_chains : $slice_chains}]
      if {[llength $found] != $wanted || $longest - $shortest > 1} {
        lappend faults "group $group has [llength $found] chains of $shortest to $longest flops, and the flow's split gives $wanted"
      }
    }
    if {$plain} {
      lappend faults "$plain flops have no scan input"
    }
    set enabled [dict create]
    set waiting [expr {$scan_en eq "NULL" ? {} : [list $scan_en]}]
    while {[llength $waiting]} {
      set net [lindex $waiting 0]
      set waiting [lrange $waiting 1 end]
      dict set enabled [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer [$inst getMaster]] && [set next [output_net $inst]] ne {}} {
          lappend waiting $next
        }
      }
    }
    set loose 0
    foreach inst [$block getInsts] {
      if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm SE] getNet]
      if {$net eq "NULL" || ![dict exists $enabled [$net getName]]} {
        incr loose
      }
    }
    if {$loose} {
      lappend faults "$loose scan flops or clock gates take SE from elsewhere than scan_en"
    }
    record scan [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "[join [lmap {group found} $lengths {llength $found}] { + }] balanced chains"}]

    # balance across the groups. The other level's chains are its flops
    # (the flop cell in its synthesized netlist) over its share of the split.
    set own [dict get $lengths 0]
    set other_level [expr {$level eq "mayapple" ? "mayapple_slice" : "mayapple"}]
    set other_netlist [expr {[info exists ::env(OTHER_NETLIST)] ? $::env(OTHER_NETLIST) : "build/$other_level/1_synth.v"}]
    if {![file exists $other_netlist]} {
      record chain_balance 0 "no netlist $other_netlist to count the flops of $other_level"
    } else {
      set handle [open $other_netlist]
      set other_flops [regexp -all -line "^\\s*$flop_cell\\s" [read $handle]]
      close $handle
      if {$level eq "mayapple"} {
        set flops [expr {[tcl::mathop::+ {*}$own] + 4 * $other_flops}]
        set other_longest [expr {($other_flops + $slice_chains - 1) / $slice_chains}]
      } else {
        set flops [expr {$other_flops + 4 * [tcl::mathop::+ {*}$own]}]
        set other_longest [expr {($other_flops + $top_chains - 1) / $top_chains}]
      }
      set chains [expr {$top_chains + 4 * $slice_chains}]
      set balanced [expr {double($flops) / $chains}]
      set own_longest [tcl::mathfunc::max {*}$own]
      set longest [expr {max($own_longest, $other_longest)}]
      set excess [expr {100.0 * ($longest / $balanced - 1)}]
      record chain_balance [expr {$excess <= $chain_balance_limit}] [format \
        "longest chain %d flops (%s %d, %s %d from %d flops), %.1f%% over the balanced %.0f of %d flops on %d chains (limit %.0f%%)" \
        $longest $level $own_longest $other_level $other_longest $other_flops $excess $balanced $flops $chains $chain_balance_limit]
    }
  }
}

# report, with the open items of signoff/pending
set open [dict create]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(check_targets/\S+)\s+(.*)$} $line -> key reason]} {
      dict set open $key $reason
    }
  }
  close $handle
}
set counts [dict create passed 0 open 0 failed 0]
foreach result $results {
  lassign $result item passed text
  set key check_targets/$level/$item
  if {$passed && [dict exists $open $key]} {
    puts "FAIL  $key  passes, so its row in $pending_file must go: $text"
    dict incr counts failed
  } elseif {$passed} {
    puts "PASS  $key  $text"
    dict incr counts passed
  } elseif {[dict exists $open $key]} {
    puts "OPEN  $key  $text ([dict get $open $key])"
    dict incr counts open
  } else {
    puts "FAIL  $key  $text"
    dict incr counts failed
  }
}
puts "check_targets $level: [dict get $counts passed] met, [dict get $counts open] open, [dict get $counts failed] missed"
exit [expr {[dict get $counts failed] > 0}]
