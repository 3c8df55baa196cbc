module mayapple_slice_accumulator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         pass_valid,
  input  logic [4:0]   pass_entry,
  input  logic         pass_format,
  input  logic         pass_first,
  input  logic         pass_last,

  input  logic         in_valid,
  input  logic [255:0] in_data,

  output logic         result_valid,
  output logic         result_odd,
  output logic         result_format,
  output logic [255:0] result_sum
);

  typedef struct packed {
    logic       valid;
    logic [4:0] entry;
    logic [1:0] chunk;
    logic       last;
    logic       format;
  } pass_t;

  // chunk sequence
  pass_t      read_pass;
  logic       read_first;
  logic       sequence_active;
  logic [4:0] sequence_entry;
  logic [1:0] sequence_chunk;
  logic       sequence_format;
  logic       sequence_first;
  logic       sequence_last;

  always_comb begin
    if (pass_valid) begin
      read_pass.valid = 1'b1;
      read_pass.entry = pass_entry;
      read_pass.chunk = 2'd0;
      read_first = pass_first;
      read_pass.last = pass_last;
      read_pass.format = pass_format;
    end else begin
      read_pass.valid = sequence_active;
      read_pass.entry = sequence_entry;
      read_pass.chunk = sequence_chunk;
      read_first = sequence_first;
      read_pass.last = sequence_last;
      read_pass.format = sequence_format;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
    end else if (pass_valid) begin
      sequence_active <= 1'b1;
    end else if (sequence_active) begin
      sequence_active <= sequence_format & (sequence_chunk != 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_valid) begin
      sequence_entry <= pass_entry;
      sequence_chunk <= 2'd1;
      sequence_format <= pass_format;
      sequence_first <= pass_first;
      sequence_last <= pass_last;
    end else begin
      sequence_chunk <= sequence_chunk + 2'd1;
    end
  end

  // pass pipeline
  pass_t select_pass;
  logic  select_pass_first;
  pass_t add_pass;
  pass_t middle_pass;
  pass_t sum_pass;
  logic       history_valid;
  logic [6:0] history_place;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_pass.valid <= 1'b0;
      add_pass.valid <= 1'b0;
      middle_pass.valid <= 1'b0;
      sum_pass.valid <= 1'b0;
      history_valid <= 1'b0;
    end else begin
      select_pass <= read_pass;
      add_pass <= select_pass;
      middle_pass <= add_pass;
      sum_pass <= middle_pass;
      history_valid <= sum_pass.valid;
    end
  end

  always_ff @(posedge clk) begin
    select_pass_first <= read_first;
    history_place <= {sum_pass.entry, sum_pass.chunk};
  end

  // partial sum source
  // passes of one chunk are an even number of cycles apart, so a result returns to stage A
  // from the sum register after two cycles, from the history after four, and from the
  // memory after six or more
  logic [7:0]  select_first;
  logic [31:0] select_sum;
  logic [31:0] select_history;
  logic [31:0] select_memory;

  logic [6:0] select_place;
  logic       distance_two;
  logic       distance_four;

  assign select_place = {select_pass.entry, select_pass.chunk};
  assign distance_two = middle_pass.valid & ({middle_pass.entry, middle_pass.chunk} == select_place);
  assign distance_four = history_valid & (history_place == select_place);

  // one select flop per lane and byte, kept apart so that synthesis does not merge the copies
  for (genvar c = 0; c < 32; c++) begin : g_select
    (* keep *) always_ff @(posedge clk) begin
      select_sum[c] <= !select_pass_first & distance_two;
      select_history[c] <= !select_pass_first & !distance_two & distance_four;
      select_memory[c] <= !select_pass_first & !distance_two & !distance_four;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_select_first
    (* keep *) always_ff @(posedge clk) begin
      select_first[i] <= select_pass_first;
    end
  end

  // addend source
  // a BF16 beat is held while its second half and the next beat pass the lanes
  logic [255:0] hold;
  logic         addend_wide;
  logic         addend_input_low;
  logic         addend_hold_low;
  logic         addend_hold_high;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      hold <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    addend_wide <= !select_pass.format;
    addend_input_low <= select_pass.format & (select_pass.chunk == 2'd0);
    addend_hold_low <= select_pass.format & (select_pass.chunk == 2'd2);
    addend_hold_high <= select_pass.format & select_pass.chunk[0];
  end

  // partial-sum memories
  logic [63:0]  memory_read [4];
  logic [255:0] lane_sum;

  for (genvar j = 0; j < 4; j++) begin : g_memory
    mayapple_psum_ram u_ram (
      .clk           (clk),
      .test_mode     (test_mode),
      .read_enable   (read_pass.valid & !read_first),
      .read_address  ({read_pass.entry, read_pass.chunk}),
      .read_data     (memory_read[j]),
      .write_enable  (sum_pass.valid),
      .write_address ({sum_pass.entry, sum_pass.chunk}),
      .write_data    (lane_sum[64*j +: 64])
    );
  end

  // lanes
  for (genvar i = 0; i < 8; i++) begin : g_lane
    logic [31:0] addend;

    assign addend = ({32{addend_wide}} & in_data[32*i +: 32])
                  | ({32{addend_input_low}} & {in_data[16*i +: 16], 16'd0})
                  | ({32{addend_hold_low}} & {hold[16*i +: 16], 16'd0})
                  | ({32{addend_hold_high}} & {hold[128 + 16*i +: 16], 16'd0});

    mayapple_slice_lane u_lane (
      .clk            (clk),
      .select_first   (select_first[i]),
      .select_sum     (select_sum[4*i +: 4]),
      .select_history (select_history[4*i +: 4]),
      .select_memory  (select_memory[4*i +: 4]),
      .addend         (addend),
      .memory_data    (memory_read[i / 2][32*(i % 2) +: 32]),
      .sum            (lane_sum[32*i +: 32])
    );
  end

  // results of the last member
  assign result_valid = sum_pass.valid & sum_pass.last;
  assign result_odd = sum_pass.chunk[0];
  assign result_format = sum_pass.format;
  assign result_sum = lane_sum;

endmodule
