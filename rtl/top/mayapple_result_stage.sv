module mayapple_result_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,

  input  logic         slice_valid,
  input  logic [255:0] slice_data,
  input  logic [5:0]   slice_group,
  input  logic [39:0]  slice_addr,
  input  logic         slice_format,
  output logic         slice_credit,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [255:0] result_data,
  output logic [5:0]   result_group,
  output logic [39:0]  result_addr,
  output logic         result_format
);

  // beat addresses are 32-byte aligned, so the low five bits are not stored
  localparam int WIDTH = 256 + 6 + 35 + 1;

  logic [WIDTH-1:0] incoming;
  logic             pop;
  logic             output_free;

  assign incoming = {slice_format, slice_group, slice_addr[39:5], slice_data};
  assign pop = result_valid & result_ready;
  assign output_free = ~result_valid | pop;

  // the output register and four queued beats hold the slice's five credits
  logic [WIDTH-1:0] waiting [4];
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [2:0]       count;
  logic             queued;
  logic             enqueue;
  logic             dequeue;

  assign queued = count != 3'd0;
  assign dequeue = output_free & queued;
  assign enqueue = slice_valid & ~(output_free & ~queued);

  // every arriving beat is written to the slot at the tail, and only an enqueue moves the tail.
  // The slot is free whenever the slice sends, because its credits never exceed the free places,
  // and the slots' clock gates then do not wait for result_ready.
  for (genvar j = 0; j < 4; j++) begin : g_wait
    logic [WIDTH-1:0] stored;

    always_ff @(posedge clk) begin
      if (slice_valid && tail == 2'(j)) begin
        stored <= incoming;
      end
    end

    assign waiting[j] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (dequeue) begin
        head <= head + 2'd1;
      end
      if (enqueue) begin
        tail <= tail + 2'd1;
      end
      count <= count + 3'(enqueue) - 3'(dequeue);
    end
  end

  // output register
  logic [WIDTH-1:0] output_beat;

  always_ff @(posedge clk) begin
    if (output_free && (queued || slice_valid)) begin
      output_beat <= queued ? waiting[head] : incoming;
    end
  end

  assign {result_format, result_group, result_addr[39:5], result_data} = output_beat;
  assign result_addr[4:0] = 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      slice_credit <= 1'b0;
    end else begin
      result_valid <= rst_early_n & (~output_free | queued | slice_valid);
      slice_credit <= pop;
    end
  end

endmodule
