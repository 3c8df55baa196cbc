module mayapple_slice_pick #(
  parameter int WIDTH = 8
) (
  input  logic [31:0]         select,
  input  logic [32*WIDTH-1:0] values,
  output logic [WIDTH-1:0]    picked
);

  // one-hot AND-OR
  always_comb begin
    for (int b = 0; b < WIDTH; b++) begin
      logic [31:0] column;
      for (int e = 0; e < 32; e++) begin
        column[e] = select[e] & values[WIDTH*e + b];
      end
      picked[b] = |column;
    end
  end

endmodule
