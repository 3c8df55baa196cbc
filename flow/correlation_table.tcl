set dir [lindex $argv 0]
set estimates {placement global_route}
set layers {M1 M2 M3 M4 M5 M6 M7}

proc read_table {file} {
  if {![file readable $file]} {
    error "correlation table: cannot read $file"
  }
  set handle [open $file]
  set header [split [gets $handle] \t]
  set rows {}
  while {[gets $handle line] >= 0} {
    set values [split $line \t]
    if {[llength $values] != [llength $header]} {
      error "correlation table: unread line in $file: $line"
    }
    set row [dict create]
    foreach key $header value $values {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $handle
  if {[llength $rows] == 0} {
    error "correlation table: $file has no rows"
  }
  return $rows
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max([llength $values], 1)}]
}

proc spread {values} {
  set average [mean $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + ($value - $average) ** 2}]
  }
  return [expr {sqrt($sum / max([llength $values] - 1, 1))}]
}

proc summary {values {format %.3f}} {
  return [format "$format ± $format (min $format, max $format)" [mean $values] [spread $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# least squares by normal equations, for the wire per layer
proc fit {rows columns target} {
  set size [llength $columns]
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j <= $size} {incr j} {
      set matrix($i,$j) 0.0
    }
  }
  foreach row $rows {
    set x [lmap column $columns {dict get $row $column}]
    set y [dict get $row $target]
    for {set i 0} {$i < $size} {incr i} {
      for {set j 0} {$j < $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) + [lindex $x $i] * [lindex $x $j]}]
      }
      set matrix($i,$size) [expr {$matrix($i,$size) + [lindex $x $i] * $y}]
    }
  }
  for {set i 0} {$i < $size} {incr i} {
    set pivot $i
    for {set k [expr {$i + 1}]} {$k < $size} {incr k} {
      if {abs($matrix($k,$i)) > abs($matrix($pivot,$i))} {
        set pivot $k
      }
    }
    for {set j 0} {$j <= $size} {incr j} {
      set swap $matrix($i,$j)
      set matrix($i,$j) $matrix($pivot,$j)
      set matrix($pivot,$j) $swap
    }
    if {abs($matrix($i,$i)) < 1e-12} {
      error "correlation table: no fit for [lindex $columns $i]"
    }
    for {set k 0} {$k < $size} {incr k} {
      if {$k == $i} {
        continue
      }
      set factor [expr {$matrix($k,$i) / $matrix($i,$i)}]
      for {set j $i} {$j <= $size} {incr j} {
        set matrix($k,$j) [expr {$matrix($k,$j) - $factor * $matrix($i,$j)}]
      }
    }
  }
  return [lmap i [lsearch -all $columns *] {expr {$matrix($i,$size) / $matrix($i,$i)}}]
}

# paths, keyed by endpoint
foreach parasitics [concat extracted $estimates] {
  foreach row [read_table $dir/$parasitics.paths.tsv] {
    dict set paths $parasitics [dict get $row end] $row
  }
}
set ends [dict keys [dict get $paths extracted]]
puts "paths: [llength $ends] endpoints, timed on the same pins under each parasitics"
puts ""
puts "extracted: slack [summary [lmap end $ends {dict get $paths extracted $end slack}] %.1f] ps"
puts "extracted: data delay [summary [lmap end $ends {dict get $paths extracted $end data_delay}] %.1f] ps"
puts "extracted: wire delay [summary [lmap end $ends {dict get $paths extracted $end wire_delay}] %.1f] ps"
puts "extracted: launch latency [summary [lmap end $ends {dict get $paths extracted $end launch_latency}] %.1f] ps"
puts "extracted: capture latency [summary [lmap end $ends {dict get $paths extracted $end capture_latency}] %.1f] ps"
foreach parasitics $estimates {
  puts ""
  foreach key {data_delay wire_delay cell_delay slack worst_slack launch_latency capture_latency} {
    set ratios {}
    set differences {}
    foreach end $ends {
      set estimate [dict get $paths $parasitics $end $key]
      set extracted [dict get $paths extracted $end $key]
      lappend differences [expr {$estimate - $extracted}]
      if {$extracted != 0} {
        lappend ratios [expr {$estimate / $extracted}]
      }
    }
    puts [format "%-12s %-16s ratio %s, difference %s ps" $parasitics $key [summary $ratios] [summary $differences %.1f]]
  }
  set inside [llength [lmap end $ends {
    set ratio [expr {[dict get $paths $parasitics $end data_delay] / [dict get $paths extracted $end data_delay]}]
    if {abs($ratio - 1) > 0.1} continue
    set end
  }]]
  puts [format "%-12s data delay within 10%%: %d of %d paths" $parasitics $inside [llength $ends]]
}

