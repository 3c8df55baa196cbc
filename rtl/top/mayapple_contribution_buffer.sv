module mayapple_contribution_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         write_enable,
  input  logic [2:0]   write_index,
  input  logic [255:0] write_data,
  input  logic         allocate,
  output logic [1:0]   allocate_id,
  input  logic         discard,
  input  logic [1:0]   discard_id,
  output logic         space,

  input  logic [3:0]   decision_valid,
  input  logic [7:0]   decision_id,
  input  logic [3:0]   decision_park,
  input  logic [19:0]  decision_entry,
  input  logic [3:0]   lapse_valid,
  input  logic [7:0]   lapse_id,
  input  logic [19:0]  lapse_entry,

  input  logic         admit_valid,
  input  logic         admit_release,
  input  logic [1:0]   admit_slice,
  input  logic [1:0]   admit_id,
  input  logic [4:0]   admit_entry,

  output logic [255:0] stream_data
);

  logic [255:0] beats [8];
  logic [3:0]   busy;
  logic [3:0]   parked;
  logic [3:0]   written;
  logic [6:0]   slot [4];

  // beat storage, index {id, beat}
  for (genvar j = 0; j < 8; j++) begin : g_beat
    logic [255:0] stored;

    always_ff @(posedge clk) begin
      if (write_enable && write_index == 3'(j)) begin
        stored <= write_data;
      end
    end

    assign beats[j] = stored;
  end

  // allocation of the lowest free entry
  always_comb begin
    allocate_id = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (!busy[i]) begin
        allocate_id = 2'(i);
      end
    end
  end

  // decisions and lapsed grants
  logic [3:0] mark_park;
  logic [6:0] mark_slot [4];
  logic [3:0] drop;

  always_comb begin
    mark_park = '0;
    drop = '0;
    for (int i = 0; i < 4; i++) begin
      mark_slot[i] = slot[i];
      for (int k = 0; k < 4; k++) begin
        if (decision_valid[k] && decision_id[2*k +: 2] == 2'(i)) begin
          if (decision_park[k]) begin
            mark_park[i] = 1'b1;
            mark_slot[i] = {2'(k), decision_entry[5*k +: 5]};
          end else begin
            drop[i] = 1'b1;
          end
        end
        if (lapse_valid[k] && lapse_id[2*k +: 2] == 2'(i)) begin
          mark_park[i] = 1'b1;
          mark_slot[i] = {2'(k), lapse_entry[5*k +: 5]};
        end
      end
    end
  end

  // a park to a slot cancels an older pending write to it, which can only
  // belong to a flushed line, so that the stale beats never reach staging
  logic [3:0] cancel;

  always_comb begin
    cancel = '0;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        if (i != j && mark_park[i] && parked[j] && !mark_park[j] && slot[j] == mark_slot[i]) begin
          cancel[j] = 1'b1;
        end
      end
    end
  end

  // a release whose park write is still pending takes its beats from the buffer
  logic [6:0] admit_slot;
  logic [3:0] hit;
  logic [1:0] hit_id;
  logic       release_now;
  logic [3:0] bypass;
  logic       staging_first;
  logic       send_start;
  logic [1:0] send_id;

  assign admit_slot = {admit_slice, admit_entry};
  assign release_now = admit_valid & admit_release;

  always_comb begin
    hit_id = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      hit[i] = parked[i] & (slot[i] == admit_slot);
      if (hit[i]) begin
        hit_id = 2'(i);
      end
    end
  end

  assign bypass = release_now ? hit : 4'b0000;
  assign staging_first = release_now & ~|hit;
  assign send_start = (admit_valid & ~admit_release) | (|bypass);
  assign send_id = admit_release ? hit_id : admit_id;

  // second beat of a transfer
  logic       second;
  logic       second_staging;
  logic [1:0] second_id;
  logic [6:0] second_slot;
  logic       staging_second;
  logic [3:0] send_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
      second_staging <= 1'b0;
    end else begin
      second <= admit_valid;
      second_staging <= staging_first;
    end
  end

  always_ff @(posedge clk) begin
    second_id <= send_id;
    second_slot <= admit_slot;
  end

  assign staging_second = second & second_staging;

  always_comb begin
    send_free = '0;
    if (second && !second_staging) begin
      send_free[second_id] = 1'b1;
    end
  end

  // park engine
  logic       park_any;
  logic [1:0] park_id;
  logic       staging_read;
  logic       buffer_read;
  logic       park_write;
  logic [3:0] park_free;

  always_comb begin
    park_id = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (parked[i]) begin
        park_id = 2'(i);
      end
    end
  end

  assign park_any = |parked;
  assign staging_read = staging_first | staging_second;
  assign buffer_read = send_start | (second & ~second_staging);
  assign park_write = park_any & ~staging_read & ~buffer_read;

  always_comb begin
    park_free = '0;
    if (park_write && written[park_id]) begin
      park_free[park_id] = 1'b1;
    end
  end

  // one read port for transfers and park writes
  logic [2:0]   read_index;
  logic [255:0] read_beat;

  always_comb begin
    if (send_start) begin
      read_index = {send_id, 1'b0};
    end else if (second && !second_staging) begin
      read_index = {second_id, 1'b1};
    end else begin
      read_index = {park_id, written[park_id]};
    end
  end

  assign read_beat = beats[read_index];

  // staging port
  logic [7:0]   staging_address;
  logic [255:0] staging_read_data;

  always_comb begin
    if (staging_first) begin
      staging_address = {admit_slot, 1'b0};
    end else if (staging_second) begin
      staging_address = {second_slot, 1'b1};
    end else begin
      staging_address = {slot[park_id], written[park_id]};
    end
  end

  mayapple_staging_ram u_staging (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (staging_read | park_write),
    .write      (park_write),
    .address    (staging_address),
    .write_data (read_beat),
    .read_data  (staging_read_data)
  );

  // entry state
  logic [3:0] discard_free;
  logic [3:0] allocate_hot;

  always_comb begin
    discard_free = '0;
    allocate_hot = '0;
    if (discard) begin
      discard_free[discard_id] = 1'b1;
    end
    if (allocate) begin
      allocate_hot[allocate_id] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      parked <= '0;
      written <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (allocate_hot[i]) begin
          busy[i] <= 1'b1;
        end else if (discard_free[i] || drop[i] || send_free[i] || park_free[i] || cancel[i]) begin
          busy[i] <= 1'b0;
        end
        if (mark_park[i]) begin
          parked[i] <= 1'b1;
        end else if (bypass[i] || park_free[i] || cancel[i]) begin
          parked[i] <= 1'b0;
        end
        if (mark_park[i]) begin
          written[i] <= 1'b0;
        end else if (park_write && park_id == 2'(i)) begin
          written[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      slot[i] <= mark_slot[i];
    end
  end

  // drops are left out to keep the slice wires off the ready path
  assign space = |((~busy & ~allocate_hot) | discard_free | send_free | park_free);

  // data output register and stream source
  logic [255:0] out_data;
  logic         from_staging;

  always_ff @(posedge clk) begin
    out_data <= read_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_staging <= 1'b0;
    end else begin
      from_staging <= staging_read;
    end
  end

  assign stream_data = from_staging ? staging_read_data : out_data;

endmodule
