set period 1176
set axi_period [expr {2 * $period}]

# core clock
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

# functional mode holds scan off, so every clock select passes clk
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# contribution streams
set_input_delay {*}$core -max 530 [get_ports -filter "direction == input" contrib*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" contrib*]
set_output_delay {*}$core -max 530 [get_ports -filter "direction == output" contrib*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" contrib*]

# result streams
set_input_delay {*}$core -max 590 [get_ports -filter "direction == input" result*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" result*]
set_output_delay {*}$core -max 590 [get_ports -filter "direction == output" result*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" result*]

# AXI4-Lite, with the clock's phase on axi_clk_en
set axi_budget [expr {0.40 * $axi_period}]
set axi_inputs [get_ports -filter "direction == input" {axi_a* axi_w* axi_bready axi_rready}]
set_input_delay {*}$axi -max $axi_budget $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max $axi_budget [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$axi -min 0 [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max [expr {0.40 * $period}] [get_ports axi_clk_en]
set_input_delay {*}$core -min 0 [get_ports axi_clk_en]

# scan ports, which the scan flops check in every mode
set_input_delay {*}$core -max [expr {0.40 * $period}] [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max [expr {0.40 * $period}] [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# The test ports are budgeted at 40% of the 4.0 ns shift period in shift and
# capture. In this mode scan_en is held low, so no scan flop selects its scan
# input: the scan shift check proves on the netlist that every scan flop's SE
# follows scan_en through buffers alone and that the scan inputs reach nothing
# but scan inputs. scan_out is read only in shift, which starts with both
# clocks held low for two shift periods (the bench's protocol monitor). Setup
# to and from the scan ports is therefore not timed against the core clock
# here; their hold checks stay.
set_false_path -setup -from [get_ports scan_in]
set_false_path -setup -to [get_ports scan_out]

# both resets assert asynchronously at the synchronizers, so they are bounded
# in delay, and their release is timed inside by the synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
