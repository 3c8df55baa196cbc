module mayapple_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_early_n,
  output logic rst_n
);

  logic [1:0] sync;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      sync <= 2'b00;
    end else begin
      sync <= {sync[0], 1'b1};
    end
  end

  // two plain flops retime the assertion too, because no synchronous reset may see the pin edge
  always_ff @(posedge clk) begin
    rst_early_n <= sync[1];
    rst_n <= rst_early_n;
  end

endmodule
