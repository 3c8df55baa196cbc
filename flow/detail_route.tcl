source [file dirname [info script]]/common.tcl

read_db $build_dir/7_1_global_route.odb
set reports $build_dir/reports
file mkdir $reports

# the chains took over the scan output ports in placement, which left the
# constant drivers that synthesis gave them with no load. They are removed
# with their nets, or the netlist would name each port's old net twice.
set block [ord::get_db_block]
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach driver $drivers {
      set used 0
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          set used 1
        }
      }
      if {!$used && ![[$driver getMaster] isBlock]} {
        odb::dbInst_destroy $driver
        incr removed
      }
    }
    odb::dbNet_destroy $net
    set changed 1
  }
}
puts "removed $removed cells that drove no load"

# the first full pass stops the router early and keeps what is left, so
# that every class of violation is seen in one run of sign-off
set first_pass_iterations 24

set_routing_layers -signal M2-[top_routing_layer] -clock M4-[top_routing_layer]
detailed_route -bottom_routing_layer M2 -top_routing_layer [top_routing_layer] \
  -output_drc $reports/detail_route_drc.rpt -droute_end_iter $first_pass_iterations -verbose 1
write_db $build_dir/7_2_detail_route.odb

# fill, which needs no routing, then the final database, netlist and DEF
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v
