set mode $::env(MODE)
set corner [string toupper $::env(CORNER)]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/own_checks/flat"}]
set top_out [expr {[info exists ::env(TOP_OUT)] ? $::env(TOP_OUT) : "build/signoff/mayapple"}]
set slice_out [expr {[info exists ::env(SLICE_OUT)] ? $::env(SLICE_OUT) : "build/signoff/mayapple_slice"}]
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$top_out/layout/final.v"}]
set slice_netlist [expr {[info exists ::env(SLICE_NETLIST)] ? $::env(SLICE_NETLIST) : "$slice_out/layout/final.v"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "$top_out/parasitics/$corner.spef"}]
set slice_spef [expr {[info exists ::env(SLICE_SPEF)] ? $::env(SLICE_SPEF) : "$slice_out/parasitics/$corner.spef"}]
set sdc constraints/mayapple.$mode.sdc
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set unannotated_limit [expr {[info exists ::env(UNANNOTATED_LIMIT)] ? $::env(UNANNOTATED_LIMIT) : 10}]
file mkdir $out_dir

# development runs on placed netlists have no parasitics and are never a result
set no_spef [expr {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF) eq "1"}]
if {$no_spef} {
  puts "NO_SPEF=1: development run without parasitics, not a sign-off result"
}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# report output into a variable, with errors raised again, which
# with_output_to_variable swallows
proc capture {name body} {
  upvar 1 $name text
  sta::redirect_string_begin
  catch {uplevel 1 $body} result options
  set text [sta::redirect_string_end]
  return -options $options $result
}

proc give_up {} {
  global failures check mode corner
  puts "$check $mode $corner: stopped after [llength $failures] failures: FAIL"
  exit 1
}

if {$mode ni {func shift capture}} {
  fail "mode '$mode' is none of func, shift, capture"
}
if {$corner ni {SS TT FF}} {
  fail "corner '$corner' is none of SS, TT, FF"
}

# kit paths from the flow
set ::env(LEVEL) mayapple
set ::env(BUILD_DIR) build/mayapple
source flow/common.tcl

set inputs [concat [cell_libs $corner {LVT RVT SLVT}] [macro_libs] [list $top_netlist $slice_netlist $sdc]]
if {!$no_spef} {
  lappend inputs $top_spef $slice_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[llength $failures]} {
  give_up
}

