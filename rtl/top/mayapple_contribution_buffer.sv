module mayapple_contribution_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         write_enable,
  input  logic [3:0]   write_index,
  input  logic [255:0] write_data,
  input  logic         allocate,
  output logic [2:0]   allocate_id,
  input  logic         discard,
  input  logic [2:0]   discard_id,
  output logic         space,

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

  output logic [255:0] stream_data
);

  logic [255:0] beats [16];
  logic [7:0]   busy;
  logic [7:0]   parked;
  logic [7:0]   written;
  logic [6:0]   slot [8];

  // beat storage, index {id, beat}
  for (genvar j = 0; j < 16; j++) begin : g_beat
    logic [255:0] stored;

    always_ff @(posedge clk) begin
      if (write_enable && write_index == 4'(j)) begin
        stored <= write_data;
      end
    end

    assign beats[j] = stored;
  end

  // allocation of the lowest free entry
  always_comb begin
    allocate_id = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (!busy[i]) begin
        allocate_id = 3'(i);
      end
    end
  end

  // second beat of a transfer
  logic       second;
  logic       second_staging;
  logic [2:0] second_id;
  logic [6:0] second_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
      second_staging <= 1'b0;
    end else begin
      second <= admit_valid;
      second_staging <= admit_valid & admit_release;
    end
  end

  always_ff @(posedge clk) begin
    second_id <= admit_id;
    second_slot <= {admit_slice, admit_entry};
  end

  // release whose park write is still pending
  // the hit is compared in T+1 and registered, and its beats leave the buffer in T+2 and T+3,
  // the cycles in which a staging read would deliver them
  logic [6:0] admit_slot;
  logic [7:0] hit;
  logic [7:0] bypass_select;

  assign admit_slot = {admit_slice, admit_entry};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      hit[i] = admit_valid & admit_release & parked[i] & (slot[i] == admit_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_select <= '0;
    end else begin
      bypass_select <= hit;
    end
  end

  // a void transfer keeps its beats: a grant is parked at its slot and a release from the
  // buffer stays parked
  logic       grant_second;
  logic       bypass_first;
  logic [7:0] void_park;
  logic [7:0] send_free;
  logic [7:0] bypass_done;
  logic [7:0] bypass_free;

  assign grant_second = second & !second_staging;
  assign bypass_first = second & second_staging & (|bypass_select);

  always_comb begin
    void_park = '0;
    send_free = '0;
    bypass_done = '0;
    if (grant_second) begin
      if (void_valid) begin
        void_park[second_id] = 1'b1;
      end else begin
        send_free[second_id] = 1'b1;
      end
    end
    if (bypass_first && !void_valid) begin
      bypass_done = bypass_select;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_free <= '0;
    end else begin
      bypass_free <= bypass_done;
    end
  end

  // decisions, lapsed grants and void grants
  logic [7:0] mark_park;
  logic [6:0] mark_slot [8];
  logic [7:0] drop;

  always_comb begin
    mark_park = void_park;
    drop = '0;
    for (int i = 0; i < 8; i++) begin
      mark_slot[i] = void_park[i] ? second_slot : slot[i];
      for (int k = 0; k < 4; k++) begin
        if (decision_valid[k] && decision_id[3*k +: 3] == 3'(i)) begin
          if (decision_park[k]) begin
            mark_park[i] = 1'b1;
            mark_slot[i] = {2'(k), decision_entry[5*k +: 5]};
          end else begin
            drop[i] = 1'b1;
          end
        end
        if (lapse_valid[k] && lapse_id[3*k +: 3] == 3'(i)) begin
          mark_park[i] = 1'b1;
          mark_slot[i] = {2'(k), lapse_entry[5*k +: 5]};
        end
      end
    end
  end

  // a park to a slot cancels an older pending write to it, which can only
  // belong to a flushed line, so that the stale beats never reach staging
  logic [7:0] cancel;

  always_comb begin
    cancel = '0;
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        if (i != j && mark_park[i] && parked[j] && !mark_park[j] && slot[j] == mark_slot[i]) begin
          cancel[j] = 1'b1;
        end
      end
    end
  end

  // stream select of grants and of releases still in the buffer
  // The beat select is registered at the end of T+1 from the admitted id or the release's hit,
  // and moves to beat 1 for T+3. It is kept in four copies, one per 64-bit quarter of the beat,
  // so that no flop drives more than 64 bits, and the copies stand apart so that synthesis does
  // not merge them.
  logic [7:0]  stream_first;
  logic [15:0] stream_select [4];
  logic        stream_active;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      stream_first[i] = (admit_valid & !admit_release & (admit_id == 3'(i))) | hit[i];
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_stream_select
    logic [15:0] select;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        select <= '0;
      end else begin
        for (int i = 0; i < 8; i++) begin
          select[2*i] <= stream_first[i];
          select[2*i + 1] <= select[2*i];
        end
      end
    end

    assign stream_select[q] = select;
  end

  // high in T+2 and T+3, while the stream holds the read port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
    end else begin
      stream_active <= (|stream_first) | (|(stream_select[0] & 16'h5555));
    end
  end

  // park engine
  // A park write needs the staging port, which release reads hold in T+1 and T+2, and the read
  // port, which the stream holds in T+2 and T+3. A release taken from the buffer is therefore
  // never written to staging while its beats leave.
  logic [2:0] park_id;
  logic       park_any;
  logic       staging_first;
  logic       staging_read;
  logic       park_write;
  logic [7:0] park_free;

  always_comb begin
    park_id = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (parked[i]) begin
        park_id = 3'(i);
      end
    end
  end

  assign park_any = |parked;
  assign staging_first = admit_valid & admit_release;
  assign staging_read = staging_first | (second & second_staging);
  assign park_write = park_any & !staging_read & !stream_active;

  always_comb begin
    park_free = '0;
    if (park_write && written[park_id]) begin
      park_free[park_id] = 1'b1;
    end
  end

  // read port, one-hot over the sixteen beats
  logic [15:0]  park_select;
  logic [255:0] read_beat;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      park_select[2*i] = park_write & (park_id == 3'(i)) & !written[i];
      park_select[2*i + 1] = park_write & (park_id == 3'(i)) & written[i];
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      read_beat[64*q +: 64] = '0;
      for (int j = 0; j < 16; j++) begin
        read_beat[64*q +: 64] = read_beat[64*q +: 64]
                              | ({64{stream_select[q][j] | park_select[j]}} & beats[j][64*q +: 64]);
      end
    end
  end

  // staging port
  logic [7:0]   staging_address;
  logic [255:0] staging_read_data;

  always_comb begin
    if (staging_first) begin
      staging_address = {admit_slot, 1'b0};
    end else if (second && second_staging) begin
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
  logic [7:0] discard_free;
  logic [7:0] allocate_hot;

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
      for (int i = 0; i < 8; i++) begin
        if (allocate_hot[i]) begin
          busy[i] <= 1'b1;
        end else if (discard_free[i] || drop[i] || send_free[i] || park_free[i] || cancel[i] || bypass_free[i]) begin
          busy[i] <= 1'b0;
        end
        if (mark_park[i]) begin
          parked[i] <= 1'b1;
        end else if (bypass_done[i] || park_free[i] || cancel[i]) begin
          parked[i] <= 1'b0;
        end
        if (mark_park[i]) begin
          written[i] <= 1'b0;
        end else if (park_write && park_id == 3'(i)) begin
          written[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      slot[i] <= mark_slot[i];
    end
  end

  // drops are left out to keep the slice wires off the ready path
  assign space = |((~busy & ~allocate_hot) | discard_free | send_free | park_free | bypass_free);

  // stream source
  logic from_staging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_staging <= 1'b0;
    end else begin
      from_staging <= staging_read;
    end
  end

  // a release taken from the buffer also reads staging, whose data is then left out
  assign stream_data = ({256{stream_active}} & read_beat) | ({256{from_staging & ~stream_active}} & staging_read_data);

endmodule
