# usage: ODB=build/mayapple/final.odb POWER=build/signoff/mayapple/power/instances.tsv \
#          WORKLOAD=signoff/workload/mayapple_func.toml SLICE_MW=41.36 SOURCES=signoff/mayapple.bumps.toml \
#          OUT=build/ir_estimate openroad -no_init -exit -threads 4 scripts/ir_estimate.tcl
#
# Static drop of the top's grid in OpenROAD's own solver, for a grid that has
# not been through sign-off yet. Instance powers come from a sign-off power
# report, the macros get power.macro_mw of the workload on top, each slice
# counts at SLICE_MW, and the feed points are those of power.sources. The
# figure is an estimate, calibrated against sign-off's on a routed database.
foreach name {ODB POWER WORKLOAD SLICE_MW SOURCES OUT} {
  if {![info exists ::env($name)]} {
    error "ir_estimate.tcl needs $name"
  }
}
set supply 0.7
set nets [expr {[info exists ::env(NETS)] ? $::env(NETS) : {VDD VSS}}]
file mkdir $::env(OUT)

# sheet resistance in ohm a square and cut resistance in ohm: the kit's
# setRC.tcl at each layer's minimum width. The kit gives M8 and M9 none, and
# they take M7's figure, as in sign-off.
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401 Pad 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# macro powers of the workload, added to each instance's report figure
set handle [open $::env(WORKLOAD)]
set text [read $handle]
close $handle
if {![regexp {macro_mw\s*=\s*\{([^\}]*)\}} $text match entries]} {
  error "no power.macro_mw in $::env(WORKLOAD)"
}
set macro_watts [dict create]
foreach entry [split $entries ,] {
  if {![regexp {^\s*(\w+)\s*=\s*([0-9.eE+-]+)\s*$} $entry match master milliwatts]} {
    error "unparsed macro_mw entry in $::env(WORKLOAD): $entry"
  }
  dict set macro_watts $master [expr {$milliwatts * 1e-3}]
}

# instance powers
set watts [dict create]
set handle [open $::env(POWER)]
gets $handle header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  error "unexpected header in $::env(POWER): $header"
}
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $handle

set scene [sta::cmd_scene]
set applied 0.0
set matched 0
set groups [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq "mayapple_slice"} {
    set power [expr {$::env(SLICE_MW) * 1e-3}]
  } elseif {[dict exists $watts $name]} {
    set power [dict get $watts $name]
    incr matched
  } else {
    continue
  }
  if {[dict exists $macro_watts $master]} {
    set power [expr {$power + [dict get $macro_watts $master]}]
  }
  psm::set_inst_power $inst $scene $power
  set applied [expr {$applied + $power}]
}
puts [format "ir_estimate: %.2f mW on %d instances, %d of %d report rows matched" \
  [expr {$applied * 1e3}] [llength [$block getInsts]] $matched [dict size $watts]]

# the feed points, from power.sources
set handle [open $::env(SOURCES)]
set text [read $handle]
close $handle
set sources [dict create]
set current ""
foreach line [split $text \n] {
  if {[regexp {^(\w+) = \[$} $line match current]} {
    dict set sources $current {}
  } elseif {[regexp {^\]$} $line]} {
    set current ""
  } elseif {$current ne "" && [regexp {^\s*\["(\w+)", ([0-9.]+), ([0-9.]+)\],?$} $line match layer x y]} {
    dict lappend sources $current [list $layer $x $y]
  } elseif {$current ne ""} {
    error "unparsed line in $::env(SOURCES): $line"
  }
}
foreach net $nets {
  if {![dict exists $sources $net] || [llength [dict get $sources $net]] == 0} {
    error "no sources for $net in $::env(SOURCES)"
  }
}

# a feed point becomes a square of the wire's width on the wire under it,
# since the solver is fed over pins
proc source_box {net layer x y} {
  global dbu
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} {
        continue
      }
      set side [expr {min([$box getDX], [$box getDY])}]
      set x0 [expr {max([$box xMin], min($px - $side / 2, [$box xMax] - $side))}]
      set y0 [expr {max([$box yMin], min($py - $side / 2, [$box yMax] - $side))}]
      return [list $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}]]
    }
  }
  error "the source ($x, $y) on $layer lies on no wire of [$net getName]"
}

foreach net_name $nets {
  set net [$block findNet $net_name]
  if {[llength [$net getBTerms]] > 0} {
    error "$net_name has block pins, and the top is fed from its bumps only"
  }
  set port [odb::dbBTerm_create $net ${net_name}_bumps]
  set pin [odb::dbBPin_create $port]
  foreach point [dict get $sources $net_name] {
    lassign $point layer x y
    odb::dbBox_create $pin [$tech findLayer $layer] {*}[source_box $net $layer $x $y]
  }
  $pin setPlacementStatus FIRM
  analyze_power_grid -net $net_name -voltage_file $::env(OUT)/$net_name.voltage.csv

  # worst drop by kind of instance
  set worst [dict create]
  set handle [open $::env(OUT)/$net_name.voltage.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {[regexp {^u_slice[0-9]$} $name]} {
      set kind slices
    } elseif {[string match *u_table.u_macro $name]} {
      set kind tables
    } elseif {[string match *u_staging.u_macro $name]} {
      set kind staging
    } else {
      set kind cells
    }
    if {![dict exists $worst $kind] || $drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop $name $x $y]
    }
  }
  close $handle
  set overall 0.0
  dict for {kind entry} $worst {
    lassign $entry drop name x y
    set overall [expr {max($overall, $drop)}]
    puts [format "ir_estimate: %s %-8s %.3f%% %.1f mV at %s (%s, %s)" $net_name $kind \
      [expr {100.0 * $drop / $supply}] [expr {1e3 * $drop}] $name $x $y]
  }
  puts [format "ir_estimate: %s worst %.3f%%" $net_name [expr {100.0 * $overall / $supply}]]
  odb::dbBTerm_destroy $port
}
