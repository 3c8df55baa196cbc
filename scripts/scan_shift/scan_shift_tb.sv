`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime SHIFT_PERIOD = 4.0;
  localparam realtime CAPTURE_PERIOD = 4.0;
  localparam int MARGIN = 32;

  // the window before a mode change is 4.0 ns plus the latest group arrival
  // in shift, which the planned taps keep under 4.0 ns
  localparam realtime LOW_BEFORE = 8.0;
  localparam realtime LOW_AFTER = 4.0;

  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic axi_clk_en = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  `include "chains.svh"

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  localparam int CYCLES = MAX_LENGTH + MARGIN;

  bit pattern [2][CHAINS][CYCLES];
  logic [MAX_LENGTH-1:0] captured [CHAINS];
  logic [MAX_LENGTH-1:0] before_capture [CHAINS];
  int shift_checks [CHAINS];
  int shift_errors [CHAINS];
  int load_errors [CHAINS];
  int unload_checks [CHAINS];
  int unload_errors [CHAINS];
  int protocol_errors = 0;

  // protocol monitor
  realtime last_clock_fall = -1000.0;
  realtime last_mode_change = -1000.0;

  always @(negedge clk or negedge scan_clk) last_clock_fall = $realtime;

  always @(posedge clk or posedge scan_clk) begin
    if ($realtime - last_mode_change < LOW_AFTER) begin
      protocol_errors++;
      $display("ERROR clock edge at %0.3f ns, %0.3f ns after a mode change", $realtime, $realtime - last_mode_change);
    end
  end

  always @(scan_en or test_mode) begin
    if (clk || scan_clk || $realtime - last_clock_fall < LOW_BEFORE) begin
      protocol_errors++;
      $display("ERROR mode change at %0.3f ns with clocks low for only %0.3f ns", $realtime, $realtime - last_clock_fall);
    end
    last_mode_change = $realtime;
  end

  task automatic set_mode(input logic new_test_mode, input logic new_scan_en);
    #(LOW_BEFORE);
    test_mode = new_test_mode;
    scan_en = new_scan_en;
    #(LOW_AFTER);
  endtask

  task automatic shift_pulse();
    #(SHIFT_PERIOD / 4);
    if (SHIFT_ON_CLK) clk = 1'b1;
    else scan_clk = 1'b1;
    #(SHIFT_PERIOD / 2);
    clk = 1'b0;
    scan_clk = 1'b0;
    #(SHIFT_PERIOD / 4);
  endtask

  function automatic bit expected_unload(int c, int k);
    if (k < LENGTH[c]) return captured[c][LENGTH[c]-1-k] ^ OUT_PARITY[c][LENGTH[c]-1-k];
    return pattern[1][c][k-LENGTH[c]] ^ IN_PARITY[c];
  endfunction

  // strobe k sees scan_out after k shift edges
  task automatic shift(input int phase);
    for (int k = 0; k <= CYCLES; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (phase == 0 && k >= LENGTH[c]) begin
          shift_checks[c]++;
          if (scan_out[c] !== (pattern[0][c][k-LENGTH[c]] ^ IN_PARITY[c])) shift_errors[c]++;
        end
        if (phase == 1) begin
          unload_checks[c]++;
          if (scan_out[c] !== expected_unload(c, k)) unload_errors[c]++;
        end
      end
      if (k == CYCLES) break;
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[phase][c][k];
      shift_pulse();
    end
  endtask

  initial begin
    int unsigned seed;
    int changed [GROUPS];
    int failed;

    seed = 32'h2f6b_1d03;
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < CHAINS; c++) begin
        for (int k = 0; k < CYCLES; k++) begin
          seed ^= seed << 13;
          seed ^= seed >> 17;
          seed ^= seed << 5;
          pattern[p][c][k] = seed[7];
        end
      end
    end

    // shift in
    #(SHIFT_PERIOD);
    set_mode(1'b1, 1'b1);
    shift(0);

    // flop i holds the bit shifted in CYCLES-1-i edges ago
    sample_state();
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < LENGTH[c]; i++) begin
        if (state[c][i] !== (pattern[0][c][CYCLES-1-i] ^ IN_PARITY[c] ^ OUT_PARITY[c][i])) load_errors[c]++;
      end
    end

    // capture
    set_mode(1'b1, 1'b0);
    axi_clk_en = 1'b1;
    sample_state();
    before_capture = state;
    #(CAPTURE_PERIOD / 4);
    clk = 1'b1;
    #(CAPTURE_PERIOD / 8);
    sample_state();
    captured = state;
    #(CAPTURE_PERIOD / 2 - CAPTURE_PERIOD / 8);
    clk = 1'b0;
    #(CAPTURE_PERIOD / 4);
    axi_clk_en = 1'b0;
    for (int g = 0; g < GROUPS; g++) changed[g] = 0;
    for (int c = 0; c < CHAINS; c++) changed[GROUP[c]] += $countones(captured[c] ^ before_capture[c]);

    // shift out
    set_mode(1'b1, 1'b1);
    shift(1);
    set_mode(1'b0, 1'b0);

    failed = protocol_errors;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d g%0d length %0d: shift %0d/%0d, load %0d/%0d, unload %0d/%0d %s",
               c, GROUP[c], LENGTH[c],
               shift_checks[c] - shift_errors[c], shift_checks[c],
               LENGTH[c] - load_errors[c], LENGTH[c],
               unload_checks[c] - unload_errors[c], unload_checks[c],
               (shift_errors[c] || load_errors[c] || unload_errors[c] || shift_checks[c] == 0) ? "FAIL" : "ok");
      if (shift_errors[c] || load_errors[c] || unload_errors[c] || shift_checks[c] == 0) failed++;
    end
    for (int g = 0; g < GROUPS; g++) begin
      $display("group g%0d: capture changed %0d flops", g, changed[g]);
      if (changed[g] == 0) failed++;
    end
    $display("protocol errors %0d", protocol_errors);
    if (failed) begin
      $display("SCAN FAIL");
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
