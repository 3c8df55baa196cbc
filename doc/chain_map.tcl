set slice_count 4
set slice_odb $::env(SLICE_ODB)
set top_odb $::env(TOP_ODB)
set output $::env(OUT)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return block
  }
  if {[string match SDF* $name]} {
    return scan_flop
  }
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    return flop
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
    return buffer
  }
  return other
}

# the next scan stage behind a net, through buffers and inverters: a scan
# flop's SI, a scan output port or a hardened block's scan input, each with
# the number of inversions on the way
proc next_stage {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend found [list port $index {} $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [cell_kind [$inst getMaster]] {
        scan_flop {
          if {$pin eq "SI"} {
            lappend found [list flop $inst {} $parity]
          }
        }
        block {
          if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
            lappend found [list block $inst $index $parity]
          }
        }
        buffer {
          set inverts [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [list [$output getNet] [expr {$parity ^ $inverts}]]
            }
          }
        }
      }
    }
  }
  return $found
}

# registers from one scan input port to the scan output port that it
# reaches, with a hardened block's chain taken from its own database, and
# whether scan_out shows the bit inverted. SDFHx1 has QN only, so every
# register inverts.
proc trace {block chain inner} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $chain: no connected port scan_in\[$chain\]"
    return {}
  }
  set net [$port getNet]
  set registers {}
  set inverted 0
  set visited [dict create]
  while {1} {
    set found [next_stage $net]
    if {[llength $found] != 1} {
      set last [expr {[llength $registers] ? [lindex $registers end] : "scan_in\[$chain\]"}]
      fail "chain $chain: [llength $found] scan stages follow [plain $last]"
      return {}
    }
    lassign [lindex $found 0] kind target index parity
    set inverted [expr {$inverted ^ $parity}]
    switch $kind {
      port {
        if {$target != $chain} {
          fail "chain $chain leaves at scan_out\[$target\]"
          return {}
        }
        return [list $registers $inverted]
      }
      flop {
        set name [$target getName]
        if {[dict exists $visited $name]} {
          fail "chain $chain loops back to [plain $name]"
          return {}
        }
        dict set visited $name 1
        lappend registers $name
        set inverted [expr {!$inverted}]
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
          fail "chain $chain ends at [plain $name], whose QN drives nothing"
          return {}
        }
      }
      block {
        set instance [$target getName]
        if {![dict exists $inner $index]} {
          fail "chain $chain enters $instance at scan_in\[$index\], which has no chain"
          return {}
        }
        lassign [dict get $inner $index] names inner_inverted
        foreach name $names {
          lappend registers "$instance/$name"
        }
        set inverted [expr {$inverted ^ $inner_inverted}]
        set out [$target findITerm "scan_out\[$index\]"]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
          fail "chain $chain: $instance/scan_out\[$index\] drives nothing"
          return {}
        }
        set net [$out getNet]
      }
    }
  }
}

proc scan_width {block} {
  set width 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      set width [expr {max($width, $index + 1)}]
    }
  }
  return $width
}

# registers off the chains, by cell, with the clock gates and macros counted
proc off_chain {block chained} {
  set off {}
  set gates 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    if {$kind in {scan_flop flop} && ![dict exists $chained [$inst getName]]} {
      lappend off [list [plain [$inst getName]] [$master getName]]
    } elseif {[string match ICG* [$master getName]]} {
      incr gates
    } elseif {$kind eq "block" || [$master getType] eq "BLOCK"} {
      incr macros
    }
  }
  return [list $off $gates $macros]
}

# only flops without a scan twin may stay off the chains
proc check_off {off} {
  foreach entry $off {
    if {[string match SDF* [lindex $entry 1]]} {
      fail "scan flop [lindex $entry 0] is on no chain"
    }
  }
}

# the chain split by level, from the flow's settings
set settings [interp create]
$settings eval {
  set ::env(LEVEL) mayapple
  set ::env(BUILD_DIR) build/mayapple
  source flow/common.tcl
}
set top_split [$settings eval {set top_scan_chains}]
set slice_split [$settings eval {set slice_scan_chains}]
interp delete $settings

# first chain of each group, g0 first
proc group_start {group} {
  return [expr {$group == 0 ? 0 : $::top_split + ($group - 1) * $::slice_split}]
}

proc group_size {group} {
  return [expr {$group == 0 ? $::top_split : $::slice_split}]
}

proc group_of {chain} {
  return [expr {$chain < $::top_split ? 0 : 1 + ($chain - $::top_split) / $::slice_split}]
}

proc load_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# the slice's own chains
set slice_block [load_block $slice_odb]
set slice_width [scan_width $slice_block]
if {$slice_width != $slice_split} {
  fail "the slice has $slice_width scan inputs, not $slice_split"
}
if {[info exists ::env(BREAK_CHAIN)]} {
  # a broken link, for the check's own test: one flop's SI moves to its own QN
  set victim [lindex [lsearch -all -inline -regexp [lmap inst [$slice_block getInsts] {$inst getName}] {_reg$}] 100]
  set inst [$slice_block findInst $victim]
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
  puts "BREAK_CHAIN: SI of [plain $victim] moved to its own QN"
}
set slice_chains [dict create]
set slice_chained [dict create]
for {set chain 0} {$chain < $slice_width} {incr chain} {
  set traced [trace $slice_block $chain {}]
  if {![llength $traced]} {
    continue
  }
  dict set slice_chains $chain $traced
  foreach name [lindex $traced 0] {
    dict set slice_chained $name 1
  }
}
lassign [off_chain $slice_block $slice_chained] slice_off slice_gates slice_macros
check_off $slice_off

