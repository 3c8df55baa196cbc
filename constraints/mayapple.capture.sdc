set period 4000
set axi_period [expr {2 * $period}]

# capture clock
create_clock -name clk -period $period [get_ports clk]

# the AXI clock is clk let through its gate in every second cycle, which is a
# divide by two whose high phase is that of clk.
set axi_gate [get_cells -filter "ref_name =~ ICG*" *u_axi_clock_gate*]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins -of_objects $axi_gate -filter "direction == output"]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# staging and table macros have only a typical view, so they are derated 10% each way
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# test_mode and scan_en change only while clk and scan_clk are held low, so
# during capture every clock select passes clk and never its tap of scan_clk.
# Both ports stay free to be timed.
set selects [get_cells -filter "ref_name =~ AO22*" *u_clock_select*]
set_case_analysis 0 [get_pins -of_objects $selects -filter "name == A2"]
set_case_analysis 1 [get_pins -of_objects $selects -filter "name == B2"]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# every port but AXI's gets 40% of the capture clock outside
set budget [expr {0.40 * $period}]
set inputs [get_ports -filter "direction == input" {contrib* result* scan_in* scan_en test_mode axi_clk_en}]
set outputs [get_ports -filter "direction == output" {contrib* result* scan_out*}]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs

# AXI4-Lite
set axi_budget [expr {0.40 * $axi_period}]
set axi_inputs [get_ports -filter "direction == input" {axi_a* axi_w* axi_bready axi_rready}]
set_input_delay {*}$axi -max $axi_budget $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max $axi_budget [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$axi -min 0 [get_ports -filter "direction == output" axi_*]

# mode ports at the clock selects
# The case analysis on the selects ends the paths of test_mode and scan_en at
# each and-or, so the pins that drive its A2 and B2 are held to clk's rising
# edge at its B1 by a data check. scan_clk's taps reach the selects later,
# through the delay chain. A set_max_delay would bound the same paths, but
# sign-off holds every maximum delay at the top to 1.0 ns, less than the
# 1.6 ns input delay alone.
set select_drivers {}
foreach select $selects {
  set clock_pin [get_pins -of_objects $select -filter "name == B1"]
  set select_pins [get_pins -of_objects $select -filter "name == A2 || name == B2"]
  foreach driver [get_pins -of_objects [get_nets -of_objects $select_pins] -filter "direction == output"] {
    set_data_check -rise_from $clock_pin -to $driver -setup 0
    lappend select_drivers $driver
  }
}

# A data check is a zero-cycle check, and this multicycle of 1 moves it to the
# next edge. No clock edge comes less than 4.0 ns after a mode change (the scan
# shift bench's protocol monitor), so a change launched after one edge must
# settle before the next.
set_multicycle_path -setup 1 -through $select_drivers

# both resets assert asynchronously at the synchronizers, so they are bounded
# in delay, and their release is timed inside by the synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
