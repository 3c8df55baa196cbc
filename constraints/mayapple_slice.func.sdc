set period 1176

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

# functional mode holds the scan enable and the SRAM test hold low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# budgets from the top's floorplan. requests, decisions, transfers, flushes
# and the open count run between a top register in the ingress column, the
# crossbar or the control block and the slice's west edge. with four slices of
# 111 um stacked at 10.8 um channels, that is up to about 430 um of buffered
# wire (66 um across the ingress column and 360 um along the slice column),
# some 400 ps at the slow corner with the register's clock-to-output, so the
# top gets 60% and the slice's edge register the rest. in_* and rst_n leave top
# registers that stand at the slice edge, and result_* and result_credit cross
# a channel of at most 12 um to the result stage, so the top gets 30% there.
set crossing [expr {0.60 * $period}]
set near [expr {0.30 * $period}]
set test [expr {0.40 * $period}]

# requests, admission and control
set crossing_inputs [get_ports {req_valid req_id req_entry req_line req_port req_group req_mask req_format req_enable req_stale grant_admit release_admit ctl_flush_*}]
set_input_delay {*}$core -max $crossing $crossing_inputs
set_input_delay {*}$core -min 0 $crossing_inputs

# decisions, transfers, void and open count
set crossing_outputs [get_ports {req_ack_* grant_valid grant_stream grant_id grant_entry release_valid release_stream release_entry transfer_void ctl_open_count}]
set_output_delay {*}$core -max $crossing $crossing_outputs
set_output_delay {*}$core -min 0 $crossing_outputs

# transfer data and reset
set_input_delay {*}$core -max $near [get_ports {in_valid in_data rst_n}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data rst_n}]

# result stream
set_output_delay {*}$core -max $near [get_ports -filter "direction == output" result_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" result_*]
set_input_delay {*}$core -max $near [get_ports result_credit]
set_input_delay {*}$core -min 0 [get_ports result_credit]

# scan
set_input_delay {*}$core -max $test [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max $test [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