# the top's chains, each slice's group through the slice's chains
set top_block [load_block $top_odb]
set top_width [scan_width $top_block]
if {$top_width != $top_split + $slice_count * $slice_split} {
  fail "the top has $top_width scan inputs, not [expr {$top_split + $slice_count * $slice_split}]"
}
set top_chains [dict create]
set top_chained [dict create]
for {set chain 0} {$chain < $top_width} {incr chain} {
  set traced [trace $top_block $chain $slice_chains]
  if {![llength $traced]} {
    set traced [list {} 0]
  }
  dict set top_chains $chain $traced
  foreach name [lindex $traced 0] {
    dict set top_chained $name 1
  }
}
lassign [off_chain $top_block $top_chained] top_off top_gates top_macros
check_off $top_off

# each group's chains stay in it and are balanced to one register
set group_lines {}
for {set group 0} {$group <= $slice_count} {incr group} {
  set owner [expr {$group == 0 ? "" : "u_slice[expr {$group - 1}]/"}]
  set lengths {}
  for {set chain [group_start $group]} {$chain < [group_start $group] + [group_size $group]} {incr chain} {
    set registers [lindex [dict get $top_chains $chain] 0]
    lappend lengths [llength $registers]
    foreach name $registers {
      set inside [regexp {^u_slice\d+/} $name]
      if {($owner eq "" && $inside) || ($owner ne "" && ![string match $owner* $name])} {
        fail "chain $chain of g$group holds [plain $name] of another group"
        break
      }
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    fail "g$group chains range from $shortest to $longest registers"
  }
  set total [tcl::mathop::+ {*}$lengths]
  lappend group_lines [list "g$group" $total [llength $lengths] $shortest $longest]
  puts "g$group: $total registers on [llength $lengths] chains of $shortest to $longest"
}

# balance across the groups
set all_lengths [lmap {chain traced} $top_chains {llength [lindex $traced 0]}]
set balanced [expr {double([tcl::mathop::+ {*}$all_lengths]) / [llength $all_lengths]}]
set overall_longest [tcl::mathfunc::max {*}$all_lengths]
set excess [expr {100.0 * ($overall_longest / $balanced - 1)}]
puts [format "longest chain %d registers, %.1f%% over the balanced %.1f" $overall_longest $excess $balanced]

# the table
set handle [open $output w]
puts $handle ".. generated by doc/chain_map.tcl from the scan-stitched databases $slice_odb and"
puts $handle "   $top_odb, do not edit"
puts $handle ""
puts $handle ".. list-table::"
puts $handle "   :header-rows: 1"
puts $handle "   :widths: 7 7 13 13 9 9 42"
puts $handle ""
puts $handle "   * - Chain"
puts $handle "     - Group"
puts $handle "     - Scan input"
puts $handle "     - Scan output"
puts $handle "     - Length"
puts $handle "     - Inverted"
puts $handle "     - First and last register"
dict for {chain traced} $top_chains {
  lassign $traced registers inverted
  set group [group_of $chain]
  puts $handle "   * - $chain"
  puts $handle "     - g$group"
  puts $handle "     - ``scan_in\[$chain\]``"
  puts $handle "     - ``scan_out\[$chain\]``"
  puts $handle "     - [llength $registers]"
  puts $handle "     - [expr {$inverted ? "yes" : "no"}]"
  if {[llength $registers]} {
    puts $handle "     - ``[plain [lindex $registers 0]]``, ``[plain [lindex $registers end]]``"
  } else {
    puts $handle "     - broken"
  }
}
puts $handle ""
puts $handle ".. list-table::"
puts $handle "   :header-rows: 1"
puts $handle ""
puts $handle "   * - Group"
puts $handle "     - Registers on chains"
puts $handle "     - Chains"
puts $handle "     - Shortest chain"
puts $handle "     - Longest chain"
foreach line $group_lines {
  lassign $line group total chains shortest longest
  puts $handle "   * - $group"
  puts $handle "     - [format %d $total]"
  puts $handle "     - $chains"
  puts $handle "     - $shortest"
  puts $handle "     - $longest"
}
puts $handle ""
puts $handle [format "The longest chain holds %d registers, %.1f%% over the balanced length of %.1f." \
  $overall_longest $excess $balanced]
puts $handle ""
puts $handle ".. list-table::"
puts $handle "   :header-rows: 1"
puts $handle ""
puts $handle "   * - Register off the chains"
puts $handle "     - Cell"
foreach entry [concat $top_off [lmap entry $slice_off {list "u_slice*/[lindex $entry 0]" [lindex $entry 1]}]] {
  puts $handle "   * - ``[lindex $entry 0]``"
  puts $handle "     - [lindex $entry 1]"
}
close $handle

puts "slice: [dict size $slice_chained] registers on $slice_width chains, [llength $slice_off] off the chains, $slice_gates clock gates, $slice_macros macros"
puts "top: [dict size $top_chained] registers on $top_width chains, [llength $top_off] off the chains, $top_gates clock gates, $top_macros macros"
foreach entry [concat $top_off $slice_off] {
  puts "off chain: [lindex $entry 0] ([lindex $entry 1])"
}
puts "chain map: [expr {[llength $failures] ? "FAIL" : "PASS"}], written to $output"
exit [expr {[llength $failures] > 0}]
