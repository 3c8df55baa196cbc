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
  set first {}
  set last {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $rising $name]} {
      lappend strays $name
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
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
  if {$first eq {}} {
    fail "group $group: no register has a clock arrival"
    continue
  }
  dict set earliest $group $first
  dict set latest $group $last
  puts [format "g%d  %6d registers  earliest %7.1f ps  latest %7.1f ps  spread %6.1f ps" $group [llength $pins] \
    [lindex $first 0] [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}]]
  puts "    earliest [lindex $first 1], latest [lindex $last 1]"
}

# each group at least the separation after the one before it, and the last
# group the separation before the next shift edge reaches the first
set margins {}
for {set group 1} {$group < $group_count} {incr group} {
  set previous [expr {$group - 1}]
  if {![dict exists $earliest $group] || ![dict exists $latest $previous]} {
    fail "g$previous to g$group: no arrivals to compare"
    continue
  }
  set offset [expr {[lindex [dict get $earliest $group] 0] - [lindex [dict get $latest $previous] 0]}]
  set margin [expr {$offset - $separation}]
  lappend margins $margin
  set verdict [expr {$margin >= 0 ? "PASS" : "FAIL"}]
  puts [format "g%d to g%d  offset %7.1f ps  margin %+7.1f ps  %s" $previous $group $offset $margin $verdict]
  if {$margin < 0} {
    fail [format "g%d starts %.1f ps after g%d ends, under %.0f ps" $group $offset $previous $separation]
  }
}

set last_group [expr {$group_count - 1}]
if {[dict exists $earliest 0] && [dict exists $latest $last_group]} {
  set offset [expr {$period + [lindex [dict get $earliest 0] 0] - [lindex [dict get $latest $last_group] 0]}]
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
  puts [format "g%d to next g0  offset %7.1f ps  margin %+7.1f ps  %s" $last_group $offset $margin $verdict]
} else {
  fail "g$last_group to the next g0 edge: no arrivals to compare"
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
if {$no_spef} {
  set verdict "$verdict (NO_SPEF, development only)"
}
set smallest [expr {[llength $margins] ? [format "%+.1f ps" [tcl::mathfunc::min {*}$margins]] : "none"}]
puts "stagger shift $corner: period [format %.0f $period] ps, smallest margin $smallest: $verdict"
exit [expr {[llength $failures] > 0}]
