module mayapple_slice_result (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sum_valid,
  input  logic         sum_odd,
  input  logic         sum_format,
  input  logic [255:0] sum,

  input  logic         line_valid,
  input  logic [33:0]  line,
  input  logic [5:0]   line_group,
  input  logic         line_format,

  input  logic         reserve,
  input  logic         cancel,
  output logic         space,

  input  logic         credit,
  output logic         result_valid,
  output logic [255:0] result_data,
  output logic [5:0]   result_group,
  output logic [39:0]  result_addr,
  output logic         result_format
);

  // BF16 rounding
  logic [127:0] rounded;
  logic [127:0] rounded_low;
  logic         beat_write;
  logic [255:0] beat_data;

  for (genvar i = 0; i < 8; i++) begin : g_round
    mayapple_bf16_round u_round (
      .value   (sum[32*i +: 32]),
      .rounded (rounded[16*i +: 16])
    );
  end

  always_ff @(posedge clk) begin
    if (sum_valid && sum_format && !sum_odd) begin
      rounded_low <= rounded;
    end
  end

  assign beat_write = sum_valid & (!sum_format | sum_odd);
  assign beat_data = sum_format ? {rounded, rounded_low} : sum;

  // result queue, five lines
  // a place is held from its issue cycle to the cycle that sends beat 1, nine cycles in FP32,
  // and last members issue every two cycles at full rate, so five places are needed
  // five credits cover the five-cycle round trip through the top's result stage
  // a beat goes straight to the output register when nothing waits in the queue
  // beat slot 2n + b holds beat b of line slot n
  logic [255:0] beat_slot [10];
  logic [33:0]  line_slot [5];
  logic [5:0]   group_slot [5];
  logic         format_slot [5];
  logic [3:0]   write_index;
  logic [3:0]   read_index;
  logic [2:0]   line_index;
  logic [3:0]   stored;
  logic [2:0]   credits;
  logic [2:0]   reserved;
  logic         empty;
  logic         send;
  logic         bypass;
  logic         store;
  logic         line_done;

  assign empty = stored == 4'd0;
  assign send = (!empty | beat_write) & (credits != 3'd0);
  assign bypass = send & empty;
  assign store = beat_write & !bypass;
  assign line_done = send & read_index[0];
  assign space = reserved != 3'd5;

  always_ff @(posedge clk) begin
    if (store) begin
      beat_slot[write_index] <= beat_data;
    end
    if (line_valid) begin
      line_slot[line_index] <= line;
      group_slot[line_index] <= line_group;
      format_slot[line_index] <= line_format;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 4'd0;
      read_index <= 4'd0;
      line_index <= 3'd0;
      stored <= 4'd0;
      credits <= 3'd5;
      reserved <= 3'd0;
    end else begin
      if (beat_write) begin
        write_index <= (write_index == 4'd9) ? 4'd0 : write_index + 4'd1;
      end
      if (send) begin
        read_index <= (read_index == 4'd9) ? 4'd0 : read_index + 4'd1;
      end
      if (line_valid) begin
        line_index <= (line_index == 3'd4) ? 3'd0 : line_index + 3'd1;
      end
      stored <= stored + {3'd0, store} - {3'd0, send & !bypass};
      credits <= credits + {2'd0, credit} - {2'd0, send};
      reserved <= reserved + {2'd0, reserve} - {2'd0, cancel} - {2'd0, line_done};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_group <= 6'd0;
      result_addr <= 40'd0;
      result_format <= 1'b0;
    end else if (send) begin
      result_group <= group_slot[read_index[3:1]];
      result_addr <= {line_slot[read_index[3:1]], read_index[0], 5'd0};
      result_format <= format_slot[read_index[3:1]];
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      result_data <= bypass ? beat_data : beat_slot[read_index];
    end
  end

endmodule
