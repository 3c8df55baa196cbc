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

# shift mode holds the scan enable and the SRAM test hold high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# the scan flops check D against the clock whatever scan_en is, so the
# functional ports keep a budget in shift too.
set budget [expr {0.40 * $period}]
set inputs [get_ports -filter "direction == input" {req_* grant_admit release_admit in_* ctl_* result_credit rst_n scan_in}]
set outputs [all_outputs]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs
