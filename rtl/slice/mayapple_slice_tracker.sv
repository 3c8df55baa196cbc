module mayapple_slice_tracker (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   head_valid,
  input  logic [3:0]   head_waiting,
  input  logic [11:0]  head_id,
  input  logic [19:0]  head_entry,
  input  logic [135:0] head_line,
  input  logic [19:0]  head_port,
  input  logic [23:0]  head_group,
  input  logic [127:0] head_mask,
  input  logic [3:0]   head_format,
  input  logic [3:0]   head_enable,
  input  logic [3:0]   head_stale,
  output logic [3:0]   head_taken,

  input  logic         grant_admit,
  input  logic         release_admit,

  input  logic         flush_valid,
  input  logic         flush_free,
  input  logic [4:0]   flush_entry,
  output logic         freeing,

  input  logic         result_space,
  output logic         result_reserve,
  output logic         result_cancel,
  output logic         result_line_valid,
  output logic [33:0]  result_line,
  output logic [5:0]   result_group,
  output logic         result_format,

  output logic         pass_valid,
  output logic [4:0]   pass_entry,
  output logic         pass_format,
  output logic         pass_first,
  output logic         pass_last,

  output logic         req_ack_valid,
  output logic [1:0]   req_ack_stream,
  output logic [2:0]   req_ack_id,
  output logic         req_ack_park,
  output logic [4:0]   req_ack_entry,
  output logic [2:0]   req_ack_cause,
  output logic         grant_valid,
  output logic [1:0]   grant_stream,
  output logic [2:0]   grant_id,
  output logic [4:0]   grant_entry,
  output logic         release_valid,
  output logic [1:0]   release_stream,
  output logic [4:0]   release_entry,
  output logic         transfer_void,
  output logic [5:0]   open_count
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] FLUSHED = 2'd2;

  localparam logic [2:0] CAUSE_DISABLED = 3'd1;
  localparam logic [2:0] CAUSE_NOT_MEMBER = 3'd2;
  localparam logic [2:0] CAUSE_DUPLICATE = 3'd3;
  localparam logic [2:0] CAUSE_CONFLICT = 3'd4;
  localparam logic [2:0] CAUSE_SAME_STREAM = 3'd5;
  localparam logic [2:0] CAUSE_FLUSHED = 3'd6;

  localparam logic [5:0] PORT_NONE = 6'd32;

  typedef enum logic [1:0] {
    WAIT,
    GRANT,
    PARK,
    DROP
  } outcome_t;

  // entry state that the write-back, resolution and flush registers change
  typedef struct packed {
    logic [1:0]  state;
    logic [1:0]  unresolved;
    logic [5:0]  next_port;
    logic [3:0]  seen;
    logic [3:0]  parked;
    logic [19:0] parked_port;
  } status_t;

  // line fields, written only while the entry is free
  typedef struct packed {
    logic [33:0] line;
    logic [5:0]  group;
    logic        format;
    logic [31:0] mask;
  } fields_t;

  typedef struct packed {
    logic       valid;
    logic       release_kind;
    logic       is_void;
    logic [1:0] stream;
    logic [4:0] entry;
    logic [4:0] port;
    logic       first;
    logic       last;
    logic       format;
  } transfer_t;

  localparam int STATUS_WIDTH = $bits(status_t);
  localparam int FIELDS_WIDTH = $bits(fields_t);

  status_t status_q [32];
  fields_t fields_q [32];

  // table write registers
  logic        writeback_valid;
  logic [4:0]  writeback_entry;
  logic [31:0] writeback_select;
  status_t     writeback_status;

  logic        advance_valid;
  logic [4:0]  advance_entry;
  logic [31:0] advance_select;
  logic [5:0]  advance_port;

  logic        resolve_valid;
  logic [4:0]  resolve_entry;
  logic [31:0] resolve_select;
  logic        resolve_release;
  logic        resolve_void;
  logic        resolve_admitted;
  logic        resolve_last;
  logic [1:0]  resolve_stream;
  logic [4:0]  resolve_port;

  logic [31:0] flush_select;

  assign flush_select = 32'd1 << flush_entry;

  // status after the writes that land at the end of this cycle
  // a flush overrides the write-back and the resolution at the same edge
  function automatic status_t merge(status_t value, logic hit_writeback, logic hit_advance,
                                    logic hit_resolve, logic hit_flush);
    status_t merged;
    merged = value;
    if (hit_writeback) begin
      merged = writeback_status;
    end
    if (hit_advance) begin
      merged.next_port = advance_port;
      merged.unresolved = merged.unresolved + 2'd1;
    end
    if (hit_resolve && merged.state == OPEN) begin
      merged.unresolved = merged.unresolved - 2'd1;
      if (resolve_admitted && !resolve_void) begin
        if (resolve_release) begin
          merged.parked[resolve_stream] = 1'b0;
        end
        if (resolve_last) begin
          merged.state = FREE;
        end
      end else begin
        if (!resolve_void) begin
          merged.next_port = {1'b0, resolve_port};
        end
        if (!resolve_release) begin
          merged.parked[resolve_stream] = 1'b1;
          for (int k = 0; k < 4; k++) begin
            if (resolve_stream == 2'(k)) begin
              merged.parked_port[5*k +: 5] = resolve_port;
            end
          end
        end
      end
    end
    if (hit_flush) begin
      if (!flush_free) begin
        merged.state = FLUSHED;
        merged.unresolved = 2'd0;
        merged.next_port = PORT_NONE;
        merged.parked = 4'd0;
      end else if (merged.state == FLUSHED) begin
        merged.state = FREE;
      end
    end
    return merged;
  endfunction

  function automatic status_t merge_entry(status_t value, logic [4:0] entry);
    return merge(value,
                 writeback_valid & (writeback_entry == entry),
                 advance_valid & (advance_entry == entry),
                 resolve_valid & (resolve_entry == entry),
                 flush_valid & (flush_entry == entry));
  endfunction

  status_t                    status_next [32];
  logic [32*STATUS_WIDTH-1:0] status_flat;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      status_next[e] = merge(status_q[e], writeback_valid & writeback_select[e], advance_valid & advance_select[e],
                             resolve_valid & resolve_select[e], flush_valid & flush_select[e]);
      status_flat[STATUS_WIDTH*e +: STATUS_WIDTH] = status_next[e];
    end
  end

  // a free of a flushed entry marks the requests for it that are already in the slice
  logic [31:0] flushed;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      flushed[e] = status_q[e].state == FLUSHED;
    end
  end

  assign freeing = flush_valid & flush_free & (|(flushed & flush_select));

  // transfer spacing
  // every slice leaves reset in the same cycle and issues transfers on the same cycle
  // parity, so two slices never ask for one stream one cycle apart
  logic [1:0] space_count;
  logic       phase;
  logic       transfer_allowed;

  assign transfer_allowed = phase & (space_count == 2'd0);

  logic stall;

  // pick stage
  // a head waits while another head names the same entry with a lower port, so that
  // the members of a line that arrive together are decided in rank order
  logic [3:0]  pick_pointer;
  logic [3:0]  pick_candidate;
  logic [3:0]  picked;
  logic [3:0]  head_below;
  logic [4:0]  head_lowest [4];
  logic [3:0]  head_more;
  logic [4:0]  head_after [4];

  for (genvar s = 0; s < 4; s++) begin : g_head
    logic [4:0]  port;
    logic [31:0] mask;
    logic [31:0] below;
    logic [31:0] above;
    logic        lower;

    assign port = head_port[5*s +: 5];
    assign mask = head_mask[32*s +: 32];
    assign below = (32'd1 << port) - 32'd1;
    assign above = ~below & ~(32'd1 << port);

    always_comb begin
      lower = 1'b0;
      for (int t = 0; t < 4; t++) begin
        if (t != s && head_valid[t] && head_entry[5*t +: 5] == head_entry[5*s +: 5]
            && head_port[5*t +: 5] < port) begin
          lower = 1'b1;
        end
      end
    end

    assign pick_candidate[s] = head_valid[s] & !lower;

    mayapple_slice_first u_lowest (
      .value (mask & below),
      .found (head_below[s]),
      .index (head_lowest[s])
    );

    mayapple_slice_first u_after (
      .value (mask & above),
      .found (head_more[s]),
      .index (head_after[s])
    );
  end

  // heads that waited a cycle go first, round robin among them
  // a head that arrives while an older one waits would otherwise overtake it, so that the
  // slice leaves the order of the steady flow and asks for the stream of another slice
  logic [3:0] oldest;

  assign oldest = (|(pick_candidate & head_waiting)) ? (pick_candidate & head_waiting) : pick_candidate;

  always_comb begin
    picked = 4'd0;
    for (int start = 0; start < 4; start++) begin
      logic [3:0] taken;
      taken = 4'd0;
      for (int i = 3; i >= 0; i--) begin
        if (oldest[(start + i) % 4]) begin
          taken = 4'd1 << ((start + i) % 4);
        end
      end
      picked = picked | (taken & {4{pick_pointer[start]}});
    end
  end

  assign head_taken = stall ? 4'd0 : picked;

  // read stage registers
  logic        read_valid;
  logic [1:0]  read_stream;
  logic [2:0]  read_id;
  logic [4:0]  read_entry;
  logic [31:0] read_select;
  logic [33:0] read_line;
  logic [4:0]  read_port;
  logic [5:0]  read_group;
  logic [31:0] read_mask;
  logic        read_format;
  logic        read_enable;
  logic        read_stale;
  logic        read_member;
  logic        read_below;
  logic [4:0]  read_lowest;
  logic        read_more;
  logic [4:0]  read_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      pick_pointer <= 4'b0001;
    end else if (!stall) begin
      read_valid <= |picked;
      if (|picked) begin
        pick_pointer <= {picked[2:0], picked[3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      logic [2:0]  id;
      logic [4:0]  entry;
      logic [33:0] line;
      logic [4:0]  port;
      logic [5:0]  group;
      logic [31:0] mask;
      logic [4:0]  lowest;
      logic [4:0]  after;
      id = '0;
      entry = '0;
      line = '0;
      port = '0;
      group = '0;
      mask = '0;
      lowest = '0;
      after = '0;
      for (int s = 0; s < 4; s++) begin
        id = id | ({3{picked[s]}} & head_id[3*s +: 3]);
        entry = entry | ({5{picked[s]}} & head_entry[5*s +: 5]);
        line = line | ({34{picked[s]}} & head_line[34*s +: 34]);
        port = port | ({5{picked[s]}} & head_port[5*s +: 5]);
        group = group | ({6{picked[s]}} & head_group[6*s +: 6]);
        mask = mask | ({32{picked[s]}} & head_mask[32*s +: 32]);
        lowest = lowest | ({5{picked[s]}} & head_lowest[s]);
        after = after | ({5{picked[s]}} & head_after[s]);
      end
      read_stream <= {picked[3] | picked[2], picked[3] | picked[1]};
      read_id <= id;
      read_entry <= entry;
      read_select <= 32'd1 << entry;
      read_line <= line;
      read_port <= port;
      read_group <= group;
      read_mask <= mask;
      read_format <= |(picked & head_format);
      read_enable <= |(picked & head_enable);
      read_stale <= |(picked & head_stale);
      read_member <= mask[port];
      read_below <= |(picked & head_below);
      read_lowest <= lowest;
      read_more <= |(picked & head_more);
      read_after <= after;
    end else begin
      read_stale <= read_stale | (freeing & (read_entry == flush_entry));
    end
  end

  // decide stage registers
  logic        decide_valid;
  logic [1:0]  decide_stream;
  logic [2:0]  decide_id;
  logic [4:0]  decide_entry;
  logic [31:0] decide_select;
  logic [33:0] decide_line;
  logic [4:0]  decide_port;
  logic [5:0]  decide_group;
  logic [31:0] decide_mask;
  logic        decide_format;
  logic        decide_enable;
  logic        decide_stale;
  logic        decide_member;
  logic        decide_below;
  logic [4:0]  decide_lowest;
  logic        decide_more;
  logic [4:0]  decide_after;
  status_t     decide_status;
  logic        decide_conflict;
  logic        decide_captured_member;
  logic        decide_captured_first;
  logic        decide_captured_more;
  logic [4:0]  decide_captured_after;
  logic        decide_captured_format;

  // line fields as they stand at the end of this cycle
  // the decide stage writes the fields of a free entry whatever its outcome, and the read
  // stage takes them from it, so that two members read with the same captured mask
  status_t     decide_view;
  logic        fields_write;
  fields_t     decide_fields;

  assign decide_view = merge_entry(decide_status, decide_entry);
  assign fields_write = decide_valid & (decide_view.state == FREE);
  assign decide_fields = '{line: decide_line, group: decide_group, format: decide_format, mask: decide_mask};

  // read stage
  status_t                    read_status;
  fields_t                    read_fields;
  fields_t                    table_fields;
  logic [32*FIELDS_WIDTH-1:0] fields_flat;
  logic [31:0]                read_above;
  logic [31:0]                read_below_mask;
  logic                       captured_more;
  logic [4:0]                 captured_after;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      fields_flat[FIELDS_WIDTH*e +: FIELDS_WIDTH] = fields_q[e];
    end
  end

  mayapple_slice_pick #(
    .WIDTH (STATUS_WIDTH)
  ) u_read_status (
    .select (read_select),
    .values (status_flat),
    .picked (read_status)
  );

  mayapple_slice_pick #(
    .WIDTH (FIELDS_WIDTH)
  ) u_read_fields (
    .select (read_select),
    .values (fields_flat),
    .picked (table_fields)
  );

  assign read_fields = (fields_write && decide_entry == read_entry) ? decide_fields : table_fields;
  assign read_below_mask = (32'd1 << read_port) - 32'd1;
  assign read_above = ~read_below_mask & ~(32'd1 << read_port);

  mayapple_slice_first u_captured_after (
    .value (read_fields.mask & read_above),
    .found (captured_more),
    .index (captured_after)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else if (!stall) begin
      decide_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      decide_stream <= read_stream;
      decide_id <= read_id;
      decide_entry <= read_entry;
      decide_select <= read_select;
      decide_line <= read_line;
      decide_port <= read_port;
      decide_group <= read_group;
      decide_mask <= read_mask;
      decide_format <= read_format;
      decide_enable <= read_enable;
      decide_stale <= read_stale | (freeing & (read_entry == flush_entry));
      decide_member <= read_member;
      decide_below <= read_below;
      decide_lowest <= read_lowest;
      decide_more <= read_more;
      decide_after <= read_after;
      decide_status <= read_status;
      decide_conflict <= (read_fields.line != read_line) | (read_fields.group != read_group);
      decide_captured_member <= read_fields.mask[read_port];
      decide_captured_first <= (read_fields.mask & read_below_mask) == 32'd0;
      decide_captured_more <= captured_more;
      decide_captured_after <= captured_after;
      decide_captured_format <= read_fields.format;
    end else begin
      decide_stale <= decide_stale | (freeing & (decide_entry == flush_entry));
      decide_status <= decide_view;
    end
  end

  // decide stage
  outcome_t   outcome;
  logic [2:0] cause;
  logic       marked;
  logic       opening;
  logic       in_turn;
  logic       first;
  logic       last;
  logic [5:0] next_after;
  logic       format_of;

  assign marked = decide_stale | (freeing & (decide_entry == flush_entry));

  always_comb begin
    logic duplicate;

    duplicate = {1'b0, decide_port} < decide_view.next_port;
    for (int k = 0; k < 4; k++) begin
      duplicate = duplicate | (decide_view.parked[k] & (decide_view.parked_port[5*k +: 5] == decide_port));
    end

    outcome = WAIT;
    cause = CAUSE_FLUSHED;
    opening = 1'b0;
    in_turn = 1'b0;
    first = decide_captured_first;
    last = !decide_captured_more;
    next_after = decide_captured_more ? {1'b0, decide_captured_after} : PORT_NONE;
    format_of = decide_captured_format;
    if (marked || decide_view.state == FLUSHED) begin
      outcome = DROP;
    end else if (decide_view.state == FREE) begin
      opening = 1'b1;
      in_turn = !decide_below;
      first = !decide_below;
      last = !decide_more;
      next_after = decide_more ? {1'b0, decide_after} : PORT_NONE;
      format_of = decide_format;
      if (!decide_enable) begin
        outcome = DROP;
        cause = CAUSE_DISABLED;
      end else if (!decide_member) begin
        outcome = DROP;
        cause = CAUSE_NOT_MEMBER;
      end else if (!decide_below) begin
        outcome = GRANT;
      end else begin
        outcome = PARK;
      end
    end else begin
      in_turn = {1'b0, decide_port} == decide_view.next_port;
      if (decide_conflict) begin
        outcome = DROP;
        cause = CAUSE_CONFLICT;
      end else if (!decide_captured_member) begin
        outcome = DROP;
        cause = CAUSE_NOT_MEMBER;
      end else if (duplicate) begin
        outcome = DROP;
        cause = CAUSE_DUPLICATE;
      end else if (decide_view.seen[decide_stream]) begin
        outcome = DROP;
        cause = CAUSE_SAME_STREAM;
      end else if (in_turn) begin
        outcome = GRANT;
      end else begin
        outcome = PARK;
      end
    end
    if (!decide_valid) begin
      outcome = WAIT;
      in_turn = 1'b0;
    end
  end

  // release select
  logic        chosen_valid;
  logic [4:0]  chosen_entry;
  logic [31:0] chosen_select;
  logic        candidate_valid;
  logic        candidate_keep;
  logic [31:0] candidate_select;
  logic [31:0] release_ready;
  logic [31:0] release_pick_from;
  logic [4:0]  release_pointer;
  logic        release_found_upper;
  logic        release_found_any;
  logic [31:0] release_upper_select;
  logic [31:0] release_any_select;
  logic [31:0] release_round_select;
  logic [4:0]  release_round_index;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      logic match;
      match = 1'b0;
      for (int k = 0; k < 4; k++) begin
        match = match | (status_next[e].parked[k]
                         & ({1'b0, status_next[e].parked_port[5*k +: 5]} == status_next[e].next_port));
      end
      release_ready[e] = (status_next[e].state == OPEN) & match;
    end
  end

  assign release_pick_from = release_ready
                           & ~(chosen_valid ? chosen_select : 32'd0)
                           & ~(candidate_valid ? candidate_select : 32'd0);

  mayapple_slice_lowest u_release_upper (
    .value  (release_pick_from & ~((32'd1 << release_pointer) - 32'd1)),
    .found  (release_found_upper),
    .select (release_upper_select)
  );

  mayapple_slice_lowest u_release_any (
    .value  (release_pick_from),
    .found  (release_found_any),
    .select (release_any_select)
  );

  assign release_round_select = release_found_upper ? release_upper_select : release_any_select;

  always_comb begin
    release_round_index = 5'd0;
    for (int e = 0; e < 32; e++) begin
      if (release_round_select[e]) begin
        release_round_index = release_round_index | 5'(e);
      end
    end
  end

  // the prepare stage keeps its entry while the candidate waits for a slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
      release_pointer <= 5'd0;
    end else if (!candidate_keep) begin
      chosen_valid <= release_found_any;
      if (release_found_any) begin
        release_pointer <= release_round_index + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!candidate_keep) begin
      chosen_select <= release_round_select;
      chosen_entry <= release_round_index;
    end
  end

  // release prepare
  status_t                    prepare_status;
  fields_t                    prepare_fields;
  logic [4:0]                 prepare_port;
  logic [3:0]                 prepare_streams;
  logic [1:0]                 prepare_stream;
  logic [31:0]                prepare_below;
  logic                       prepare_more;
  logic [4:0]                 prepare_after;

  mayapple_slice_pick #(
    .WIDTH (STATUS_WIDTH)
  ) u_prepare_status (
    .select (chosen_select),
    .values (status_flat),
    .picked (prepare_status)
  );

  mayapple_slice_pick #(
    .WIDTH (FIELDS_WIDTH)
  ) u_prepare_fields (
    .select (chosen_select),
    .values (fields_flat),
    .picked (prepare_fields)
  );

  assign prepare_port = prepare_status.next_port[4:0];
  assign prepare_below = (32'd1 << prepare_port) - 32'd1;

  always_comb begin
    prepare_stream = 2'd0;
    for (int k = 0; k < 4; k++) begin
      prepare_streams[k] = prepare_status.parked[k] & (prepare_status.parked_port[5*k +: 5] == prepare_port);
    end
    for (int k = 3; k >= 0; k--) begin
      if (prepare_streams[k]) begin
        prepare_stream = 2'(k);
      end
    end
  end

  mayapple_slice_first u_prepare_after (
    .value (prepare_fields.mask & ~prepare_below & ~(32'd1 << prepare_port)),
    .found (prepare_more),
    .index (prepare_after)
  );

  // release candidate
  // the candidate keeps a copy of its entry's status, merged every cycle, and is issued only
  // while its port is still the next port of an open entry
  transfer_t candidate;
  status_t   candidate_status;
  status_t   candidate_view;
  logic [5:0] candidate_after;
  logic      candidate_ready;

  assign candidate_view = merge_entry(candidate_status, candidate.entry);
  assign candidate_ready = candidate_valid & (candidate_view.state == OPEN)
                         & (candidate_view.next_port == {1'b0, candidate.port})
                         & candidate_view.parked[candidate.stream];

  logic grant_wanted;
  logic release_wanted;
  logic release_turn;
  logic do_grant;
  logic do_release;
  logic do_ack;
  logic hold;
  logic blocked;

  // the hold comes from the grant conditions alone, because it drives the pick and read
  // registers and the queue pops
  assign grant_wanted = in_turn & transfer_allowed & (result_space | !last);
  assign release_wanted = candidate_ready & transfer_allowed & (result_space | !candidate.last);
  assign do_release = release_wanted & !(grant_wanted & !release_turn);
  assign hold = in_turn & !(grant_wanted & !do_release);

  // a release and a decision never write one entry in the same cycle
  assign blocked = do_release & (candidate.entry == decide_entry);
  assign do_grant = (outcome == GRANT) & !hold;
  assign do_ack = ((outcome == PARK) | (outcome == DROP)) & !hold & !blocked;
  assign stall = decide_valid & (hold | blocked);
  assign candidate_keep = candidate_ready & !do_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (!candidate_keep) begin
      candidate_valid <= chosen_valid & (|prepare_streams) & (prepare_status.state == OPEN);
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_keep) begin
      candidate_status <= candidate_view;
    end else begin
      candidate_select <= chosen_select;
      candidate_status <= prepare_status;
      candidate.valid <= 1'b1;
      candidate.release_kind <= 1'b1;
      candidate.is_void <= 1'b0;
      candidate.stream <= prepare_stream;
      candidate.entry <= chosen_entry;
      candidate.port <= prepare_port;
      candidate.first <= (prepare_fields.mask & prepare_below) == 32'd0;
      candidate.last <= !prepare_more;
      candidate.format <= prepare_fields.format;
      candidate_after <= prepare_more ? {1'b0, prepare_after} : PORT_NONE;
    end
  end

  // transfer issue
  transfer_t issue;

  always_comb begin
    if (do_release) begin
      issue = candidate;
    end else begin
      issue.valid = do_grant;
      issue.release_kind = 1'b0;
      issue.is_void = 1'b0;
      issue.stream = decide_stream;
      issue.entry = decide_entry;
      issue.port = decide_port;
      issue.first = first;
      issue.last = last;
      issue.format = format_of;
    end
  end

  assign result_reserve = issue.valid & issue.last;

  // transfers in flight
  // the transfer at the output is void when the one two cycles ahead of it, to the same
  // entry, lapsed, because it was issued before that lapse could be seen
  transfer_t transfer [3];
  logic      admitted;
  logic      lapsed;
  logic      voided;

  assign admitted = transfer[2].valid & (transfer[2].release_kind ? release_admit : grant_admit);
  assign lapsed = transfer[2].valid & !admitted;
  assign voided = transfer[0].valid & lapsed & !transfer[2].is_void & (transfer[2].entry == transfer[0].entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ack_valid <= 1'b0;
      grant_valid <= 1'b0;
      release_valid <= 1'b0;
      transfer_void <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        transfer[i].valid <= 1'b0;
      end
      space_count <= 2'd0;
      phase <= 1'b0;
      release_turn <= 1'b0;
    end else begin
      req_ack_valid <= do_ack;
      grant_valid <= do_grant;
      release_valid <= do_release;
      transfer_void <= voided;
      transfer[0] <= issue;
      transfer[1] <= transfer[0];
      transfer[1].is_void <= voided;
      transfer[2] <= transfer[1];
      phase <= !phase;
      if (issue.valid) begin
        space_count <= issue.format ? 2'd3 : 2'd1;
      end else if (space_count != 2'd0) begin
        space_count <= space_count - 2'd1;
      end
      if (release_wanted & grant_wanted) begin
        release_turn <= !release_turn;
      end
    end
  end

  always_ff @(posedge clk) begin
    req_ack_stream <= decide_stream;
    req_ack_id <= decide_id;
    req_ack_park <= outcome == PARK;
    req_ack_entry <= decide_entry;
    req_ack_cause <= cause;
    grant_stream <= decide_stream;
    grant_id <= decide_id;
    grant_entry <= decide_entry;
    release_stream <= candidate.stream;
    release_entry <= candidate.entry;
  end

  // write-back of the decision and of an issued release
  status_t decided;

  always_comb begin
    decided = decide_view;
    if (opening) begin
      decided.state = OPEN;
      decided.unresolved = 2'd0;
      decided.next_port = decide_below ? {1'b0, decide_lowest} : {1'b0, decide_port};
      decided.seen = 4'd0;
      decided.parked = 4'd0;
    end
    decided.seen[decide_stream] = 1'b1;
    if (outcome == PARK) begin
      decided.parked[decide_stream] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (decide_stream == 2'(k)) begin
          decided.parked_port[5*k +: 5] = decide_port;
        end
      end
    end else begin
      decided.next_port = next_after;
      decided.unresolved = decided.unresolved + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
      advance_valid <= 1'b0;
      resolve_valid <= 1'b0;
    end else begin
      writeback_valid <= do_grant | (do_ack & (outcome == PARK));
      advance_valid <= do_release;
      resolve_valid <= transfer[2].valid;
    end
  end

  always_ff @(posedge clk) begin
    writeback_entry <= decide_entry;
    writeback_select <= decide_select;
    writeback_status <= decided;
    advance_entry <= candidate.entry;
    advance_select <= candidate_select;
    advance_port <= candidate_after;
    resolve_entry <= transfer[2].entry;
    resolve_select <= 32'd1 << transfer[2].entry;
    resolve_release <= transfer[2].release_kind;
    resolve_void <= transfer[2].is_void;
    resolve_admitted <= admitted;
    resolve_last <= transfer[2].last;
    resolve_stream <= transfer[2].stream;
    resolve_port <= transfer[2].port;
  end

  // entry table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 32; e++) begin
        status_q[e].state <= FREE;
        status_q[e].unresolved <= 2'd0;
      end
    end else begin
      for (int e = 0; e < 32; e++) begin
        status_q[e] <= status_next[e];
      end
    end
  end

  // fields of a free entry are never read and are written before the decision is known
  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (fields_write && decide_select[e]) begin
        fields_q[e] <= decide_fields;
      end
    end
  end

  // toward lanes and result
  logic [32*40-1:0] line_values;
  logic [39:0]      line_picked;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      line_values[40*e +: 40] = {fields_q[e].line, fields_q[e].group};
    end
  end

  mayapple_slice_pick #(
    .WIDTH (40)
  ) u_line_pick (
    .select (32'd1 << transfer[2].entry),
    .values (line_values),
    .picked (line_picked)
  );

  assign pass_valid = admitted & !transfer[2].is_void;
  assign pass_entry = transfer[2].entry;
  assign pass_format = transfer[2].format;
  assign pass_first = transfer[2].first;
  assign pass_last = transfer[2].last;
  assign result_cancel = transfer[2].valid & transfer[2].last & (!admitted | transfer[2].is_void);
  assign result_line_valid = admitted & !transfer[2].is_void & transfer[2].last;
  assign {result_line, result_group} = line_picked;
  assign result_format = transfer[2].format;

  // open lines
  always_ff @(posedge clk) begin
    logic [5:0] count;
    count = 6'd0;
    for (int e = 0; e < 32; e++) begin
      count = count + {5'd0, status_q[e].state == OPEN};
    end
    if (!rst_n) begin
      open_count <= 6'd0;
    end else begin
      open_count <= count;
    end
  end

endmodule
