module mayapple_slice_tracker (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   head_valid,
  input  logic [7:0]   head_id,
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
  output logic [1:0]   req_ack_id,
  output logic         req_ack_park,
  output logic [4:0]   req_ack_entry,
  output logic [2:0]   req_ack_cause,
  output logic         grant_valid,
  output logic [1:0]   grant_stream,
  output logic [1:0]   grant_id,
  output logic [4:0]   grant_entry,
  output logic         release_valid,
  output logic [1:0]   release_stream,
  output logic [4:0]   release_entry,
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

  typedef enum logic [1:0] {
    WAIT,
    GRANT,
    PARK,
    DROP
  } outcome_t;

  // because members are added in port order, an entry keeps the next port instead of a
  // rank and a parked record keeps its port
  typedef struct packed {
    logic [1:0]  state;
    logic        pending;
    logic [33:0] line;
    logic [5:0]  group;
    logic        format;
    logic [31:0] mask;
    logic [4:0]  next_port;
    logic [3:0]  seen;
    logic [3:0]  parked;
    logic [19:0] parked_port;
  } entry_t;

  typedef struct packed {
    logic       valid;
    logic       release_kind;
    logic [1:0] stream;
    logic [4:0] entry;
    logic [4:0] port;
    logic [4:0] next_port;
    logic       first;
    logic       last;
    logic       format;
  } transfer_t;

  localparam int ENTRY_WIDTH = $bits(entry_t);

  entry_t                    table_q [32];
  logic [32*ENTRY_WIDTH-1:0] table_flat;
  logic [32*8-1:0]           summary_flat;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      table_flat[ENTRY_WIDTH*e +: ENTRY_WIDTH] = table_q[e];
      summary_flat[8*e +: 8] = {table_q[e].state, table_q[e].pending, table_q[e].next_port};
    end
  end

  // transfers in flight
  transfer_t transfer [3];

  logic        admitted;
  logic        lapsed;
  logic [31:0] resolve_hit;

  assign admitted = transfer[2].valid & (transfer[2].release_kind ? release_admit : grant_admit);
  assign lapsed = transfer[2].valid & !admitted;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      resolve_hit[e] = transfer[2].valid & (transfer[2].entry == 5'(e)) & table_q[e].pending
                     & (table_q[e].state == OPEN);
    end
  end

  // transfer spacing
  // every slice leaves reset in the same cycle and issues transfers on the same cycle
  // parity, so two slices never ask for one stream one cycle apart
  logic [1:0] space_count;
  logic       phase;
  logic       transfer_allowed;

  assign transfer_allowed = phase & (space_count == 2'd0);

  // choose stage
  // the choice guesses whether a head will be in turn and whether a transfer slot will be
  // free, and the decide stage checks the chosen head again
  logic        decide_valid;
  logic [1:0]  decide_stream;
  logic        decide_in_turn;
  logic [3:0]  choose_pointer;
  logic [3:0]  turn_candidate;
  logic [3:0]  other_candidate;
  logic [31:0] head_select [4];
  logic [31:0] release_ready;

  for (genvar s = 0; s < 4; s++) begin : g_summary
    logic [4:0]  entry;
    logic [4:0]  port;
    logic [31:0] below;
    logic [7:0]  summary;
    logic [1:0]  state;
    logic        resolving;
    logic        pending;
    logic [4:0]  next_port;
    logic        in_turn;
    logic        available;

    assign entry = head_entry[5*s +: 5];
    assign port = head_port[5*s +: 5];
    assign below = (32'd1 << port) - 32'd1;
    assign head_select[s] = 32'd1 << entry;

    mayapple_slice_pick #(
      .WIDTH (8)
    ) u_pick (
      .select (head_select[s]),
      .values (summary_flat),
      .picked (summary)
    );

    assign state = summary[7:6];
    assign resolving = (transfer[1].valid & (transfer[1].entry == entry))
                     | (transfer[2].valid & (transfer[2].entry == entry));
    assign pending = summary[5] & !resolving;
    always_comb begin
      next_port = summary[4:0];
      if (transfer[2].valid && transfer[2].entry == entry) begin
        next_port = transfer[2].next_port;
      end
      if (transfer[1].valid && transfer[1].entry == entry) begin
        next_port = transfer[1].next_port;
      end
    end
    assign in_turn = (state == OPEN) ? (port == next_port)
                                     : (state == FREE) & ((head_mask[32*s +: 32] & below) == 32'd0);
    assign available = head_valid[s] & !(decide_valid & (decide_stream == 2'(s))) & !((state == OPEN) & pending);
    assign turn_candidate[s] = available & in_turn;
    assign other_candidate[s] = available & !in_turn;
  end

  logic       slot_expected;
  logic       prefer_turn;
  logic [3:0] choose_candidate;
  logic [3:0] chosen;
  logic [1:0] chosen_index;

  assign slot_expected = !phase & (space_count != 2'd2) & (space_count != 2'd3);
  assign prefer_turn = slot_expected & (|turn_candidate);
  assign choose_candidate = prefer_turn ? turn_candidate : other_candidate;

  // round robin
  always_comb begin
    chosen = 4'd0;
    for (int start = 0; start < 4; start++) begin
      logic [3:0] taken;
      taken = 4'd0;
      for (int i = 3; i >= 0; i--) begin
        if (choose_candidate[(start + i) % 4]) begin
          taken = 4'd1 << ((start + i) % 4);
        end
      end
      chosen = chosen | (taken & {4{choose_pointer[start]}});
    end
  end

  assign chosen_index = {chosen[3] | chosen[2], chosen[3] | chosen[1]};

  // chosen request
  logic [1:0]  decide_id;
  logic [4:0]  decide_entry;
  logic [31:0] decide_select;
  logic [33:0] decide_line;
  logic [4:0]  decide_port;
  logic [5:0]  decide_group;
  logic [31:0] decide_mask;
  logic        decide_format;
  logic        decide_enable;
  logic        decide_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      choose_pointer <= 4'b0001;
    end else begin
      decide_valid <= |choose_candidate;
      if (|choose_candidate) begin
        choose_pointer <= {chosen[2:0], chosen[3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0]  id;
    logic [4:0]  entry;
    logic [31:0] select;
    logic [33:0] line;
    logic [4:0]  port;
    logic [5:0]  group;
    logic [31:0] mask;
    id = '0;
    entry = '0;
    select = '0;
    line = '0;
    port = '0;
    group = '0;
    mask = '0;
    for (int s = 0; s < 4; s++) begin
      id = id | ({2{chosen[s]}} & head_id[2*s +: 2]);
      entry = entry | ({5{chosen[s]}} & head_entry[5*s +: 5]);
      select = select | ({32{chosen[s]}} & head_select[s]);
      line = line | ({34{chosen[s]}} & head_line[34*s +: 34]);
      port = port | ({5{chosen[s]}} & head_port[5*s +: 5]);
      group = group | ({6{chosen[s]}} & head_group[6*s +: 6]);
      mask = mask | ({32{chosen[s]}} & head_mask[32*s +: 32]);
    end
    decide_stream <= chosen_index;
    decide_in_turn <= prefer_turn;
    decide_id <= id;
    decide_entry <= entry;
    decide_select <= select;
    decide_line <= line;
    decide_port <= port;
    decide_group <= group;
    decide_mask <= mask;
    decide_format <= |(chosen & head_format);
    decide_enable <= |(chosen & head_enable);
    decide_stale <= |(chosen & head_stale);
  end

  // release candidates
  // the entry whose transfer resolves in the next cycle is offered as if that transfer were
  // admitted, and the issue stage drops a wrong guess by checking the parked record
  logic [31:0] ready_stream [4];

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      for (int k = 0; k < 4; k++) begin
        ready_stream[k][e] = (table_q[e].state == OPEN) & !table_q[e].pending & table_q[e].parked[k]
                           & (table_q[e].parked_port[5*k +: 5] == table_q[e].next_port);
      end
      release_ready[e] = ready_stream[0][e] | ready_stream[1][e] | ready_stream[2][e] | ready_stream[3][e];
    end
  end

  localparam int PARKED_WIDTH = 26;

  logic [32*PARKED_WIDTH-1:0] parked_flat;
  logic [PARKED_WIDTH-1:0]    guess_picked;
  logic                       guess_ready;
  logic [31:0]                guess_select;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      parked_flat[PARKED_WIDTH*e +: PARKED_WIDTH] = {table_q[e].state, table_q[e].parked, table_q[e].parked_port};
    end
  end

  mayapple_slice_pick #(
    .WIDTH (PARKED_WIDTH)
  ) u_guess_pick (
    .select (32'd1 << transfer[1].entry),
    .values (parked_flat),
    .picked (guess_picked)
  );

  always_comb begin
    logic match;
    match = 1'b0;
    for (int k = 0; k < 4; k++) begin
      match = match | (guess_picked[20 + k] & (guess_picked[5*k +: 5] == transfer[1].next_port));
    end
    guess_ready = transfer[1].valid & !transfer[1].last & (guess_picked[25:24] == OPEN) & match;
  end

  assign guess_select = guess_ready ? 32'd1 << transfer[1].entry : 32'd0;

  // release select
  logic [31:0] release_pick_from;
  logic [4:0]  release_pointer;
  logic        release_found;
  logic        release_chosen_valid;
  logic [31:0] release_chosen_select;
  logic        release_candidate_valid;
  logic [31:0] release_candidate_select;
  logic [31:0] release_upper_select;
  logic [31:0] release_any_select;
  logic [31:0] release_round_select;
  logic        release_found_upper;
  logic        release_found_any;
  logic [4:0]  release_round_index;

  assign release_pick_from = release_ready
                           & ~(release_chosen_valid ? release_chosen_select : 32'd0)
                           & ~(release_candidate_valid ? release_candidate_select : 32'd0);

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
  assign release_found = guess_ready | release_found_any;

  always_comb begin
    release_round_index = 5'd0;
    for (int e = 0; e < 32; e++) begin
      if (release_round_select[e]) begin
        release_round_index = release_round_index | 5'(e);
      end
    end
  end

  logic [4:0] release_chosen_index;
  logic       release_chosen_guess;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_chosen_valid <= 1'b0;
      release_pointer <= 5'd0;
    end else begin
      release_chosen_valid <= release_found;
      if (release_chosen_valid && !release_chosen_guess) begin
        release_pointer <= release_chosen_index + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    release_chosen_select <= guess_ready ? guess_select : release_round_select;
    release_chosen_index <= guess_ready ? transfer[1].entry : release_round_index;
    release_chosen_guess <= guess_ready;
  end

  // release prepare
  localparam int RELEASE_WIDTH = 62;

  logic [32*RELEASE_WIDTH-1:0] release_flat;
  logic [RELEASE_WIDTH-1:0]    release_picked;
  logic [31:0]                 release_mask;
  logic [4:0]                  release_next;
  logic                        release_format;
  logic [3:0]                  release_parked;
  logic [19:0]                 release_parked_port;
  logic [4:0]                  release_port;
  logic [3:0]                  release_stream_bits;
  logic [31:0]                 release_below;
  logic                        release_more;
  logic [4:0]                  release_after;
  logic [1:0]                  release_stream_index;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      release_flat[RELEASE_WIDTH*e +: RELEASE_WIDTH] = {table_q[e].mask, table_q[e].next_port, table_q[e].format,
                                                        table_q[e].parked, table_q[e].parked_port};
    end
  end

  mayapple_slice_pick #(
    .WIDTH (RELEASE_WIDTH)
  ) u_release_pick (
    .select (release_chosen_select),
    .values (release_flat),
    .picked (release_picked)
  );

  assign {release_mask, release_next, release_format, release_parked, release_parked_port} = release_picked;
  assign release_port = release_chosen_guess ? transfer[2].next_port : release_next;
  assign release_below = (32'd1 << release_port) - 32'd1;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      release_stream_bits[k] = release_parked[k] & (release_parked_port[5*k +: 5] == release_port);
    end
  end

  mayapple_slice_first u_release_after (
    .value (release_mask & ~release_below & ~(32'd1 << release_port)),
    .found (release_more),
    .index (release_after)
  );

  always_comb begin
    release_stream_index = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (release_stream_bits[k]) begin
        release_stream_index = 2'(k);
      end
    end
  end

  transfer_t release_candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_candidate_valid <= 1'b0;
    end else begin
      release_candidate_valid <= release_chosen_valid & (|release_stream_bits);
    end
  end

  always_ff @(posedge clk) begin
    release_candidate_select <= release_chosen_select;
    release_candidate.valid <= 1'b1;
    release_candidate.release_kind <= 1'b1;
    release_candidate.stream <= release_stream_index;
    release_candidate.entry <= release_chosen_index;
    release_candidate.port <= release_port;
    release_candidate.next_port <= release_after;
    release_candidate.first <= (release_mask & release_below) == 32'd0;
    release_candidate.last <= !release_more;
    release_candidate.format <= release_format;
  end

  // decide stage
  entry_t found;

  mayapple_slice_pick #(
    .WIDTH (ENTRY_WIDTH)
  ) u_pick (
    .select (decide_select),
    .values (table_flat),
    .picked (found)
  );

  logic [31:0] below;
  logic [31:0] above;
  logic        forward_below;
  logic [4:0]  forward_lowest;
  logic        forward_more;
  logic [4:0]  forward_after;
  logic        captured_more;
  logic [4:0]  captured_after;

  assign below = (32'd1 << decide_port) - 32'd1;
  assign above = ~below & ~(32'd1 << decide_port);

  // first member and next member
  mayapple_slice_first u_forward_lowest (
    .value (decide_mask & below),
    .found (forward_below),
    .index (forward_lowest)
  );

  mayapple_slice_first u_forward_after (
    .value (decide_mask & above),
    .found (forward_more),
    .index (forward_after)
  );

  mayapple_slice_first u_captured_after (
    .value (found.mask & above),
    .found (captured_more),
    .index (captured_after)
  );

  outcome_t   outcome;
  logic [2:0] cause;
  logic       opening;
  logic [3:0] effective_parked;
  logic       first;
  logic       last;
  logic [4:0] next_after;
  logic       format_of;

  // the bits that a decision sets reach the table one cycle later and the next decision
  // takes them from the write-back register, unless a flush of the entry came in between
  logic       writeback_valid;
  logic [4:0] writeback_entry;
  logic [1:0] writeback_stream;
  logic       writeback_opening;
  logic       writeback_park;

  always_comb begin
    logic       written;
    logic [1:0] found_state;
    logic       found_pending;
    logic [3:0] found_seen;
    logic       forwarded;
    logic [1:0] state;
    logic       pending;
    logic [4:0] next_port;
    logic [3:0] parked;
    logic [4:0] parked_port [4];
    logic       conflict;
    logic       duplicate;

    written = writeback_valid & (writeback_entry == decide_entry);
    found_state = (written & writeback_opening) ? OPEN : found.state;
    found_pending = found.pending | (written & !writeback_park);
    found_seen = found.seen;
    parked = found.parked;
    if (written) begin
      found_seen[writeback_stream] = 1'b1;
      parked[writeback_stream] = parked[writeback_stream] | writeback_park;
    end

    forwarded = transfer[2].valid & (transfer[2].entry == decide_entry) & found_pending & (found_state == OPEN);
    state = found_state;
    pending = found_pending & !forwarded;
    next_port = found.next_port;
    for (int k = 0; k < 4; k++) begin
      parked_port[k] = found.parked_port[5*k +: 5];
    end
    if (forwarded && admitted) begin
      next_port = transfer[2].next_port;
      if (transfer[2].last) begin
        state = FREE;
      end
      if (transfer[2].release_kind) begin
        parked[transfer[2].stream] = 1'b0;
      end
    end
    if (forwarded && !admitted && !transfer[2].release_kind) begin
      parked[transfer[2].stream] = 1'b1;
      parked_port[transfer[2].stream] = transfer[2].port;
    end

    effective_parked = parked;
    conflict = (found.line != decide_line) | (found.group != decide_group);
    duplicate = decide_port < next_port;
    for (int k = 0; k < 4; k++) begin
      duplicate = duplicate | (parked[k] & (parked_port[k] == decide_port));
    end

    outcome = WAIT;
    cause = CAUSE_FLUSHED;
    opening = 1'b0;
    first = (found.mask & below) == 32'd0;
    last = !captured_more;
    next_after = captured_after;
    format_of = found.format;
    if (decide_stale || state == FLUSHED) begin
      outcome = DROP;
    end else if (state == FREE) begin
      opening = 1'b1;
      first = !forward_below;
      last = !forward_more;
      next_after = forward_after;
      format_of = decide_format;
      if (!decide_enable) begin
        outcome = DROP;
        cause = CAUSE_DISABLED;
      end else if (!decide_mask[decide_port]) begin
        outcome = DROP;
        cause = CAUSE_NOT_MEMBER;
      end else if (!forward_below) begin
        outcome = GRANT;
      end else begin
        outcome = PARK;
      end
    end else if (!pending) begin
      if (conflict) begin
        outcome = DROP;
        cause = CAUSE_CONFLICT;
      end else if (!found.mask[decide_port]) begin
        outcome = DROP;
        cause = CAUSE_NOT_MEMBER;
      end else if (duplicate) begin
        outcome = DROP;
        cause = CAUSE_DUPLICATE;
      end else if (found_seen[decide_stream]) begin
        outcome = DROP;
        cause = CAUSE_SAME_STREAM;
      end else if (decide_port == next_port) begin
        outcome = GRANT;
      end else begin
        outcome = PARK;
      end
    end
    if (!decide_valid) begin
      outcome = WAIT;
    end
  end

  // decision
  // a grant and a release take turns on the transfer slot, settled on the guess of the
  // choose stage
  logic grant_ok;
  logic release_ok;
  logic release_turn;
  logic do_grant;
  logic do_release;
  logic do_ack;

  assign grant_ok = (outcome == GRANT) & transfer_allowed & (result_space | !last);
  assign release_ok = release_candidate_valid & (|(ready_stream[release_candidate.stream] & release_candidate_select))
                    & transfer_allowed & (result_space | !release_candidate.last);
  assign do_release = release_ok & !(decide_valid & decide_in_turn & !release_turn);
  assign do_grant = grant_ok & !do_release;
  assign do_ack = ((outcome == PARK) | (outcome == DROP)) & !(do_release & (release_candidate.entry == decide_entry));

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      head_taken[s] = (do_grant | do_ack) & (decide_stream == 2'(s));
    end
  end

  transfer_t issue;

  always_comb begin
    if (do_release) begin
      issue = release_candidate;
    end else begin
      issue.valid = do_grant;
      issue.release_kind = 1'b0;
      issue.stream = decide_stream;
      issue.entry = decide_entry;
      issue.port = decide_port;
      issue.next_port = next_after;
      issue.first = first;
      issue.last = last;
      issue.format = format_of;
    end
  end

  assign result_reserve = issue.valid & issue.last;

  // decision outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ack_valid <= 1'b0;
      grant_valid <= 1'b0;
      release_valid <= 1'b0;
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
      transfer[0] <= issue;
      transfer[1] <= transfer[0];
      transfer[2] <= transfer[1];
      phase <= !phase;
      if (issue.valid) begin
        space_count <= issue.format ? 2'd3 : 2'd1;
      end else if (space_count != 2'd0) begin
        space_count <= space_count - 2'd1;
      end
      if (release_ok & decide_valid & decide_in_turn) begin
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
    release_stream <= release_candidate.stream;
    release_entry <= release_candidate.entry;
  end

  // entry updates
  logic write_decided;
  logic write_park;

  logic [31:0] flush_select;
  logic [31:0] flushed;

  assign flush_select = 32'd1 << flush_entry;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      flushed[e] = table_q[e].state == FLUSHED;
    end
  end

  // a free of a flushed entry marks the requests for it that are already in the slice
  assign freeing = flush_valid & flush_free & (|(flushed & flush_select));

  assign write_decided = do_grant | (do_ack & (outcome == PARK));
  assign write_park = do_ack & (outcome == PARK);

  logic [31:0] writeback_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= write_decided & !(flush_valid & !flush_free & (flush_entry == decide_entry));
    end
  end

  always_ff @(posedge clk) begin
    writeback_entry <= decide_entry;
    writeback_select <= decide_select;
    writeback_stream <= decide_stream;
    writeback_opening <= opening;
    writeback_park <= write_park;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 32; e++) begin
        table_q[e].state <= FREE;
        table_q[e].pending <= 1'b0;
      end
    end else begin
      for (int e = 0; e < 32; e++) begin
        if (resolve_hit[e]) begin
          table_q[e].pending <= 1'b0;
          if (admitted) begin
            table_q[e].next_port <= transfer[2].next_port;
            if (transfer[2].release_kind) begin
              table_q[e].parked[transfer[2].stream] <= 1'b0;
            end
            if (transfer[2].last) begin
              table_q[e].state <= FREE;
            end
          end else if (!transfer[2].release_kind) begin
            table_q[e].parked[transfer[2].stream] <= 1'b1;
            // the port field is written through constant part-selects, because Verilator
            // misreads the shift that Yosys makes of a variable part-select write
            for (int k = 0; k < 4; k++) begin
              if (transfer[2].stream == 2'(k)) begin
                table_q[e].parked_port[5*k +: 5] <= transfer[2].port;
              end
            end
          end
        end

        // fields of a free entry are never read and are written before the decision is known
        if (decide_valid && decide_select[e] && opening) begin
          table_q[e].line <= decide_line;
          table_q[e].group <= decide_group;
          table_q[e].format <= decide_format;
          table_q[e].mask <= decide_mask;
          table_q[e].next_port <= forward_below ? forward_lowest : decide_port;
          table_q[e].seen <= 4'd0;
          table_q[e].parked <= 4'd0;
        end
        if (decide_valid && decide_select[e] && (opening || !effective_parked[decide_stream])) begin
          for (int k = 0; k < 4; k++) begin
            if (decide_stream == 2'(k)) begin
              table_q[e].parked_port[5*k +: 5] <= decide_port;
            end
          end
        end

        if (writeback_valid && writeback_select[e]) begin
          if (writeback_opening) begin
            table_q[e].state <= OPEN;
          end
          table_q[e].seen[writeback_stream] <= 1'b1;
          if (writeback_park) begin
            table_q[e].parked[writeback_stream] <= 1'b1;
          end else begin
            table_q[e].pending <= 1'b1;
          end
        end

        if (do_release && release_candidate_select[e]) begin
          table_q[e].pending <= 1'b1;
        end

        if (flush_valid && flush_select[e]) begin
          if (!flush_free) begin
            table_q[e].state <= FLUSHED;
            table_q[e].pending <= 1'b0;
            table_q[e].parked <= 4'd0;
          end else if (table_q[e].state == FLUSHED) begin
            table_q[e].state <= FREE;
          end
        end
      end
    end
  end

  // toward lanes and result
  logic [32*40-1:0] line_values;
  logic [39:0]      line_picked;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      line_values[40*e +: 40] = {table_q[e].line, table_q[e].group};
    end
  end

  mayapple_slice_pick #(
    .WIDTH (40)
  ) u_line_pick (
    .select (32'd1 << transfer[2].entry),
    .values (line_values),
    .picked (line_picked)
  );

  assign pass_valid = admitted;
  assign pass_entry = transfer[2].entry;
  assign pass_format = transfer[2].format;
  assign pass_first = transfer[2].first;
  assign pass_last = transfer[2].last;
  assign result_cancel = lapsed & transfer[2].last;
  assign result_line_valid = admitted & transfer[2].last;
  assign {result_line, result_group} = line_picked;
  assign result_format = transfer[2].format;

  // open lines
  always_ff @(posedge clk) begin
    logic [5:0] count;
    count = 6'd0;
    for (int e = 0; e < 32; e++) begin
      count = count + {5'd0, table_q[e].state == OPEN};
    end
    if (!rst_n) begin
      open_count <= 6'd0;
    end else begin
      open_count <= count;
    end
  end

endmodule