# clock arrival at the registers
foreach parasitics [concat extracted $estimates] {
  foreach row [read_table $dir/$parasitics.clocks.tsv] {
    dict set latency $parasitics "[dict get $row clock] [dict get $row pin]" [dict get $row latency_ps]
  }
}
set pins [dict keys [dict get $latency extracted]]
puts ""
puts "clock arrival: [llength $pins] register clock pins, extracted [summary [dict values [dict get $latency extracted]] %.1f] ps"
foreach parasitics $estimates {
  set ratios [lmap pin $pins {expr {[dict get $latency $parasitics $pin] / max([dict get $latency extracted $pin], 1e-3)}}]
  set differences [lmap pin $pins {expr {[dict get $latency $parasitics $pin] - [dict get $latency extracted $pin]}}]
  puts [format "%-12s clock arrival ratio %s, difference %s ps" $parasitics [summary $ratios] [summary $differences %.1f]]
}

# routed wire of every net
set routes [dict create]
foreach row [read_table $dir/routes.tsv] {
  set length 0.0
  foreach layer $layers {
    set length [expr {$length + [dict get $row $layer]}]
  }
  dict set row length $length
  dict set routes [dict get $row net] $row
}
foreach parasitics [concat extracted $estimates] {
  foreach row [read_table $dir/$parasitics.nets.tsv] {
    dict set wire $parasitics [dict get $row net] [dict get $row wire_ff]
  }
}

# wire capacitance by kind of net, over every routed net and over the nets
# on the paths
set path_nets [dict create]
foreach row [read_table $dir/extracted.stages.tsv] {
  if {[dict get $row net] ne ""} {
    dict set path_nets [dict get $row net] [dict get $row fanout]
  }
}
proc net_class {route fanout} {
  if {[dict get $route kind] eq "clock"} {
    return clock
  }
  set length [dict get $route length]
  set size [expr {$length < 10 ? "short" : ($length < 50 ? "medium" : "long")}]
  set load [expr {$fanout <= 2 ? "fanout 1-2" : ($fanout <= 8 ? "fanout 3-8" : "fanout 9+")}]
  return "$size, $load"
}
foreach row [read_table $dir/extracted.nets.tsv] {
  set net_fanout([dict get $row net]) [dict get $row fanout]
}
foreach scope {all paths} {
  set sums [dict create]
  dict for {net route} $routes {
    if {$scope eq "paths" && ![dict exists $path_nets $net]} {
      continue
    }
    if {![info exists net_fanout($net)] || [dict get $route length] == 0} {
      continue
    }
    set class [net_class $route $net_fanout($net)]
    dict incr counts($scope) $class
    foreach parasitics [concat extracted $estimates] {
      dict set sums $class $parasitics [expr {([dict exists $sums $class $parasitics] ? [dict get $sums $class $parasitics] : 0) + [dict get $wire $parasitics $net]}]
    }
    dict set sums $class length [expr {([dict exists $sums $class length] ? [dict get $sums $class length] : 0) + [dict get $route length]}]
  }
  puts ""
  puts "wire capacitance by kind of net ($scope nets): count, routed um, extracted fF, ratio placement, ratio global route"
  foreach class [lsort [dict keys $sums]] {
    set extracted [dict get $sums $class extracted]
    puts [format "  %-24s %6d %10.0f %10.1f %6.3f %6.3f" $class [dict get $counts($scope) $class] [dict get $sums $class length] $extracted \
      [expr {[dict get $sums $class placement] / max($extracted, 1e-9)}] [expr {[dict get $sums $class global_route] / max($extracted, 1e-9)}]]
  }
}