# libraries and netlists
suppress_msg 1212
foreach file [concat [cell_libs $corner {LVT RVT SLVT}] [macro_libs]] {
  read_liberty $file
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design mayapple

foreach slice $slices {
  set inside [get_cells -quiet $slice/*]
  if {[llength $inside] == 0} {
    fail "$slice has no cells, so the slice netlist is not linked under it"
  }
}

# cells without a timing model other than taps and fill
set unmodeled {}
foreach cell [get_cells -hierarchical *] {
  set reference [get_property $cell ref_name]
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""
      && ![regexp {^(TAPCELL|FILLER|DECAP)} $reference]} {
    lappend unmodeled "[get_full_name $cell] ($reference)"
  }
}
if {[llength $unmodeled]} {
  fail "[llength $unmodeled] cells have no Liberty: [lrange $unmodeled 0 4]"
}

# parasitics, the top's own and one copy of the slice's under each instance
if {!$no_spef} {
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}

# the top's shift constraints count a slice's scan ports from the slice's
# clock pin, which is hierarchical once the slice is linked, and OpenSTA 3.1
# crashes at the first timing update on a hierarchical reference pin. Such a
# delay is counted from the register nearest the mean arrival of the same
# clock instead, which is what the constraint stands for.
set moved_references {}
set mean_references [dict create]
foreach command {set_input_delay set_output_delay} {
  rename $command ${command}_flat
  proc $command {args} [string map [list COMMAND $command] {
    set index [lsearch -exact $args -reference_pin]
    if {$index >= 0} {
      set pin [sta::get_pin_error reference_pin [lindex $args $index+1]]
      set clock_index [lsearch -exact $args -clock]
      if {[get_property $pin is_hierarchical] && $clock_index >= 0} {
        set clock [get_name [sta::get_clock_error clock [lindex $args $clock_index+1]]]
        if {![dict exists $::mean_references $clock]} {
          dict set ::mean_references $clock [at_mean_arrival $clock]
        }
        set leaf [dict get $::mean_references $clock]
        set found [expr {[llength $leaf] == 4 ? [get_full_name [lindex $leaf 3]] : "no register"}]
        lappend ::moved_references "[get_full_name $pin] -> $found"
        set args [lreplace $args $index $index+1]
        set clock_index [lsearch -exact $args -clock]
        set args [lreplace $args $clock_index $clock_index+1 {*}$leaf]
      }
    }
    COMMAND_flat {*}$args
  }]
}

# the SDC measures clock arrivals once the tree is there
set ::clock_tree_built 1
capture sdc_messages {read_sdc $sdc}
puts -nonewline $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if {[regexp {Warning|Error} $line]} {
    fail "constraint: $line"
  }
}
foreach reference [lsort -unique $moved_references] {
  puts "reference pin moved: $reference"
}
foreach chosen [lsort [array names ::clock_arrival::chosen]] {
  puts "port budgets of [join [split $chosen ,] { counted from }]"
}

# mode pins as each slice sees them, against its own constraints' values
foreach slice $slices {
  set values {}
  foreach port {test_mode scan_en} {
    set value "unread"
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/$port]] {
      if {![get_property $pin is_hierarchical]} {
        set value [sta::pin_sim_logic_value $pin]
        break
      }
    }
    lappend values "$port $value"
  }
  puts "$slice in $mode: [join $values {, }]"
}
set_propagated_clock [all_clocks]

# the slice's constraints derate its partial-sum macros for their typical-only
# view, and the top's name only its own macros, so the slice's derate is
# applied here.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# OpenSTA takes the rising arc of an ICG as disabled once SE or ENA is a
# constant 1, which leaves every gated register unclocked in shift. Such pins
# are set to don't-care, so the gate passes both edges as it does in silicon.
suppress_msg 1521
set held {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach name {SE ENA} {
    set pin [get_pins [get_full_name $gate]/$name]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held $pin
    }
  }
}
if {[llength $held]} {
  set_logic_dc $held
}
puts "clock gates held open by a constant: [llength $held] pins set to don't-care"

# set_load in the SDC comes after the top's parasitics, which are read again.
# report_parasitic_annotation names a driver whose net has no parasitics, and
# one whose net lacks some of its loads. Two kinds are expected in a design
# linked from two levels: an output that drives nothing (a tree's dummy load,
# an unused port or macro bit) has no net to extract, and a net that crosses a
# slice's edge is annotated in two parts, the top's SPEF up to the slice's pin
# and the slice's from it, so the driver's part lacks the loads on the other
# side; OpenSTA then takes one part as the driver's, so loads on the driver's
# own side can be missing too. Every other driver that lacks parasitics
# counts against the limit.
proc pin_level {name} {
  if {[regexp {^(u_slice[0-9]+)/} $name -> slice]} {
    return $slice
  }
  return top
}

proc leaf_loads {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    # a port's net in the top module bears the port's name
    set net [get_nets -quiet $name]
  } else {
    return -1
  }
  if {[llength $net] == 0 || $net eq "NULL"} {
    return 0
  }
  # a load is an input pin of a cell, or a pin of a slice, which leads on
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input" || [get_property $pin is_hierarchical]} {
      incr loads
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      incr loads
    }
  }
  return $loads
}

if {!$no_spef} {
  read_spef $top_spef
  capture annotation {report_parasitic_annotation -report_unannotated}
  set handle [open $out_dir/${check}_${mode}_$corner.unannotated.txt w]
  puts $handle $annotation
  close $handle
  if {![regexp {Found \d+ unannotated} $annotation] || ![regexp {Found \d+ partially unannotated} $annotation]} {
    fail "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set section none
  set driver ""
  set floating 0
  set boundary 0
  set missing {}
  set partial [dict create]
  set crossing [dict create]
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section whole
    } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
      set section part
    } elseif {[regexp {^  (\S+)$} $line -> load]} {
      if {$section ne "part" || $driver eq ""} {
        fail "unparsed line of report_parasitic_annotation: '$line'"
      } elseif {[pin_level $load] eq [pin_level $driver]} {
        dict set partial $driver 1
      } else {
        dict set crossing $driver 1
      }
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {$section eq "whole"} {
        set loads [leaf_loads $name]
        if {$loads < 0} {
          fail "report_parasitic_annotation names $name, which is no pin or port"
        } elseif {$loads == 0} {
          incr floating
        } else {
          lappend missing $name
        }
      } elseif {$section eq "part"} {
        set driver $name
      } else {
        fail "unparsed line of report_parasitic_annotation: '$line'"
      }
    } elseif {[string trim $line] ne ""} {
      fail "unparsed line of report_parasitic_annotation: '$line'"
    }
  }
  # a net that crosses a slice's edge may also lack loads on the driver's own
  # side, where OpenSTA takes the other part as the driver's
  foreach driver [dict keys $crossing] {
    incr boundary
    dict unset partial $driver
  }
  set missing [concat $missing [dict keys $partial]]
  puts "parasitics: [llength $missing] drivers without parasitics or with loads missing on their own level, limit $unannotated_limit"
  puts "parasitics: $floating outputs that drive nothing, $boundary nets annotated in two parts at a slice's edge"
  if {[llength $missing] > $unannotated_limit} {
    fail "[llength $missing] drivers without parasitics (limit $unannotated_limit): [lrange $missing 0 9]"
  }
}

if {[llength $failures]} {
  give_up
}
