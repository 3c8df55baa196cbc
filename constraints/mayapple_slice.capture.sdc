set period 4000

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the partial-sum macro has only a typical view, so it is derated 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# every port but test_mode, scan_en included, gets 40% of the capture clock
# outside
set budget [expr {0.40 * $period}]
set inputs [get_ports -filter "direction == input" {req_* grant_admit release_admit in_* ctl_* result_credit rst_n scan_in scan_en}]
set outputs [all_outputs]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs

# test_mode is held for the whole of capture and changes only after both
# clocks have been held low for a shift period and the latest group's clock
# arrival (interface, section Test protocol, asserted by the scan shift
# bench's protocol monitor), so it is bounded as a static input: it must
# reach every load within 2.4 ns, the window of 4.0 ns after a change less
# the 1.6 ns that the top takes, and no edge can capture a change at hold
# time.
set_max_delay 2400 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
