module mayapple_slice_lane (
  input  logic        clk,
  input  logic        select_first,
  input  logic [3:0]  select_sum,
  input  logic [3:0]  select_history,
  input  logic [3:0]  select_memory,
  input  logic [31:0] addend,
  input  logic [31:0] memory_data,
  output logic [31:0] sum
);

  // history and memory word
  logic [31:0] history [2];
  logic [31:0] memory_q;

  always_ff @(posedge clk) begin
    history[0] <= sum;
    history[1] <= history[0];
    memory_q <= memory_data;
  end

  // partial sum operand, one select copy per byte
  logic [31:0] partial;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      partial[8*b +: 8] = ({8{select_sum[b]}} & sum[8*b +: 8])
                        | ({8{select_history[b]}} & history[1][8*b +: 8])
                        | ({8{select_memory[b]}} & memory_q[8*b +: 8]);
    end
    partial[31] = partial[31] | select_first;
  end

  mayapple_fp32_add u_add (
    .clk       (clk),
    .operand_a (addend),
    .operand_b (partial),
    .sum       (sum)
  );

endmodule
