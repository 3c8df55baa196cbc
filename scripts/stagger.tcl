set check stagger
set ::env(MODE) shift
source [file dirname [info script]]/flat_design.tcl

set separation 300.0
set group_count 5
set scan_clock [get_clocks -quiet scan_clk]
if {$scan_clock eq ""} {
  fail "no clock scan_clk in the shift constraints"
  give_up
}
set period [sta::time_sta_ui [$scan_clock period]]

# a pin's arrival, or an empty string where the timer has none
proc arrival {pin bound edge} {
  set value [get_property $pin arrival_${bound}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# registers of each group by their place in the hierarchy, group 0 the top
# and group 1 + k slice k
set members [dict create]
for {set group 0} {$group < $group_count} {incr group} {
  dict set members $group {}
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set group [expr {[regexp {^u_slice(\d+)/} $name -> index] ? $index + 1 : 0}]
  if {![dict exists $members $group]} {
    fail "$name lies in no shift group"
    continue
  }
  dict lappend members $group $pin
}

# earliest and latest rising edge of the group's own clock
set earliest [dict create]
set latest [dict create]
for {set group 0} {$group < $group_count} {incr group} {
  set clock [get_clocks -quiet scan_group$group]
  set pins [dict get $members $group]
  if {$clock eq ""} {
    fail "no clock scan_group$group in the shift constraints"
    continue
  }
  if {![llength $pins]} {
    fail "group $group has no registers"
    continue
  }
  set rising [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set rising [get_full_name $pin] 1
  }
  set strays {}
  set unclocked {}
  set first {}
  set last {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $rising $name]} {
      lappend strays $name
      continue
    }
    set early [arrival $pin min rise]
    set late [arrival $pin max rise]
    if {$early eq "" || $late eq ""} {
      lappend unclocked $name
      continue
    }
    if {$first eq {} || $early < [lindex $first 0]} {
      set first [list $early $name]
    }
    if {$last eq {} || $late > [lindex $last 0]} {
      set last [list $late $name]
    }
  }
  if {[llength $strays]} {
    fail "group $group: [llength $strays] of [llength $pins] registers not clocked by the rising edge of scan_group$group, first [lindex $strays 0]"
  }
  if {[llength $unclocked]} {
    fail "group $group: [llength $unclocked] registers have no clock arrival, first [lindex $unclocked 0]"
  }
  if {$first eq {}} {
    fail "group $group: no register has a clock arrival"
    continue
  }
  dict set earliest $group $first
  dict set latest $group $last
}

# each group's clock traced from its select back through the delay chain to
# scan_clk, as pins from the port on with the edge each carries. Only
# buffers and inverters may stand in the chain, so that the part two groups
# share ends at one pin.
proc tap_path {pin} {
  set edge rise
  set path {}
  while {1} {
    set path [linsert $path 0 [list [get_full_name $pin] $edge]]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      error "[get_full_name $pin] is on no net"
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports]} {
      if {[get_full_name $ports] ne "scan_clk"} {
        error "the path reaches port [get_full_name $ports], not scan_clk"
      }
      return [linsert $path 0 [list scan_clk $edge]]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "net [get_full_name $net] has [llength $drivers] drivers"
    }
    set cell [get_cells -of_objects $drivers]
    set reference [get_property $cell ref_name]
    if {![regexp {^(HB|BUF|INV)} $reference]} {
      error "the path passes [get_full_name $cell] ($reference), which is no buffer"
    }
    set path [linsert $path 0 [list [get_full_name $drivers] $edge]]
    if {[string match INV* $reference]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} {
      error "[get_full_name $cell] has [llength $pin] inputs"
    }
  }
}

