`timescale 1ns/1ps

module four_state_tb;

  localparam realtime PERIOD = 1.176;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 32;
  localparam int CHECK_CYCLES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic axi_clk_en = 1'b0;

  `include "ports.svh"

  always #(PERIOD / 2) clk = ~clk;

  // high in every second cycle
  always @(negedge clk) axi_clk_en <= ~axi_clk_en;

  initial begin
    int unknown;
    int cycles_unknown;
    int at_start;

    // every output flop starts at X, which shows that the run is four-state
    #(PERIOD / 4);
    at_start = unknown_controls(1'b0);
    $display("at start: %0d of %0d control outputs unknown", at_start, CONTROLS);

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("in reset: %0d of %0d control outputs unknown", unknown_controls(1'b0), CONTROLS);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk);
    cycles_unknown = 0;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      unknown = unknown_controls(cycles_unknown == 0);
      if (unknown) cycles_unknown++;
    end
    $display("after reset: %0d of %0d cycles with unknown control outputs (%0d outputs checked)",
             cycles_unknown, CHECK_CYCLES, CONTROLS);
    if (at_start == 0) $display("ERROR no control output starts unknown");
    if (cycles_unknown || at_start == 0) begin
      $display("FOUR-STATE FAIL");
      $fatal(1);
    end
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
