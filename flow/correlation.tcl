source [file dirname [info script]]/common.tcl

set parasitics $::env(PARASITICS)
set odb $::env(CORRELATION_ODB)
set out_dir $::env(CORRELATION_DIR)
set path_count 100
foreach file [list $odb $::env(SDC)] {
  if {![file readable $file]} {
    error "correlation: cannot read $file"
  }
}
file mkdir $out_dir

suppress_message STA 1212
read_timing_views SS
read_db $odb
set_parasitics
set block [ord::get_db_block]

# sign-off reads its parasitics ahead of the constraints, the flow estimates
# them after
switch $parasitics {
  extracted {
    set spef $::env(CORRELATION_SPEF)
    if {![file readable $spef]} {
      error "correlation: cannot read $spef"
    }
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
  }
  placement - global_route {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -[dict get {placement placement global_route global_routing} $parasitics]
  }
  default {
    error "correlation: unknown parasitics $parasitics"
  }
}

# one timing path from its text report: stages, clock latencies and slack.
# Pin lines end in an edge, the pin and its cell. An output pin has five
# columns (fanout, load, slew, delay, time) and an input pin three.
proc read_path {text} {
  set stages {}
  set side launch
  set path [dict create launch_latency 0 capture_latency 0 uncertainty 0 crpr 0 setup 0]
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line] && $side eq "launch"} {
      set side capture
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line match delay time]} {
      dict set path ${side}_latency $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line match delay]} {
      dict set path uncertainty $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line match delay]} {
      dict set path crpr $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(library setup time|output external delay)} $line match delay]} {
      dict set path setup $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line match time]} {
      dict set path required $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line match slack]} {
      dict set path slack $slack
    } elseif {$side eq "launch" && [regexp {^(.*\S)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$} $line match numbers edge pin cell]} {
      set values [regexp -all -inline {\S+} $numbers]
      if {[llength $values] == 5} {
        lassign $values fanout load slew delay time
        set kind output
      } elseif {[llength $values] == 3} {
        lassign $values slew delay time
        set fanout 0
        set load 0
        set kind input
      } else {
        error "correlation: unread path line: $line"
      }
      lappend stages [list $pin $edge $cell $kind $fanout $load $slew $delay $time]
    }
  }
  foreach key {required slack} {
    if {![dict exists $path $key]} {
      error "correlation: no $key in the report:\n$text"
    }
  }
  if {[llength $stages] < 2} {
    error "correlation: too few pins in the report:\n$text"
  }
  dict set path stages $stages
  dict set path start [lindex $stages 0 0]
  dict set path end [lindex $stages end 0]
  dict set path data_delay [expr {[lindex $stages end 8] - [lindex $stages 0 8]}]
  return $path
}

# with_output_to_variable runs its body in its own frame, so the report is
# redirected here instead
proc report_path {args} {
  sta::redirect_string_begin
  set failed [catch {report_checks -path_delay max -digits 3 -fields {fanout capacitance slew input_pins} {*}$args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "correlation: report_checks $args: $message"
  }
  if {[string match "*No paths found*" $text]} {
    error "correlation: no path for $args"
  }
  return [read_path $text]
}

# the same pins and edges, so that only the parasitics differ
proc same_path {path} {
  set through {}
  foreach stage [lrange [dict get $path stages] 1 end-1] {
    lassign $stage pin edge
    lappend through [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] [get_pins $pin]
  }
  set end [lindex [dict get $path stages] end]
  set to [expr {[lindex $end 1] eq "^" ? "-rise_to" : "-fall_to"}]
  set start [dict get $path start]
  set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
  set to_object [expr {[llength [get_ports -quiet [dict get $path end]]] ? [get_ports [dict get $path end]] : [get_pins [dict get $path end]]}]
  return [report_path -from $from {*}$through $to $to_object]
}

proc pin_or_port {name} {
  if {[llength [get_ports -quiet $name]]} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

# the worst endpoints by sign-off's parasitics, which the estimates then
# time on the same paths
set endpoint_file $out_dir/endpoints.txt
if {$parasitics eq "extracted"} {
  set handle [open $endpoint_file w]
  # the path ends are gone after the next report, so only names are kept
  set worst_ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count [expr {2 * $path_count}] \
      -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [$path_end pin]]
    if {$end ni $worst_ends && [llength $worst_ends] < $path_count} {
      lappend worst_ends $end
    }
  }
  foreach end $worst_ends {
    set path [report_path -to [pin_or_port $end]]
    puts $handle [list [dict get $path end] [dict get $path stages]]
  }
  close $handle
}
if {![file readable $endpoint_file]} {
  error "correlation: no endpoint list $endpoint_file, time the extracted parasitics first"
}

