module mayapple_bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  // a carry out of the fraction runs into the exponent and turns the largest values into
  // infinity
  logic nan;
  logic round_up;

  assign nan = (&value[30:23]) & (|value[22:0]);
  assign round_up = value[15] & ((|value[14:0]) | value[16]);
  assign rounded = nan ? 16'h7fc0 : value[31:16] + {15'd0, round_up};

endmodule
