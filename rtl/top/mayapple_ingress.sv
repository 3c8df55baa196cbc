module mayapple_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         test_mode,

  input  logic         contrib_valid,
  output logic         contrib_ready,
  input  logic [255:0] contrib_data,
  input  logic [4:0]   contrib_port,
  input  logic [5:0]   contrib_group,
  input  logic [39:5]  contrib_addr,
  input  logic         contrib_last,

  input  logic         table_clk,
  input  logic         table_write_enable,
  input  logic [5:0]   table_write_address,
  input  logic [63:0]  table_write_data,
  input  logic [63:0]  table_write_mask,
  input  logic         table_read_request,
  input  logic [5:0]   table_read_address,
  output logic [63:0]  table_read_word,

  output logic [3:0]   request_valid,
  output logic [2:0]   request_id,
  output logic [4:0]   request_entry,
  output logic [33:0]  request_line,
  output logic [4:0]   request_port,
  output logic [5:0]   request_group,
  output logic [31:0]  request_mask,
  output logic         request_format,
  output logic         request_enable,
  output logic         request_stale,

  input  logic [3:0]   decision_valid,
  input  logic [11:0]  decision_id,
  input  logic [3:0]   decision_park,
  input  logic [19:0]  decision_entry,
  input  logic [3:0]   lapse_valid,
  input  logic [11:0]  lapse_id,
  input  logic [19:0]  lapse_entry,

  input  logic         admit_valid,
  input  logic         admit_release,
  input  logic [1:0]   admit_slice,
  input  logic [2:0]   admit_id,
  input  logic [4:0]   admit_entry,
  input  logic         void_valid,

  input  logic [3:0]   free_valid,
  input  logic [4:0]   free_entry,

  output logic [255:0] stream_data,
  output logic         malformed
);

  typedef enum logic [1:0] {
    IDLE,
    FIRST,
    BROKEN
  } pairing_t;

  // pin registers
  logic         pin_valid;
  logic [255:0] pin_data;
  logic [4:0]   pin_port;
  logic [5:0]   pin_group;
  logic [33:0]  pin_line;
  logic         pin_upper;
  logic         pin_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= contrib_valid & contrib_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= contrib_data;
    pin_port <= contrib_port;
    pin_group <= contrib_group;
    pin_line <= contrib_addr[39:6];
    pin_upper <= contrib_addr[5];
    pin_last <= contrib_last;
  end

  // beat pairing
  pairing_t pairing;
  pairing_t pairing_next;
  logic     starts;
  logic     pair_good;
  logic     completes;
  logic     discard;
  logic     malformed_now;

  logic [4:0]  first_port;
  logic [5:0]  first_group;
  logic [33:0] first_line;
  logic [1:0]  first_slice;
  logic [4:0]  first_entry;
  logic [2:0]  fill_id;
  logic [2:0]  allocate_id;

  assign starts = pin_valid & (pairing == IDLE) & ~pin_last & ~pin_upper;
  assign pair_good = pin_last & pin_upper & (pin_port == first_port) & (pin_group == first_group) & (pin_line == first_line);
  assign completes = pin_valid & (pairing == FIRST) & pair_good;
  assign discard = pin_valid & (pairing == FIRST) & ~pair_good;
  assign malformed_now = pin_valid & pin_last & ~completes;

  always_comb begin
    pairing_next = pairing;
    if (pin_valid) begin
      if (pin_last) begin
        pairing_next = IDLE;
      end else if (pairing == IDLE && !pin_upper) begin
        pairing_next = FIRST;
      end else begin
        pairing_next = BROKEN;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairing <= IDLE;
      malformed <= 1'b0;
    end else begin
      pairing <= pairing_next;
      malformed <= malformed_now;
    end
  end

  // hash of the line address
  logic [6:0] hash;

  assign hash = pin_line[6:0] ^ pin_line[13:7] ^ pin_line[20:14] ^ pin_line[27:21] ^ {1'b0, pin_line[33:28]};

  always_ff @(posedge clk) begin
    if (starts) begin
      first_port <= pin_port;
      first_group <= pin_group;
      first_line <= pin_line;
      first_slice <= hash[1:0];
      first_entry <= hash[6:2];
      fill_id <= allocate_id;
    end
  end

  // group table copy
  logic        shared_read;
  logic        table_fresh;
  logic        shared_fresh;
  logic [63:0] table_data;
  logic [33:0] table_hold;
  logic [33:0] table_entry;

  // register reads use the read port of copy 0 in cycles without a beat 0
  assign shared_read = table_read_request & ~starts;

  mayapple_table_ram u_table (
    .read_clk      (clk),
    .read_enable   (starts | shared_read),
    .read_address  (starts ? pin_group : table_read_address),
    .read_data     (table_data),
    .write_clk     (table_clk),
    .write_enable  (table_write_enable),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .write_mask    (table_write_mask),
    .test_mode     (test_mode)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_fresh <= 1'b0;
    end else begin
      table_fresh <= starts;
    end
  end

  // kept out of the core reset because a register read accepted before it still needs its word
  always_ff @(posedge clk) begin
    shared_fresh <= shared_read;
  end

  always_ff @(posedge clk) begin
    if (table_fresh) begin
      table_hold <= table_data[33:0];
    end
    if (shared_fresh) begin
      table_read_word <= table_data;
    end
  end

  assign table_entry = table_fresh ? table_data[33:0] : table_hold;

  // request credits
  // each slice takes four requests of this stream, one per place in its request queue, and
  // a credit comes back with the decision, or for a grant with its admission or lapse
  logic [2:0] credit [4];
  logic [3:0] credit_back_decision;
  logic [3:0] credit_back_transfer;
  logic [3:0] credit_taken;

  assign credit_back_decision = decision_valid;
  assign credit_back_transfer = lapse_valid | ((admit_valid & !admit_release) ? 4'(1 << admit_slice) : 4'd0);

  // requests waiting for a credit, in completion order
  // Four places are enough. The head waits only while its slice holds four requests of this
  // stream, and their contributions keep four of the eight buffer entries until the credits
  // come back.
  typedef struct packed {
    logic [1:0]  slice;
    logic [2:0]  id;
    logic [4:0]  entry;
    logic [33:0] line;
    logic [4:0]  port;
    logic [5:0]  group;
    logic [31:0] mask;
    logic        format;
    logic        enable;
  } request_t;

  request_t   completed;
  request_t   wait_slot [4];
  request_t   wait_head;
  logic [1:0] wait_read;
  logic [1:0] wait_write;
  logic [2:0] wait_count;
  logic       send_waiting;
  logic       send_completed;
  logic       wait_push;

  assign completed = '{slice: first_slice, id: fill_id, entry: first_entry, line: first_line, port: first_port,
                       group: first_group, mask: table_entry[31:0], format: table_entry[32], enable: table_entry[33]};
  assign wait_head = wait_slot[wait_read];
  assign send_waiting = (wait_count != 3'd0) & (credit[wait_head.slice] != 3'd0);
  assign send_completed = completes & (wait_count == 3'd0) & (credit[first_slice] != 3'd0);
  assign wait_push = completes & !send_completed;
  assign credit_taken = send_waiting ? 4'(1 << wait_head.slice) : (send_completed ? 4'(1 << first_slice) : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_read <= 2'd0;
      wait_write <= 2'd0;
      wait_count <= 3'd0;
      for (int k = 0; k < 4; k++) begin
        credit[k] <= 3'd4;
      end
    end else begin
      if (send_waiting) begin
        wait_read <= wait_read + 2'd1;
      end
      if (wait_push) begin
        wait_write <= wait_write + 2'd1;
      end
      wait_count <= wait_count + {2'd0, wait_push} - {2'd0, send_waiting};
      for (int k = 0; k < 4; k++) begin
        credit[k] <= credit[k] - {2'd0, credit_taken[k]} + {2'd0, credit_back_decision[k]}
                   + {2'd0, credit_back_transfer[k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wait_push) begin
      wait_slot[wait_write] <= completed;
    end
  end

  // waiting requests marked by a free
  // The mark is made one cycle before the free acts in the slice. The slice then already holds
  // every request sent before, and a request that joins the queue in this cycle is left unmarked.
  logic [3:0] wait_freed;
  logic [3:0] wait_stale;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      wait_freed[i] = free_valid[wait_slot[i].slice] & (wait_slot[i].entry == free_entry);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (wait_push && wait_write == 2'(i)) begin
        wait_stale[i] <= 1'b0;
      end else begin
        wait_stale[i] <= wait_stale[i] | wait_freed[i];
      end
    end
  end

  // request toward the hashed slice
  request_t sent;

  assign sent = send_waiting ? wait_head : completed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 4'b0000;
    end else begin
      request_valid <= credit_taken;
    end
  end

  always_ff @(posedge clk) begin
    request_id <= sent.id;
    request_entry <= sent.entry;
    request_line <= sent.line;
    request_port <= sent.port;
    request_group <= sent.group;
    request_mask <= sent.mask;
    request_format <= sent.format;
    request_enable <= sent.enable;
    request_stale <= send_waiting & (wait_stale[wait_read] | wait_freed[wait_read]);
  end

  // contribution buffer, park engine and staging
  logic space;

  mayapple_contribution_buffer u_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .write_enable   (starts | (pin_valid & (pairing == FIRST))),
    .write_index    (starts ? {allocate_id, 1'b0} : {fill_id, 1'b1}),
    .write_data     (pin_data),
    .allocate       (starts),
    .allocate_id    (allocate_id),
    .discard        (discard),
    .discard_id     (fill_id),
    .space          (space),
    .decision_valid (decision_valid),
    .decision_id    (decision_id),
    .decision_park  (decision_park),
    .decision_entry (decision_entry),
    .lapse_valid    (lapse_valid),
    .lapse_id       (lapse_id),
    .lapse_entry    (lapse_entry),
    .admit_valid    (admit_valid),
    .admit_release  (admit_release),
    .admit_slice    (admit_slice),
    .admit_id       (admit_id),
    .admit_entry    (admit_entry),
    .void_valid     (void_valid),
    .stream_data    (stream_data)
  );

  // one free entry is enough, because of two successive beats at most one opens a contribution.
  // With no entry free, a beat that follows beat 0 is still taken every second cycle.
  logic follows_first;

  assign follows_first = (pairing_next == FIRST) & ~contrib_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      contrib_ready <= 1'b0;
    end else begin
      contrib_ready <= rst_early_n & (space | follows_first);
    end
  end

endmodule
