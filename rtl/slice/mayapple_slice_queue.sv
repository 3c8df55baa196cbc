module mayapple_slice_queue #(
  parameter int WIDTH = 86
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_request,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_request,
  input  logic             head_taken
);

  // while the queue is empty the edge register stands in as head, letting a request be
  // chosen in the cycle it arrives
  logic [WIDTH-1:0] slot [4];
  logic [3:0]       read_select;
  logic [1:0]       write_index;
  logic [2:0]       count;
  logic             empty;
  logic             push;
  logic             pop;

  assign empty = count == 3'd0;
  assign head_valid = !empty | in_valid;
  assign pop = !empty & head_taken;
  assign push = in_valid & !(empty & head_taken);

  always_comb begin
    head_request = {WIDTH{empty}} & in_request;
    for (int i = 0; i < 4; i++) begin
      head_request = head_request | ({WIDTH{!empty & read_select[i]}} & slot[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 4'b0001;
      write_index <= 2'd0;
      count <= 3'd0;
    end else begin
      if (pop) begin
        read_select <= {read_select[2:0], read_select[3]};
      end
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // every arriving request is written to the free slot and only a push moves the write
  // index, which keeps the late decision off the slot enables
  always_ff @(posedge clk) begin
    if (in_valid) begin
      slot[write_index] <= in_request;
    end
  end

endmodule
