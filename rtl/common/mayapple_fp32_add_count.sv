module mayapple_fp32_add_count (
  input  logic [24:0] value,
  output logic [4:0]  leading_zeros
);

  // leading zeros by pairs
  logic [31:0] padded;
  logic [15:0] zero_2;
  logic [15:0] count_2;
  logic [7:0]  zero_4;
  logic [15:0] count_4;
  logic [3:1]  zero_8;
  logic [11:0] count_8;
  logic        upper_zero;
  logic [3:0]  upper_count;
  logic [3:0]  lower_count;

  assign padded = {value, 7'h7f};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      zero_2[i] = !padded[2*i+1] & !padded[2*i];
      count_2[i] = !padded[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      zero_4[i] = zero_2[2*i+1] & zero_2[2*i];
      count_4[2*i+:2] = zero_2[2*i+1] ? {1'b1, count_2[2*i]} : {1'b0, count_2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      count_8[3*i+:3] = zero_4[2*i+1] ? {1'b1, count_4[4*i+:2]} : {1'b0, count_4[4*i+2+:2]};
    end
    for (int i = 1; i < 4; i++) begin
      zero_8[i] = zero_4[2*i+1] & zero_4[2*i];
    end
    upper_zero = zero_8[3] & zero_8[2];
    upper_count = zero_8[3] ? {1'b1, count_8[8:6]} : {1'b0, count_8[11:9]};
    lower_count = zero_8[1] ? {1'b1, count_8[2:0]} : {1'b0, count_8[5:3]};
    leading_zeros = upper_zero ? {1'b1, lower_count} : {1'b0, upper_count};
  end

endmodule
