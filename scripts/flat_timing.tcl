set check flat_timing
source [file dirname [info script]]/flat_design.tcl

# setup is judged at SS, hold at SS and FF, and the rest is recorded
set judged [dict create SS {setup hold} TT {} FF {hold}]
set run ${mode}_$corner

# unconstrained endpoints, unclocked registers, loops and generated clocks.
# In shift, scan flops check D only under SE = 0 in the kit's Liberty, and the
# clock gates' SE pins are don't-care, so neither is an endpoint there.
capture setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock}
capture port_messages {check_setup -verbose -no_input_delay -no_output_delay}
set exempt [dict create]
foreach pin $held {
  dict set exempt [get_full_name $pin] 1
}
set sections [dict create]
set section {}
foreach line [split $setup_messages "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![string match " *" $line]} {
    set section $line
    dict set sections $section {}
  } else {
    dict lappend sections $section [string trim $line]
  }
}
set findings {}
set exempted 0
dict for {section names} $sections {
  if {![llength $names]} {
    lappend findings $section
  }
  foreach name $names {
    if {[string match "*unconstrained endpoint*" $section]} {
      if {[dict exists $exempt $name]} {
        incr exempted
        continue
      }
      if {[regexp {^(.*)/D$} $name -> cell] && [llength [set enable [get_pins -quiet $cell/SE]]]
          && [sta::pin_sim_logic_value $enable] eq "1"} {
        incr exempted
        continue
      }
    }
    lappend findings "$section $name"
  }
}
set handle [open $out_dir/$run.check_setup.txt w]
puts $handle "$setup_messages\n$port_messages"
close $handle
puts "check_setup: [llength $findings] findings, $exempted endpoints exempt in shift, port delays recorded in $out_dir/$run.check_setup.txt"
if {[llength $findings]} {
  fail "check_setup: [llength $findings] findings, first: [lindex $findings 0]"
}

# worst slack, total negative slack and the ten worst paths
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out_dir/$run.$check.rpt
  if {abs($worst) >= 1e20} {
    fail "$check: no constrained path"
    lappend figures "$check none"
    continue
  }
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui $total]
  set role [expr {$check in [dict get $judged $corner] ? "judged" : "record"}]
  lappend figures [format "%s %+.1f ps (TNS %.1f ps, %s)" $check $worst $total $role]
  if {$role eq "judged" && $worst < 0} {
    fail [format "%s slack %.1f ps at %s in %s" $check $worst $corner $mode]
  }

  puts "$check, ten worst paths:"
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $ends 0 9] {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    puts [format "  %8.1f  %s -> %s" [sta::time_sta_ui [$path_end slack]] $start [get_full_name [$path_end pin]]]
  }
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
if {$no_spef} {
  set verdict "$verdict (NO_SPEF, development only)"
}
puts "flat_timing $mode $corner: [join $figures {, }]: $verdict"
exit [expr {[llength $failures] > 0}]
