source [file dirname [info script]]/common.tcl

# The top's clock gates stand ahead of their subtrees, so their enables are
# checked against a clock that is earlier than their registers' by the
# subtree's delay, and a port's path to a result gate's enable (result_ready
# through the gate's enable logic) has little setup slack at SS. The same
# port reaches registers behind the late register tree, whose hold the
# functional hold pass repairs: on top-m that pass put an HB4xp67 on
# result0_ready's net ahead of the branch to the gate's enable logic, and
# the global route's hold repair two more, which took the enable to -381.9 ps
# at global route. This pass marks the nets on every path into a clock
# gate's enable with less than guard_slack of setup slack at SS in the
# functional mode as dont_touch, before the hold passes, so that their hold
# buffers land past the branch, on the registers' own nets. The marks stay
# in the database: the global route's repair can still resize the cells on
# those nets but not buffer them. Paths from an input port are guarded at
# any slack: on top-o result1_ready's path to its gate's enable had more
# than guard_slack at SS, was left free, and the functional hold pass put
# three HB4xp67 (434 ps at SS) ahead of its branch, which took func setup
# from -11.8 to -139.0 ps.
set guard_slack 150

read_timing_views SS
read_db $::env(IN_DB)
set_parasitics
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports

set enables {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "ENA"} {
      lappend enables $pin
    }
  }
}
if {[llength $enables] == 0} {
  error "no clock gate enable found"
}

set block [ord::get_db_block]
set guarded [dict create]
set walked [dict create]
# the timer frees a search's paths when the next search starts, so each set
# is marked before the next is found
proc guard_paths {paths} {
  global guarded
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      # a port's pin has no net of its own here
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] != 1 || $net eq "NULL"} {
        continue
      }
      set name [get_full_name $net]
      if {[dict exists $guarded $name]} {
        continue
      }
      set db_net [sta::sta_to_db_net $net]
      if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
        continue
      }
      $db_net setDoNotTouch 1
      dict set guarded $name 1
    }
  }
  return [llength $paths]
}
set path_count [guard_paths [find_timing_paths -path_delay max -to $enables -slack_max $guard_slack \
  -group_path_count 20000 -endpoint_path_count 50 -unique_paths_to_endpoint]]
set port_paths [find_timing_paths -path_delay max -from [all_inputs] -to $enables \
  -group_path_count 20000 -endpoint_path_count 50 -unique_paths_to_endpoint]
set gate_ports {}
foreach path_end $port_paths {
  lappend gate_ports [get_full_name [lindex [[$path_end path] pins] end]]
}
incr path_count [guard_paths $port_paths]

# Such a port's branch to its registers takes the guard too. On top-p, with
# only the paths into the enables guarded, the functional hold pass, which
# repairs both corners at once, put up to four HB4xp67 on result1_ready's
# branch to its counters (440 ps at SS, for a miss of 121 ps at SS) and took
# setup from -11.8 to -117.3 ps. The global route stage gives each register
# behind a guarded net a delay cell of its own in front of its data pin.
set cone_nets 0
foreach name [lsort -unique $gate_ports] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "guard: no port $name in the database"
  }
  # forward through combinational cells, up to registers, clock gates and
  # macros
  set front [list [$bterm getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach db_net $front {
      if {$db_net eq "NULL" || [$db_net getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      if {![dict exists $guarded [$db_net getName]]} {
        $db_net setDoNotTouch 1
        dict set guarded [$db_net getName] 1
        incr cone_nets
      } elseif {[dict exists $walked [$db_net getName]]} {
        continue
      }
      dict set walked [$db_net getName] 1
      foreach iterm [$db_net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
}
puts "[llength [lsort -unique $gate_ports]] ports reach a clock gate's enable; $cone_nets more nets of their cones marked dont_touch"

set handle [open $reports/repair_guard.txt w]
puts $handle [format "%d clock gate enables, %d paths under %d ps of setup slack at SS or from an input port, %d nets marked dont_touch" \
  [llength $enables] $path_count $guard_slack [dict size $guarded]]
foreach name [lsort [dict keys $guarded]] {
  puts $handle $name
}
close $handle
puts [format "%d paths into clock gate enables under %d ps or from an input port, %d nets marked dont_touch" \
  $path_count $guard_slack [dict size $guarded]]

write_db $::env(OUT_DB)
