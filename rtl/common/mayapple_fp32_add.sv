module mayapple_fp32_add (
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] sum
);

  // unpack, subnormals as zero
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        fraction_a_zero;
  logic        fraction_b_zero;
  logic        nan_a;
  logic        nan_b;
  logic        inf_a;
  logic        inf_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic        subtract;

  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign fraction_a_zero = operand_a[22:0] == 23'd0;
  assign fraction_b_zero = operand_b[22:0] == 23'd0;
  assign nan_a = &exponent_a & !fraction_a_zero;
  assign nan_b = &exponent_b & !fraction_b_zero;
  assign inf_a = &exponent_a & fraction_a_zero;
  assign inf_b = &exponent_b & fraction_b_zero;
  assign significand_a = (exponent_a == 8'd0) ? 24'd0 : {1'b1, operand_a[22:0]};
  assign significand_b = (exponent_b == 8'd0) ? 24'd0 : {1'b1, operand_b[22:0]};
  assign subtract = operand_a[31] ^ operand_b[31];

  // order by exponent
  logic        a_first;
  logic [7:0]  distance_ab;
  logic [7:0]  distance_ba;
  logic [7:0]  distance;
  logic [23:0] first_significand;
  logic [23:0] second_significand;
  logic [7:0]  first_exponent;
  logic        first_sign;

  assign a_first = exponent_a >= exponent_b;
  assign distance_ab = exponent_a - exponent_b;
  assign distance_ba = exponent_b - exponent_a;
  assign distance = a_first ? distance_ab : distance_ba;
  assign first_significand = a_first ? significand_a : significand_b;
  assign second_significand = a_first ? significand_b : significand_a;
  assign first_exponent = a_first ? exponent_a : exponent_b;
  assign first_sign = a_first ? operand_a[31] : operand_b[31];

  // align with guard, round and sticky
  // the sticky bit comes from a mask of the shift amount and does not wait for the shifter
  logic [4:0]  shift;
  logic [25:0] shifted;
  logic [23:0] sticky_mask;
  logic        sticky;

  assign shift = (distance > 8'd31) ? 5'd31 : distance[4:0];
  assign shifted = {second_significand, 2'b00} >> shift;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      sticky_mask[i] = shift > 5'(i + 2);
    end
  end

  assign sticky = |(second_significand & sticky_mask);

  // near path differences
  // formed from the unordered operands to run beside the exponent compare
  logic        exponents_equal;
  logic        a_above;
  logic        b_above;
  logic [24:0] equal_difference;
  logic [23:0] equal_reverse;
  logic [24:0] a_above_difference;
  logic [24:0] b_above_difference;
  logic        near_negative;
  logic [24:0] near_magnitude;

  assign exponents_equal = exponent_a == exponent_b;
  assign a_above = exponent_a == exponent_b + 8'd1;
  assign b_above = exponent_b == exponent_a + 8'd1;
  assign equal_difference = {1'b0, significand_a} - {1'b0, significand_b};
  assign equal_reverse = significand_b - significand_a;
  assign a_above_difference = {significand_a, 1'b0} - {1'b0, significand_b};
  assign b_above_difference = {significand_b, 1'b0} - {1'b0, significand_a};
  assign near_negative = exponents_equal & equal_difference[24];

  always_comb begin
    if (a_above) begin
      near_magnitude = a_above_difference;
    end else if (b_above) begin
      near_magnitude = b_above_difference;
    end else if (near_negative) begin
      near_magnitude = {equal_reverse, 1'b0};
    end else begin
      near_magnitude = {equal_difference[23:0], 1'b0};
    end
  end

  // stage A register
  logic [23:0] first_significand_q;
  logic [26:0] aligned_q;
  logic [7:0]  first_exponent_q;
  logic        first_sign_q;
  logic        subtract_q;
  logic        near_q;
  logic        near_equal_q;
  logic [24:0] near_magnitude_q;
  logic        near_sign_q;
  logic        nan_q;
  logic        inf_q;

  always_ff @(posedge clk) begin
    first_significand_q <= first_significand;
    aligned_q <= {shifted, sticky};
    first_exponent_q <= first_exponent;
    first_sign_q <= first_sign;
    subtract_q <= subtract;
    near_q <= subtract & (exponents_equal | a_above | b_above);
    near_equal_q <= exponents_equal;
    near_magnitude_q <= near_magnitude;
    near_sign_q <= first_sign ^ near_negative;
    nan_q <= nan_a | nan_b | (inf_a & inf_b & subtract);
    inf_q <= inf_a | inf_b;
  end

  // far path sum
  // all three normalizations are rounded in parallel, because the top bits of the sum
  // arrive last
  logic [27:0] far_total;
  logic [22:0] fraction [3];
  logic        round_guard [3];
  logic        round_sticky [3];

  assign far_total = subtract_q ? {1'b0, first_significand_q, 3'b000} - {1'b0, aligned_q}
                                : {1'b0, first_significand_q, 3'b000} + {1'b0, aligned_q};

  assign fraction[0] = far_total[26:4];
  assign round_guard[0] = far_total[3];
  assign round_sticky[0] = |far_total[2:0];
  assign fraction[1] = far_total[25:3];
  assign round_guard[1] = far_total[2];
  assign round_sticky[1] = |far_total[1:0];
  assign fraction[2] = far_total[24:2];
  assign round_guard[2] = far_total[1];
  assign round_sticky[2] = far_total[0];

  // exponent candidates
  logic [7:0] exponent_down;
  logic [7:0] exponent_up;
  logic [7:0] exponent_up_two;
  logic       overflow_up;
  logic       overflow_up_two;

  assign exponent_down = first_exponent_q - 8'd1;
  assign exponent_up = first_exponent_q + 8'd1;
  assign exponent_up_two = first_exponent_q + 8'd2;
  assign overflow_up = first_exponent_q >= 8'd254;
  assign overflow_up_two = first_exponent_q >= 8'd253;

  logic [31:0] far_candidate [3];

  for (genvar i = 0; i < 3; i++) begin : g_round
    logic        round_up;
    logic        round_carry;
    logic [22:0] rounded;
    logic [7:0]  exponent;
    logic        overflow;

    // round to nearest even
    assign round_up = round_guard[i] & (round_sticky[i] | fraction[i][0]);
    assign round_carry = round_up & (&fraction[i]);
    assign rounded = fraction[i] + {22'd0, round_up};

    if (i == 0) begin : g_carry
      assign exponent = round_carry ? exponent_up_two : exponent_up;
      assign overflow = round_carry ? overflow_up_two : overflow_up;
    end else if (i == 1) begin : g_top
      assign exponent = round_carry ? exponent_up : first_exponent_q;
      assign overflow = round_carry & overflow_up;
    end else begin : g_down
      assign exponent = round_carry ? first_exponent_q : exponent_down;
      assign overflow = 1'b0;
    end

    assign far_candidate[i] = overflow ? {first_sign_q, 8'hff, 23'd0} : {first_sign_q, exponent, rounded};
  end

  logic [31:0] far_result;

  always_comb begin
    if (!first_significand_q[23]) begin
      far_result = {first_sign_q, 31'd0};
    end else if (far_total[27]) begin
      far_result = far_candidate[0];
    end else if (far_total[26]) begin
      far_result = far_candidate[1];
    end else begin
      far_result = far_candidate[2];
    end
  end

  // near path normalize
  logic [4:0]  leading_zeros;
  logic [22:0] near_fraction;
  logic [8:0]  near_exponent;
  logic [31:0] near_result;

  mayapple_fp32_add_count u_count (
    .value         (near_magnitude_q),
    .leading_zeros (leading_zeros)
  );

  assign near_fraction = 23'(near_magnitude_q << leading_zeros >> 1);
  assign near_exponent = {1'b0, first_exponent_q} - {4'd0, leading_zeros};

  always_comb begin
    if (near_magnitude_q == 25'd0) begin
      near_result = 32'd0;
    end else if (near_exponent[8] || near_exponent == 9'd0) begin
      near_result = {near_sign_q, 31'd0};
    end else begin
      near_result = {near_sign_q, near_exponent[7:0], near_fraction};
    end
  end

  // stage B register
  logic use_near;

  assign use_near = near_q & (near_equal_q | !near_magnitude_q[24]);

  always_ff @(posedge clk) begin
    if (nan_q) begin
      sum <= 32'h7fc0_0000;
    end else if (inf_q) begin
      sum <= {first_sign_q, 8'hff, 23'd0};
    end else if (use_near) begin
      sum <= near_result;
    end else begin
      sum <= far_result;
    end
  end

endmodule
