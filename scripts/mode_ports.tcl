set level $::env(LEVEL)
set netlist $::env(NETLIST)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.capture.sdc"}]
set ports [expr {[info exists ::env(PORTS)] ? $::env(PORTS) : "test_mode scan_en"}]

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

foreach file [list $netlist $sdc] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}

# kit paths from the flow
set ::env(BUILD_DIR) build/$level
source flow/common.tcl

# slow corner
suppress_msg 1212
foreach file [concat [cell_libs SS {LVT RVT SLVT}] [macro_libs]] {
  read_liberty $file
}
read_verilog $netlist
link_design $level

# every warning of the constraints fails, an object that matches nothing above all
sta::redirect_string_begin
set status [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
  fail "read_sdc $sdc: $result"
}
foreach line [split $messages "\n"] {
  if {[regexp {Warning|Error} $line]} {
    fail "constraint: $line"
  }
}

# loads of a port, past buffers and inverters
proc port_loads {port} {
  set loads {}
  set nets [list [get_nets $port]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction != output"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell liberty_cell] ne "" && [regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend loads $pin
      }
    }
  }
  return $loads
}

proc load_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set reference [get_property $cell ref_name]
  if {$reference eq "mayapple_slice" || [get_property $cell liberty_cell] eq ""} {
    return slice
  }
  if {[string match ICG* $reference]} {
    return "clock gate"
  }
  if {[string match *u_clock_select* [get_full_name $cell]]} {
    return "clock select"
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $outputs] -filter "direction == input"] {
    if {[string match fake* [get_property [get_cells -of_objects $load] ref_name]]} {
      return "SRAM enable"
    }
  }
  return "read mask"
}

# The slice's timing view is written in func, with test_mode and scan_en
# constant, so its pins are left out here. The slice times both from its own
# ports with the same budget, and the flat timing check times the whole way on
# the routed levels.
foreach port $ports {
  set loads [port_loads $port]
  if {![llength $loads]} {
    fail "$port reaches no load"
    continue
  }
  set found [dict create]
  foreach pin $loads {
    dict lappend found [load_kind $pin] $pin
  }
  dict for {kind pins} $found {
    if {$kind eq "slice"} {
      puts [format "%-9s %-12s %5d loads, timed inside the slice" $port $kind [llength $pins]]
      continue
    }
    set worst ""
    set untimed {}
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || $slack > 1e20} {
        lappend untimed [get_full_name $pin]
      } elseif {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $pin]
      }
    }
    if {[llength $untimed]} {
      fail "$port $kind: [llength $untimed] of [llength $pins] loads on no timed path, first [lindex $untimed 0]"
      continue
    }
    lassign $worst slack pin
    puts [format "%-9s %-12s %5d loads, worst slack %9.1f ps at %s" $port $kind [llength $pins] $slack [get_full_name $pin]]
    report_checks -from [get_ports $port] -through $pin -path_delay max -format full
  }
}

if {$failures} {
  puts "mode_ports $level: $failures failures: FAIL"
  exit 1
}
puts "mode_ports $level: every load of [join $ports { and }] is timed in [file tail $sdc]"
