set period 4000

# shift clock
create_clock -name scan_clk -period $period [get_ports scan_clk]

# each shift group is clocked from its own tap of the delay chain through its
# clock select, group 0 the top and group 1 + k slice k.
for {set group 0} {$group < 5} {incr group} {
  set select [get_cells -filter "ref_name =~ AO22*" *u_clock_select${group}*]
  create_generated_clock -name scan_group$group -source [get_ports scan_clk] -combinational [get_pins -of_objects $select -filter "direction == output"]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# staging and table macros have only a typical view, so they are derated 10% each way
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# shift holds scan_en high, so every clock select passes its tap of scan_clk
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# with scan_en high every scan flop takes its scan input and no chain leaves
# its group, so nothing launched in one group is captured in another. the
# stagger would otherwise cost a hold fix on every bit between the top and a
# slice.
set_false_path -from [get_clocks scan_group0] -to [get_clocks {scan_group1 scan_group2 scan_group3 scan_group4}]
set_false_path -from [get_clocks {scan_group1 scan_group2 scan_group3 scan_group4}] -to [get_clocks scan_group0]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set budget [expr {0.40 * $period}]

# scan ports count from their own group's registers, which for a slice's group
# sit behind its clock pin. the flops check D against the clock whatever scan_en
# is, so the functional ports keep a budget against group 0 too. the bits follow
# the flow's chain split, 16 chains in group 0 and 6 in each slice.
set group_bits {{0 16} {16 6} {22 6} {28 6} {34 6}}
for {set group 0} {$group < 5} {incr group} {
  lassign [lindex $group_bits $group] first count
  set bits {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend bits $bit
  }
  set inputs [get_ports [lmap bit $bits {string cat scan_in\[ $bit \]}]]
  set outputs [get_ports [lmap bit $bits {string cat scan_out\[ $bit \]}]]
  if {$group == 0} {
    set inputs [concat $inputs [get_ports -filter "direction == input" {contrib* result* axi_a* axi_w* axi_bready axi_rready axi_clk_en}]]
    set outputs [concat $outputs [get_ports -filter "direction == output" {contrib* result* axi_*}]]
    set outside [at_mean_arrival scan_group0]
  } else {
    set outside [list -clock scan_group$group -reference_pin [get_pins u_slice[expr {$group - 1}]/clk]]
  }
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# both resets assert asynchronously at the synchronizers, so they are bounded
# in delay, and their release is timed inside by the synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
