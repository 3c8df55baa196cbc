module mayapple_slice_lane (
  input  logic        clk,
  input  logic        select_first,
  input  logic        select_sum,
  input  logic [1:0]  select_history,
  input  logic        select_memory,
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

  // partial sum operand
  logic [31:0] partial;

  assign partial = ({32{select_sum}} & sum)
                 | ({32{select_history[0]}} & history[0])
                 | ({32{select_history[1]}} & history[1])
                 | ({32{select_memory}} & memory_q)
                 | {select_first, 31'd0};

  mayapple_fp32_add u_add (
    .clk       (clk),
    .operand_a (addend),
    .operand_b (partial),
    .sum       (sum)
  );

endmodule
