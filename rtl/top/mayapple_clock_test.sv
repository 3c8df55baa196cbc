module mayapple_clock_test (
  input  logic       clk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       axi_clk_en,
  input  logic       rst_n,
  input  logic       axi_rst_n,

  output logic       core_clk,
  output logic [3:0] slice_clk,
  output logic       axi_clk,
  output logic       core_rst_early_n,
  output logic       core_rst_n,
  output logic       axi_domain_rst_early_n,
  output logic       axi_domain_rst_n,
  output logic [3:0] slice_rst_n
);

  // group clocks, group 0 is the top and group 1 + k slice k
  logic [4:0] scan_taps;

  mayapple_delay_chain u_delay_chain (
    .clk_in (scan_clk),
    .taps   (scan_taps)
  );

  mayapple_clock_select u_clock_select0 (
    .clk       (clk),
    .scan_clk  (scan_taps[0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_clk)
  );

  mayapple_clock_select u_clock_select1 (
    .clk       (clk),
    .scan_clk  (scan_taps[1]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (slice_clk[0])
  );

  mayapple_clock_select u_clock_select2 (
    .clk       (clk),
    .scan_clk  (scan_taps[2]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (slice_clk[1])
  );

  mayapple_clock_select u_clock_select3 (
    .clk       (clk),
    .scan_clk  (scan_taps[3]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (slice_clk[2])
  );

  mayapple_clock_select u_clock_select4 (
    .clk       (clk),
    .scan_clk  (scan_taps[4]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (slice_clk[3])
  );

  // AXI clock
  mayapple_clock_gate u_axi_clock_gate (
    .clk         (core_clk),
    .enable      (axi_clk_en),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  // reset synchronizers
  mayapple_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .rst_early_n (core_rst_early_n),
    .rst_n       (core_rst_n)
  );

  mayapple_reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .async_rst_n (axi_rst_n),
    .rst_early_n (axi_domain_rst_early_n),
    .rst_n       (axi_domain_rst_n)
  );

  // core reset, registered once more for each slice
  always_ff @(posedge core_clk) begin
    slice_rst_n <= {4{core_rst_n}};
  end

endmodule