set tap_paths [dict create]
for {set group 0} {$group < $group_count} {incr group} {
  set clock [get_clocks -quiet scan_group$group]
  if {$clock eq ""} {
    continue
  }
  set sources [get_property $clock sources]
  if {![llength $sources]} {
    fail "scan_group$group has no source pin"
    continue
  }
  foreach source $sources {
    set select [get_cells -of_objects $source]
    set inputs {}
    foreach pin [get_pins -of_objects $select -filter "direction == input"] {
      if {"scan_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      fail "group $group: [llength $inputs] inputs of select [get_full_name $select] carry scan_clk"
      continue
    }
    if {[catch {tap_path $inputs} path]} {
      fail "group $group: tap path from [get_full_name $inputs]: $path"
      continue
    }
    dict lappend tap_paths $group $path
  }
}

# the part of the clock paths that they all share, from scan_clk to the
# last common pin. A shared cell or wire cannot be late on one path and
# early on the other, so the late arrival less the early one at that pin is
# given back to their offsets, as common-path pessimism removal does. At the
# port itself nothing is shared.
proc shared_path {paths} {
  set common [lindex $paths 0]
  foreach path [lrange $paths 1 end] {
    set length 0
    while {$length < [llength $common] && $length < [llength $path]
           && [lindex $common $length] eq [lindex $path $length]} {
      incr length
    }
    set common [lrange $common 0 $length-1]
  }
  if {![llength $common]} {
    error "the paths share not even scan_clk"
  }
  lassign [lindex $common end] name edge
  if {[llength $common] == 1} {
    return [list $name 0.0 0.0 0.0]
  }
  set pin [get_pins $name]
  set late [arrival $pin max $edge]
  set early [arrival $pin min $edge]
  if {$late eq "" || $early eq ""} {
    error "$name has no arrival of scan_clk"
  }
  return [list $name $early $late [expr {$late - $early}]]
}

proc pair_credit {first second} {
  global tap_paths
  if {![dict exists $tap_paths $first] || ![dict exists $tap_paths $second]} {
    fail "g$first and g$second: no tap path to compare"
    return {}
  }
  if {[catch {shared_path [concat [dict get $tap_paths $first] [dict get $tap_paths $second]]} shared]} {
    fail "g$first and g$second: $shared"
    return {}
  }
  return $shared
}

# each group's spread, also with the OCV on the chain up to its own tap
# taken out, since every register of the group shares that part
for {set group 0} {$group < $group_count} {incr group} {
  if {![dict exists $earliest $group]} {
    continue
  }
  set first [dict get $earliest $group]
  set last [dict get $latest $group]
  set spread [expr {[lindex $last 0] - [lindex $first 0]}]
  set own ""
  if {[dict exists $tap_paths $group]} {
    set taps [lmap path [dict get $tap_paths $group] {lrange $path 0 end-1}]
    if {[catch {shared_path $taps} shared]} {
      fail "group $group: $shared"
    } else {
      set own [format "  beyond tap %6.1f ps" [expr {$spread - [lindex $shared 3]}]]
    }
  }
  puts [format "g%d  %6d registers  earliest %7.1f ps  latest %7.1f ps  spread %6.1f ps%s" $group \
    [llength [dict get $members $group]] [lindex $first 0] [lindex $last 0] $spread $own]
  puts "    earliest [lindex $first 1], latest [lindex $last 1]"
}

# each group at least the separation after the one before it, with OCV on
# the parts of the two paths that they do not share
set margins {}
for {set group 1} {$group < $group_count} {incr group} {
  set previous [expr {$group - 1}]
  if {![dict exists $earliest $group] || ![dict exists $latest $previous]} {
    fail "g$previous to g$group: no arrivals to compare"
    continue
  }
  set shared [pair_credit $previous $group]
  if {![llength $shared]} {
    continue
  }
  lassign $shared shared_pin shared_early shared_late credit
  set derated [expr {[lindex [dict get $earliest $group] 0] - [lindex [dict get $latest $previous] 0]}]
  set offset [expr {$derated + $credit}]
  set margin [expr {$offset - $separation}]
  lappend margins $margin
  set verdict [expr {$margin >= 0 ? "PASS" : "FAIL"}]
  puts [format "g%d to g%d  offset %7.1f ps  margin %+7.1f ps  %s  shared up to %s, %.1f ps given back" \
    $previous $group $offset $margin $verdict $shared_pin $credit]
  puts [format "    %.1f ps with OCV on the whole path, shared part early %.1f ps, late %.1f ps" $derated $shared_early $shared_late]
  if {$margin < 0} {
    fail [format "g%d starts %.1f ps after g%d ends, under %.0f ps" $group $offset $previous $separation]
  }
}

# the last group the separation before the next shift edge reaches the first
set last_group [expr {$group_count - 1}]
if {[dict exists $earliest 0] && [dict exists $latest $last_group]} {
  set shared [pair_credit $last_group 0]
  if {[llength $shared]} {
    lassign $shared shared_pin shared_early shared_late credit
    set derated [expr {$period + [lindex [dict get $earliest 0] 0] - [lindex [dict get $latest $last_group] 0]}]
    set offset [expr {$derated + $credit}]
    set margin [expr {$offset - $separation}]
    if {$corner eq "SS"} {
      lappend margins $margin
      set verdict [expr {$margin >= 0 ? "PASS" : "FAIL"}]
      if {$margin < 0} {
        fail [format "g%d ends %.1f ps before the next shift edge of g0, under %.0f ps" $last_group $offset $separation]
      }
    } else {
      set verdict "record, judged at SS"
    }
    puts [format "g%d to next g0  offset %7.1f ps  margin %+7.1f ps  %s  shared up to %s, %.1f ps given back" \
      $last_group $offset $margin $verdict $shared_pin $credit]
    puts [format "    %.1f ps with OCV on the whole path" $derated]
  }
} else {
  fail "g$last_group to the next g0 edge: no arrivals to compare"
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
if {$no_spef} {
  set verdict "$verdict (NO_SPEF, development only)"
}
set smallest [expr {[llength $margins] ? [format "%+.1f ps" [tcl::mathfunc::min {*}$margins]] : "none"}]
puts "stagger shift $corner: period [format %.0f $period] ps, OCV beyond each pair's shared path, smallest margin $smallest: $verdict"
exit [expr {[llength $failures] > 0}]
