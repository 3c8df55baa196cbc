module mayapple_slice_queue #(
  parameter int WIDTH = 81
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [4:0]       in_entry,
  input  logic             in_stale,
  input  logic [WIDTH-1:0] in_request,
  output logic             head_valid,
  output logic [4:0]       head_entry,
  output logic [WIDTH-1:0] head_request,
  output logic             head_stale,
  output logic             head_waiting,
  input  logic             head_taken,
  input  logic             free_valid,
  input  logic [4:0]       free_entry
);

  // while the queue is empty the edge register stands in as head, letting a request be
  // chosen in the cycle it arrives
  logic [WIDTH-1:0] slot [4];
  logic [4:0]       slot_entry [4];
  logic [3:0]       slot_stale;
  logic [3:0]       read_select;
  logic [1:0]       write_index;
  logic [2:0]       count;
  logic             empty;
  logic             push;
  logic             pop;

  assign empty = count == 3'd0;
  assign head_valid = !empty | in_valid;
  assign head_waiting = !empty;
  assign pop = !empty & head_taken;
  assign push = in_valid & !(empty & head_taken);

  always_comb begin
    head_entry = {5{empty}} & in_entry;
    head_request = {WIDTH{empty}} & in_request;
    for (int i = 0; i < 4; i++) begin
      head_entry = head_entry | ({5{!empty & read_select[i]}} & slot_entry[i]);
      head_request = head_request | ({WIDTH{!empty & read_select[i]}} & slot[i]);
    end
  end

  // requests marked by a free
  // a free of a flushed entry marks every request for that entry that is already in the
  // slice, including the one in the edge register and a head chosen in the same cycle, and
  // a request may arrive marked by the top when the free found it waiting there
  logic [3:0] slot_freed;
  logic       in_freed;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_freed[i] = free_valid & (slot_entry[i] == free_entry);
    end
  end

  assign in_freed = in_stale | (free_valid & (in_entry == free_entry));
  assign head_stale = empty ? in_freed : |(read_select & (slot_stale | slot_freed));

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
    for (int i = 0; i < 4; i++) begin
      if (in_valid && write_index == 2'(i)) begin
        slot[i] <= in_request;
        slot_entry[i] <= in_entry;
        slot_stale[i] <= in_freed;
      end else begin
        slot_stale[i] <= slot_stale[i] | slot_freed[i];
      end
    end
  end

endmodule
