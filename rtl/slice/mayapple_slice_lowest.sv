module mayapple_slice_lowest (
  input  logic [31:0] value,
  output logic        found,
  output logic [31:0] select
);

  // prefix OR
  logic [31:0] prefix [6];

  always_comb begin
    prefix[0] = value;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (i >= (1 << level)) begin
          prefix[level+1][i] = prefix[level][i] | prefix[level][i - (1 << level)];
        end else begin
          prefix[level+1][i] = prefix[level][i];
        end
      end
    end
  end

  assign found = prefix[5][31];
  assign select = value & ~{prefix[5][30:0], 1'b0};

endmodule
