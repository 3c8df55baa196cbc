module mayapple_delay_chain #(
  parameter int TAPS = 5,
  parameter int CELLS_PER_TAP = 10
) (
  input  logic            clk_in,
  output logic [TAPS-1:0] taps
);

  localparam int CELLS = (TAPS - 1) * CELLS_PER_TAP;

  logic [CELLS:0] chain;

  assign chain[0] = clk_in;

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    HB4xp67_ASAP7_75t_R u_delay (
      .A (chain[i]),
      .Y (chain[i+1])
    );
  end

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    assign taps[t] = chain[t*CELLS_PER_TAP];
  end

endmodule
