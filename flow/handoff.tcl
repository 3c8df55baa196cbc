source [file dirname [info script]]/common.tcl

# views of a routed level for the chip's integration
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
set view [lindex $::env(VIEW) 0]

if {$view eq "abstract"} {
  # a kit Liberty sets the units that the RC commands take
  read_liberty [lindex [cell_libs SS LVT] 0]
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
  if {$level eq "mayapple_slice"} {
    set_back_west_obstructions $handoff/$level.lef
  }

  # netlists without the cells that have only supply pins (taps and fill)
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $handoff/$level.v
  write_verilog -include_pwr_gnd -remove_cells $physical $handoff/${level}_power.v

  # the kit has one set of extraction rules, so the corners share one
  # extraction
  set_parasitics
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $handoff/${level}_ss.spef
  file copy -force $handoff/${level}_ss.spef $handoff/${level}_tt.spef
  file copy -force $handoff/${level}_ss.spef $handoff/${level}_ff.spef
  exit
}

if {$view ne "lib"} {
  error "unknown view $view"
}

# one corner per session, or every view takes the slow clock-to-output
set corner [lindex $::env(VIEW) 1]
read_timing_views [string toupper $corner]
read_db $build_dir/final.odb
read_spef $handoff/${level}_$corner.spef
set ::clock_tree_built 1

# the model counts a port's driving cell into every arc from that port, and
# the clock port's into every arc, so the constraints are read without them
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
source $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# the chip derates the block's arcs as its own cells, so the model is
# written without the 5%. Macros with a typical view only keep the rest of
# their 10%.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set typical_only [get_lib_cells -quiet {*/fakeram7_256x256 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early [expr {0.90 / 0.95}] $typical_only
set_timing_derate -cell_delay -late [expr {1.10 / 1.05}] $typical_only

set library $handoff/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $library

# the model gives nominal values only, so the kit's operating conditions of
# this corner are added after them
set kit_corner [string toupper $corner]
set handle [open $lib_dir/asap7sc7p5t_SEQ_LVT_${kit_corner}_nldm_220123.lib]
set kit [read $handle]
close $handle
if {![regexp {operating_conditions\s*\(\s*(\w+)\s*\)\s*\{[^\}]*\}} $kit conditions name]} {
  error "no operating conditions in the kit's $kit_corner Liberty"
}
set handle [open $library]
set text [read $handle]
close $handle
set nominal [string first "nom_voltage" $text]
set line_end [string first "\n" $text $nominal]
if {$nominal < 0 || $line_end < 0} {
  error "no nom_voltage in $library"
}
set text "[string range $text 0 $line_end]  $conditions\n  default_operating_conditions : $name;\n[string range $text [expr {$line_end + 1}] end]"
set handle [open $library w]
puts -nonewline $handle $text
close $handle
puts "wrote $library with operating conditions $name"