# paths and their stages
set handle [open $endpoint_file]
set references [split [string trim [read $handle]] \n]
close $handle
if {[llength $references] != $path_count} {
  error "correlation: [llength $references] endpoints in $endpoint_file, expected $path_count"
}
set paths [open $out_dir/$parasitics.paths.tsv w]
set stages [open $out_dir/$parasitics.stages.tsv w]
puts $paths [join {end start slack worst_slack data_delay wire_delay cell_delay launch_latency capture_latency required} \t]
puts $stages [join {end pin cell kind fanout load_ff slew delay net wire_ff} \t]
foreach reference $references {
  lassign $reference end reference_stages
  set path [same_path [dict create stages $reference_stages start [lindex $reference_stages 0 0] end $end]]
  set worst [report_path -to [pin_or_port $end]]
  set wire 0
  set cell 0
  foreach stage [lrange [dict get $path stages] 1 end] {
    lassign $stage pin edge cell_name kind fanout load slew delay
    if {$kind eq "input"} {
      set wire [expr {$wire + $delay}]
    } else {
      set cell [expr {$cell + $delay}]
    }
    set net ""
    set wire_ff ""
    if {$kind eq "output" && ![llength [get_ports -quiet $pin]]} {
      set net_object [get_nets -of_objects [get_pins $pin]]
      set net [get_full_name $net_object]
      set wire_ff [format %.3f [expr {[$net_object wire_capacitance [sta::cmd_scene] max] * 1e15}]]
    }
    puts $stages [join [list $end $pin $cell_name $kind $fanout $load $slew $delay $net $wire_ff] \t]
  }
  puts $paths [join [list $end [dict get $path start] [dict get $path slack] [dict get $worst slack] \
    [format %.3f [dict get $path data_delay]] [format %.3f $wire] [format %.3f $cell] \
    [dict get $path launch_latency] [dict get $path capture_latency] [dict get $path required]] \t]
}
close $paths
close $stages

# clock arrival at every register
set clocks [open $out_dir/$parasitics.clocks.tsv w]
puts $clocks [join {clock pin latency_ps} \t]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict for {corner latency} $corners {
      puts $clocks [join [list $clock [get_full_name $pin] [format %.3f [expr {$latency * 1e12}]]] \t]
    }
  }
}
close $clocks

# wire capacitance of every net, with its fanout and kind
set nets [open $out_dir/$parasitics.nets.tsv w]
puts $nets [join {net kind fanout wire_ff} \t]
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [lsearch {POWER GROUND} [$db_net getSigType]] >= 0} {
    continue
  }
  set kind [expr {[$db_net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  puts $nets [join [list [get_full_name $net] $kind [expr {[$db_net getITermCount] + [$db_net getBTermCount] - 1}] \
    [format %.4f [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]]] \t]
}
close $nets

# routed length by layer, via count and extracted resistance of every net,
# from the database's wires and sign-off's SPEF
if {$parasitics eq "extracted"} {
  set resistance [dict create]
  set names [dict create]
  set handle [open $spef]
  set section ""
  set current ""
  while {[gets $handle line] >= 0} {
    switch -glob -- $line {
      "\*NAME_MAP*" { set section map }
      "\*PORTS*" - "\*POWER_NETS*" - "\*GROUND_NETS*" { set section "" }
      "\*D_NET *" {
        regexp {^\S+\s+(\S+)} $line match current
        dict set resistance $current 0.0
        set section net
      }
      "\*RES*" { set section res }
      "\*CAP*" - "\*CONN*" { set section net }
      "\*END*" { set section "" }
      default {
        # names are split off by pattern, because a Tcl list would take
        # their escapes away
        if {$section eq "map" && [regexp {^(\*\S+)\s+(\S+)} $line match key name]} {
          dict set names $key $name
        } elseif {$section eq "res" && [regexp {^\d+\s+\S+\s+\S+\s+(\S+)\s*$} $line match ohms]} {
          dict set resistance $current [expr {[dict get $resistance $current] + $ohms}]
        }
      }
    }
  }
  close $handle
  if {[dict size $resistance] == 0} {
    error "correlation: no net in $spef"
  }

  set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
  set routes [open $out_dir/routes.tsv w]
  puts $routes [join [concat net kind [lmap layer $layers {set layer}] vias resistance_ohm] \t]
  set dbu [$block getDbUnitsPerMicron]
  set decoder [odb::dbWireDecoder]
  dict for {key ohms} $resistance {
    # the SPEF escapes every separator, the database only bus brackets
    set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
    set db_net [$block findNet [string map {\\. . \\/ /} $name]]
    set name [string map {\\ {}} $name]
    if {$db_net eq "NULL"} {
      error "correlation: SPEF net $name is not in the database"
    }
    set wire [$db_net getWire]
    set length [dict create]
    set vias 0
    if {$wire ne "NULL"} {
      $decoder begin $wire
      set previous {}
      while {[set op [$decoder next]] != 12} {
        switch $op {
          0 - 1 - 2 - 3 { set previous {} }
          4 - 5 {
            set point [$decoder getPoint]
            set layer [[$decoder getLayer] getName]
            if {[llength $previous] == 3 && [lindex $previous 2] eq $layer} {
              dict incr length $layer [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous [concat [lrange $point 0 1] $layer]
          }
          6 - 7 {
            incr vias
            if {[llength $previous] == 3} {
              lset previous 2 [[$decoder getLayer] getName]
            }
          }
        }
      }
    }
    set kind [expr {[$db_net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    set row [list $name $kind]
    foreach layer $layers {
      lappend row [format %.3f [expr {([dict exists $length $layer] ? [dict get $length $layer] : 0) / double($dbu)}]]
    }
    puts $routes [join [concat $row $vias [format %.3f $ohms]] \t]
  }
  close $routes
}
puts "correlation: $parasitics timed at $path_count endpoints, written to $out_dir"
