module mayapple_clock_select (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic shift;
  logic shift_n;

  AND2x2_ASAP7_75t_R u_shift (
    .A (test_mode),
    .B (scan_en),
    .Y (shift)
  );

  NAND2x1_ASAP7_75t_R u_shift_n (
    .A (test_mode),
    .B (scan_en),
    .Y (shift_n)
  );

  // a plain and-or is enough because the select changes only while both clocks are held low
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (scan_clk),
    .A2 (shift),
    .B1 (clk),
    .B2 (shift_n),
    .Y  (clk_out)
  );

endmodule
