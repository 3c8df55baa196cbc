module mayapple_slice_first (
  input  logic [31:0] value,
  output logic        found,
  output logic [4:0]  index
);

  // lowest set bit by pairs
  logic [15:0] any_2;
  logic [15:0] index_2;
  logic [7:0]  any_4;
  logic [15:0] index_4;
  logic [3:0]  any_8;
  logic [11:0] index_8;
  logic [1:0]  any_16;
  logic [7:0]  index_16;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      any_2[i] = value[2*i] | value[2*i+1];
      index_2[i] = !value[2*i];
    end
    for (int i = 0; i < 8; i++) begin
      any_4[i] = any_2[2*i] | any_2[2*i+1];
      index_4[2*i+:2] = any_2[2*i] ? {1'b0, index_2[2*i]} : {1'b1, index_2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      any_8[i] = any_4[2*i] | any_4[2*i+1];
      index_8[3*i+:3] = any_4[2*i] ? {1'b0, index_4[4*i+:2]} : {1'b1, index_4[4*i+2+:2]};
    end
    for (int i = 0; i < 2; i++) begin
      any_16[i] = any_8[2*i] | any_8[2*i+1];
      index_16[4*i+:4] = any_8[2*i] ? {1'b0, index_8[6*i+:3]} : {1'b1, index_8[6*i+3+:3]};
    end
    found = any_16[0] | any_16[1];
    index = any_16[0] ? {1'b0, index_16[3:0]} : {1'b1, index_16[7:4]};
  end

endmodule
