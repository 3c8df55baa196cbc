source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/grid.tcl

read_db $build_dir/2_floorplan.odb
file mkdir $build_dir/reports

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$level eq "mayapple_slice"} {

  # rails, straps, and supply pins on M6 for the top to reach from M7
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width $slice_strap_width -spacing $slice_strap_spacing \
    -pitch $slice_strap_pitch -offset $slice_strap_offset
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.08
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # partial-sum SRAMs, whose supply pins are M4 bars under the M5 straps
  define_pdn_grid -name rams -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid rams -layers {M4 M5}

} else {

  # macros by master, and the slices' column
  set masters [dict create]
  set slice_centre ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    dict set masters [$master getName] $master
    if {[$master getName] eq "mayapple_slice"} {
      set box [$inst getBBox]
      set slice_centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  foreach name {mayapple_slice fakeram7_256x256 fakeregfile_64x64} {
    if {![dict exists $masters $name]} {
      error "no instance of $name in $level"
    }
  }

  # bumps stand on a 50 um grid over the block, VDD and VSS in a
  # checkerboard, under pads of 20 um
  set die [$block getDieArea]
  set die_width [expr {[$die dx] / double($dbu)}]
  set die_height [expr {[$die dy] / double($dbu)}]
  set bump_pitch 50.0
  set bump_columns [expr {int(floor(($die_width - 20.0) / $bump_pitch)) + 1}]
  set bump_rows [expr {int(floor(($die_height - 20.0) / $bump_pitch)) + 1}]
  set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
  set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]

  # Sign-off's solver joins each supply pin of a macro at the pin's centre,
  # and a macro's whole current enters there. Most of the block's current
  # therefore enters on the slices' centre line, and the straps of every
  # macro grid below stand in pairs on the macro's centre line. Offsets
  # locate a strap's centre, the core's from the core edge and a macro's
  # from its origin.

  # standard cells: rails, M5 straps, and the M8 and M9 mesh, with a VDD and
  # a VSS strap on M9 either side of the slices' centre line. Every pad
  # covers three or four M9 straps of its net. The M8 offset puts a VDD
  # strap over the 3 um strip between the north staging SRAM and the core
  # edge, without which channel repair fails there (PDN-0179).
  set mesh_pitch 5.4
  set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set m9_offset [expr {fmod($slice_centre - $core_left - $mesh_pitch / 4.0 + 10 * $mesh_pitch, $mesh_pitch)}]
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch $mesh_pitch -offset 2.2 \
    -starts_with GROUND
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch $mesh_pitch -offset $m9_offset \
    -starts_with GROUND
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # slices: M7 straps down to their M6 pins, joined to the core's M8
  set slice_width [expr {[[dict get $masters mayapple_slice] getWidth] / double($dbu)}]
  set m7_offset [expr {fmod($slice_width / 2.0 - (0.544 + 0.072) / 2.0, $mesh_pitch)}]
  # the core grid's M5 straps otherwise start 0.1 um above a slice's north
  # edge, over its M5 request pins, where top-p's detailed route left 58
  # violations
  define_pdn_grid -name slices -macro -cells mayapple_slice -voltage_domains CORE -halo {0 0 0 1.0}
  add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.072 -pitch $mesh_pitch -offset $m7_offset \
    -starts_with GROUND
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.078

  # staging SRAMs and tables: M5 straps on their M4 pins, up to M8 through
  # stacks of four cut rows. M6 stays free over them for the stream wires
  # but for the stacks' landings, each 0.27 um tall.
  foreach {grid name} {staging fakeram7_256x256 tables fakeregfile_64x64} {
    set width [expr {[[dict get $masters $name] getWidth] / double($dbu)}]
    set offset [expr {fmod($width / 2.0 - (0.408 + 0.072) / 2.0, 2.4)}]
    define_pdn_grid -name $grid -macro -cells $name -voltage_domains CORE -halo {1 1 1 1}
    add_pdn_stripe -grid $grid -layer M5 -width 0.408 -spacing 0.072 -pitch 2.4 -offset $offset \
      -starts_with GROUND
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
  }
}

pdngen

# bump pads, for the drop analysis: net, top layer and the pad's centre.
# scripts/bump_sources.tcl finds the straps of the pad's net under each pad.
if {$level eq "mayapple"} {
  set handle [open $build_dir/reports/bumps.txt w]
  for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      set x [expr {$bump_x0 + $column * $bump_pitch}]
      set y [expr {$bump_y0 + $row * $bump_pitch}]
      set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      puts $handle [format "%s M9 %.3f %.3f" $net $x $y]
    }
  }
  close $handle
}

# the top is fed from its bumps and has no supply pins
set terminals [expr {$level eq "mayapple" ? "-dont_require_terminals" : ""}]
check_power_grid -net VDD {*}$terminals
check_power_grid -net VSS {*}$terminals
write_db $build_dir/3_pdn.odb
