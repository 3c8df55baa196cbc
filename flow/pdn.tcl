source [file dirname [info script]]/common.tcl

read_db $build_dir/2_floorplan.odb
file mkdir $build_dir/reports

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "mayapple_slice"} {

  # rails, straps, and supply pins on M6 for the top to reach from M7
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.08
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # partial-sum SRAMs, whose supply pins are M4 bars under the M5 straps
  define_pdn_grid -name rams -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {2 2 2 2}
  add_pdn_connect -grid rams -layers {M4 M5}

} else {

  # bumps stand on a 50 um grid over the block, VDD and VSS in a
  # checkerboard, under pads of 20 um. Each bump column gets a VDD and a VSS
  # strap on M9, 10 um apart, so that every pad lies over a strap of its net.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [expr {[$die dx] / double($dbu)}]
  set die_height [expr {[$die dy] / double($dbu)}]
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_bottom [expr {[$core yMin] / double($dbu)}]
  set bump_pitch 50.0
  set bump_columns [expr {int(floor(($die_width - 20.0) / $bump_pitch)) + 1}]
  set bump_rows [expr {int(floor(($die_height - 20.0) / $bump_pitch)) + 1}]
  set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
  set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]
  set strap_width 1.6
  set pair_offset 5.0

  # standard cells: rails, M5 straps, and the M8 and M9 mesh
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
  add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {2 * $pair_offset - $strap_width}] \
    -pitch [expr {$bump_pitch / 2}] -offset [expr {$bump_y0 - $pair_offset - $core_bottom}]
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {2 * $pair_offset - $strap_width}] \
    -pitch [expr {$bump_pitch / 2}] -offset [expr {$bump_x0 - $pair_offset - $core_left}]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # slices: M7 straps over them only, down to their M6 pins
  define_pdn_grid -name slices -macro -cells mayapple_slice -voltage_domains CORE -halo {1 1 1 1}
  add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.6 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.114

  # staging SRAMs and tables: M6 stays free over them for the stream wires,
  # so only a few M5 straps reach their M4 pins, each joined to M8 by a via
  # stack.
  define_pdn_grid -name staging -macro -cells fakeram7_256x256 -voltage_domains CORE -halo {2 2 2 2}
  add_pdn_stripe -grid staging -layer M5 -width 0.504 -spacing 0.6 -pitch 8.0 -offset 2.0
  add_pdn_connect -grid staging -layers {M4 M5}
  add_pdn_connect -grid staging -layers {M5 M8} -cut_pitch 0.114
  define_pdn_grid -name tables -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {2 2 2 2}
  add_pdn_stripe -grid tables -layer M5 -width 0.504 -spacing 0.6 -pitch 4.0 -offset 1.5
  add_pdn_connect -grid tables -layers {M4 M5}
  add_pdn_connect -grid tables -layers {M5 M8} -cut_pitch 0.114
}

pdngen

# bump pads, for the drop analysis: net, top layer and the pad's centre.
# scripts/bump_sources.tcl finds the strap of the pad's net under each pad.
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