# wire by layer on the paths' nets
set on_paths [dict create]
dict for {net fanout} $path_nets {
  if {[dict exists $routes $net]} {
    foreach layer $layers {
      dict set on_paths $layer [expr {([dict exists $on_paths $layer] ? [dict get $on_paths $layer] : 0) + [dict get $routes $net $layer]}]
    }
  }
}
set total [tcl::mathop::+ {*}[dict values $on_paths]]
puts ""
puts "routed wire of the paths' nets by layer: [join [lmap layer $layers {format "%s %.1f%%" $layer [expr {100.0 * [dict get $on_paths $layer] / $total}]}] {, }]"

# capacitance and resistance of the routed wire per layer, fitted over the
# nets of each kind. Vias carry their own resistance in the fit.
foreach kind {signal clock} {
  set rows {}
  set totals [dict create]
  dict for {net route} $routes {
    if {[dict get $route kind] ne $kind || [dict get $route length] == 0 || ![dict exists $wire extracted $net]} {
      continue
    }
    dict set route wire_ff [dict get $wire extracted $net]
    lappend rows $route
    foreach layer $layers {
      dict set totals $layer [expr {([dict exists $totals $layer] ? [dict get $totals $layer] : 0) + [dict get $route $layer]}]
    }
  }
  set total [tcl::mathop::+ {*}[dict values $totals]]
  set used [lmap layer $layers {
    if {[dict get $totals $layer] < 0.01 * $total} continue
    set layer
  }]
  set capacitance [fit $rows $used wire_ff]
  set resistance [fit $rows [concat $used vias] resistance_ohm]
  puts ""
  puts "$kind nets: [llength $rows], routed [format %.0f $total] um"
  foreach layer $used value $capacitance ohms [lrange $resistance 0 end-1] {
    puts [format "  %-3s %5.1f%% of the wire, %.4f fF/um, %.2f ohm/um" $layer [expr {100.0 * [dict get $totals $layer] / $total}] $value $ohms]
  }
  puts [format "  via %.2f ohm" [lindex $resistance end]]
  set extracted [tcl::mathop::+ {*}[lmap route $rows {dict get $route wire_ff}]]
  set ohms [tcl::mathop::+ {*}[lmap route $rows {dict get $route resistance_ohm}]]
  set vias [tcl::mathop::+ {*}[lmap route $rows {dict get $route vias}]]
  puts [format "  mean over the routed wire: %.4f fF/um, %.2f ohm/um with the vias' share, %.2f vias/um" \
    [expr {$extracted / $total}] [expr {$ohms / $total}] [expr {$vias / $total}]]
  foreach parasitics $estimates {
    set estimated [tcl::mathop::+ {*}[lmap route $rows {dict get $wire $parasitics [dict get $route net]}]]
    puts [format "  %s wire capacitance / extracted: %.3f" $parasitics [expr {$estimated / $extracted}]]
  }
}

# extracted wire per fF of placement estimate, for the wire settings: a
# setting of c fF per Steiner um becomes c times the first figure in
# capacitance and c times the second in kohm per um
foreach {kind scope minimum} {signal paths 25 clock all 50} {
  set extracted 0.0
  set estimated 0.0
  set ohms 0.0
  set length 0.0
  set count 0
  dict for {net route} $routes {
    if {[dict get $route kind] ne $kind || [dict get $route length] < $minimum || ![dict exists $wire placement $net]} {
      continue
    }
    if {$scope eq "paths" && ![dict exists $path_nets $net]} {
      continue
    }
    incr count
    set extracted [expr {$extracted + [dict get $wire extracted $net]}]
    set estimated [expr {$estimated + [dict get $wire placement $net]}]
    set ohms [expr {$ohms + [dict get $route resistance_ohm]}]
    set length [expr {$length + [dict get $route length]}]
  }
  puts ""
  puts [format "%s nets (%s, %d um routed or more): %d nets, %.0f um routed, extracted/placement capacitance %.3f, extracted %.2f ohm per placement fF" \
    $kind $scope $minimum $count $length [expr {$extracted / $estimated}] [expr {$ohms / $estimated}]]
}
