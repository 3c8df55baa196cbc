module mayapple_tb;

  import mayapple_bench_pkg::*;

  localparam int FP32_VECTORS = 8192;
  localparam int BF16_SUM_VECTORS = 4096;
  localparam int BF16_ROUND_VECTORS = 4096;
  localparam int SHIFT_CYCLES = 3000;
  localparam int LAPSE_ROUNDS = 16;
  localparam int SMALL_LINES = 160;

  // A reset takes effect on the third edge of its clock after the pin falls and ends on the fourth
  // after it rises, so the ports are judged from the fourth edge after the fall to the fourth after the rise.
  localparam int RESET_EDGES = 4;

  localparam int ERROR_LIMIT = 20;
  localparam int DROP_LIMIT = 600;
  localparam int RANK_LAG = 5;

  typedef int four_t [4];

  typedef struct {
    logic [255:0] data;
    logic [4:0] port;
    logic [5:0] group;
    logic [39:0] addr;
    logic last;
    int gap;
  } beat_t;

  typedef struct {
    logic [33:0] line;
    logic [5:0] group;
    logic format;
    line_data_t data;
    int members;
  } expected_line_t;

  // a line and its contributions in rank order
  typedef struct {
    logic [33:0] line;
    logic [5:0] group;
    logic format;
    int members;
    four_t port;
    line_data_t data [4];
  } line_plan_t;

  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strobe;
    int order;
    int delay;
  } axi_request_t;

  // design ports
  logic clk;
  logic scan_clk;
  logic rst_n;
  logic axi_rst_n;
  logic test_mode;
  logic scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  logic axi_clk_en;
  logic [11:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [11:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;

  logic contrib_valid [STREAMS];
  logic contrib_ready [STREAMS];
  logic [255:0] contrib_data [STREAMS];
  logic [4:0] contrib_port [STREAMS];
  logic [5:0] contrib_group [STREAMS];
  logic [39:0] contrib_addr [STREAMS];
  logic contrib_last [STREAMS];

  logic result_valid [SLICES];
  logic result_ready [SLICES];
  logic [255:0] result_data [SLICES];
  logic [5:0] result_group [SLICES];
  logic [39:0] result_addr [SLICES];
  logic result_format [SLICES];

  mayapple dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .axi_clk_en(axi_clk_en),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .contrib0_valid(contrib_valid[0]),
    .contrib0_ready(contrib_ready[0]),
    .contrib0_data(contrib_data[0]),
    .contrib0_port(contrib_port[0]),
    .contrib0_group(contrib_group[0]),
    .contrib0_addr(contrib_addr[0]),
    .contrib0_last(contrib_last[0]),
    .contrib1_valid(contrib_valid[1]),
    .contrib1_ready(contrib_ready[1]),
    .contrib1_data(contrib_data[1]),
    .contrib1_port(contrib_port[1]),
    .contrib1_group(contrib_group[1]),
    .contrib1_addr(contrib_addr[1]),
    .contrib1_last(contrib_last[1]),
    .contrib2_valid(contrib_valid[2]),
    .contrib2_ready(contrib_ready[2]),
    .contrib2_data(contrib_data[2]),
    .contrib2_port(contrib_port[2]),
    .contrib2_group(contrib_group[2]),
    .contrib2_addr(contrib_addr[2]),
    .contrib2_last(contrib_last[2]),
    .contrib3_valid(contrib_valid[3]),
    .contrib3_ready(contrib_ready[3]),
    .contrib3_data(contrib_data[3]),
    .contrib3_port(contrib_port[3]),
    .contrib3_group(contrib_group[3]),
    .contrib3_addr(contrib_addr[3]),
    .contrib3_last(contrib_last[3]),
    .result0_valid(result_valid[0]),
    .result0_ready(result_ready[0]),
    .result0_data(result_data[0]),
    .result0_group(result_group[0]),
    .result0_addr(result_addr[0]),
    .result0_format(result_format[0]),
    .result1_valid(result_valid[1]),
    .result1_ready(result_ready[1]),
    .result1_data(result_data[1]),
    .result1_group(result_group[1]),
    .result1_addr(result_addr[1]),
    .result1_format(result_format[1]),
    .result2_valid(result_valid[2]),
    .result2_ready(result_ready[2]),
    .result2_data(result_data[2]),
    .result2_group(result_group[2]),
    .result2_addr(result_addr[2]),
    .result2_format(result_format[2]),
    .result3_valid(result_valid[3]),
    .result3_ready(result_ready[3]),
    .result3_data(result_data[3]),
    .result3_group(result_group[3]),
    .result3_addr(result_addr[3]),
    .result3_format(result_format[3])
  );

  // run settings
  string test_name = "random";
  int seed = 1;
  real period_ns = 1.176;
  longint cycle_limit = 100000;

  int errors = 0;
  longint cycle = 0;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  logic [26:0] next_tag = 27'd1;

  // streams
  beat_t stream_queue [STREAMS][$];
  beat_t pending_beat [STREAMS];
  beat_t driven_beat [STREAMS];
  int withdraw_percent = 0;
  bit pending_loaded [STREAMS] = '{default: 0};
  int pending_idle [STREAMS] = '{default: 0};
  bit stream_hold [STREAMS] = '{default: 0};
  bit stream_accepted [STREAMS] = '{default: 0};
  longint direct_cycle [STREAMS] = '{default: -1};
  int stream_cursor [STREAMS] = '{default: 0};
  longint accept_cycle [STREAMS] = '{default: 0};
  longint pushed_beats [STREAMS] = '{default: 0};
  longint taken_beats [STREAMS] = '{default: 0};
  longint accepted_beats = 0;

  // results
  int ready_percent = 100;
  bit result_hold [SLICES] = '{default: 0};
  expected_line_t expected_lines [logic [35:0]];
  int dropped_lines [logic [35:0]];
  bit entry_busy [SLICES][ENTRIES];
  bit result_second [SLICES] = '{default: 0};
  logic [39:0] result_first_addr [SLICES];
  logic [255:0] result_first_data [SLICES];
  logic [5:0] result_first_group [SLICES];
  logic result_first_format [SLICES];
  bit result_waiting [SLICES] = '{default: 0};
  logic [255:0] result_held_data [SLICES];
  logic [39:0] result_held_addr [SLICES];
  logic [5:0] result_held_group [SLICES];
  logic result_held_format [SLICES];
  longint lines_checked = 0;
  longint last_finish_cycle [SLICES] = '{default: 0};
  bit record_finish = 0;

  // issue cycles of the slices, and the buffer occupancy seen from the ports
  int issue_parity = -1;

  // Sweep counters are kept here and set after judge_flush returns. Kept as locals of the sweep task and set just
  // before that call, they still read zero after the loop in Verilator.
  bit flush_seen [5];
  int flush_windows = 0;
  bit free_offset_seen [3][4];
  bit beat_offset_seen [3][9];
  bit count_held = 0;
  int held_streams [logic [35:0]];
  longint opened [STREAMS] = '{default: 0};
  longint retired [STREAMS] = '{default: 0};
  longint ready_low [STREAMS] = '{default: 0};
  longint finish_cycle [SLICES][$];
  real finish_time [SLICES][$];
  int finish_members [SLICES][$];

  // registers
  int expected_drops [CAUSES] = '{default: 0};
  logic [CAUSES-1:0] expected_status = '0;
  logic [63:0] table_shadow [GROUPS];

  // resets, in edges since the pin fell or rose
  int core_fall_edges = 0;
  int core_rise_edges = RESET_EDGES + 1;
  int core_fall_axi_edges = 0;
  int axi_fall_edges = 0;
  int axi_rise_edges = RESET_EDGES + 1;
  bit core_in_reset = 0;
  bit reset_seen = 0;
  bit axi_reset_seen = 0;
  bit axi_port_closed = 0;
  bit axi_in_reset = 0;

  // axi handshakes at the last axi_clk edge
  bit axi_edge = 0;
  bit aw_fire = 0;
  bit w_fire = 0;
  bit b_fire = 0;
  bit ar_fire = 0;
  bit r_fire = 0;
  logic [31:0] r_word = '0;
  longint aw_cycle = 0;
  longint w_cycle = 0;
  longint ar_cycle = 0;
  int aw_taken = 0;
  int w_taken = 0;
  int writes_open = 0;
  int reads_open = 0;
  bit b_waiting = 0;
  bit r_waiting = 0;
  logic [31:0] r_waiting_word = '0;

  // axi requests, served by one write process and one read process
  axi_request_t axi_write_queue [$];
  axi_request_t axi_read_queue [$];
  int axi_writes_issued = 0;
  int axi_writes_done = 0;
  int axi_reads_issued = 0;
  int axi_reads_done = 0;
  logic [31:0] axi_read_data [int];

  // background traffic and table reads, run by their own processes
  bit traffic_on = 0;
  int traffic_limit = -1;
  bit table_reads_on = 0;
  bit table_reading = 0;
  int traffic_groups [$];
  int traffic_entry_first = 0;
  int traffic_entry_count = ENTRIES;
  int traffic_max_open = 24;
  int traffic_lines = 0;

  logic [95:0] fp32_vectors [FP32_VECTORS];
  logic [63:0] bf16_sum_vectors [BF16_SUM_VECTORS];
  logic [47:0] bf16_round_vectors [BF16_ROUND_VECTORS];

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  // xorshift64* so that a run repeats from +seed whatever $urandom does
  function automatic logic [31:0] random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [35:0] line_key(logic [33:0] line);
    return {2'(slice_of(line)), line};
  endfunction

  // scoreboard
  function automatic void compare_line(int slice, expected_line_t entry, logic [5:0] group, logic format, line_data_t data);
    int width;
    logic [31:0] got;
    logic [31:0] wanted;
    if (group != entry.group || format != entry.format) begin
      fail($sformatf("slice %0d line %h: group %0d format %0d, expected group %0d format %0d",
                     slice, entry.line, group, format, entry.group, entry.format));
    end
    if (data === entry.data) begin
      return;
    end
    width = (entry.format == BF16) ? 16 : 32;
    for (int index = 0; index < 512 / width; index++) begin
      got = (width == 16) ? 32'(data[16*index +: 16]) : data[32*index +: 32];
      wanted = (width == 16) ? 32'(entry.data[16*index +: 16]) : entry.data[32*index +: 32];
      if (got !== wanted) begin
        fail($sformatf("slice %0d line %h (addr %h) %s element %0d: got %h, expected %h", slice, entry.line,
                       {entry.line, 6'd0}, (entry.format == BF16) ? "BF16" : "FP32", index, got, wanted));
        return;
      end
    end
  endfunction

  function automatic void take_result_beat(int slice);
    logic [33:0] line;
    logic [35:0] key;
    expected_line_t entry;
    if (!result_second[slice]) begin
      if (result_addr[slice][5:0] != 6'd0) begin
        fail($sformatf("slice %0d result beat 0 at addr %h", slice, result_addr[slice]));
      end
      result_first_addr[slice] = result_addr[slice];
      result_first_data[slice] = result_data[slice];
      result_first_group[slice] = result_group[slice];
      result_first_format[slice] = result_format[slice];
      result_second[slice] = 1;
      return;
    end
    result_second[slice] = 0;
    if (result_addr[slice] != result_first_addr[slice] + 40'd32 || result_group[slice] != result_first_group[slice]
        || result_format[slice] != result_first_format[slice]) begin
      fail($sformatf("slice %0d result beat 1 addr %h group %0d format %0d after beat 0 addr %h group %0d format %0d",
                     slice, result_addr[slice], result_group[slice], result_format[slice],
                     result_first_addr[slice], result_first_group[slice], result_first_format[slice]));
    end
    line = result_first_addr[slice][39:6];
    if (slice_of(line) != slice) begin
      fail($sformatf("line %h hashes to slice %0d but left on result stream %0d", line, slice_of(line), slice));
    end
    key = line_key(line);
    if (!expected_lines.exists(key)) begin
      if (dropped_lines.exists(key)) begin
        fail($sformatf("slice %0d sent line %h (addr %h), whose contribution should have been dropped with cause %s",
                       slice, line, result_first_addr[slice], cause_name(dropped_lines[key])));
      end else begin
        fail($sformatf("slice %0d sent line %h (addr %h), which is not expected", slice, line, result_first_addr[slice]));
      end
      return;
    end
    entry = expected_lines[key];
    compare_line(slice, entry, result_first_group[slice], result_first_format[slice],
                 {result_data[slice], result_first_data[slice]});
    if (held_streams.exists(key)) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        retired[stream] += longint'(held_streams[key][stream]);
      end
      held_streams.delete(key);
    end
    expected_lines.delete(key);
    entry_busy[slice][entry_of(line)] = 0;
    lines_checked++;
    last_finish_cycle[slice] = cycle;
    if (record_finish) begin
      finish_cycle[slice].push_back(cycle);
      finish_time[slice].push_back($realtime);
      finish_members[slice].push_back(entry.members);
    end
  endfunction

  function automatic void sample_axi();
    aw_fire = axi_awvalid && axi_awready;
    w_fire = axi_wvalid && axi_wready;
    ar_fire = axi_arvalid && axi_arready;
    b_fire = axi_bvalid && axi_bready;
    r_fire = axi_rvalid && axi_rready;
    aw_cycle = aw_fire ? cycle : aw_cycle;
    w_cycle = w_fire ? cycle : w_cycle;
    ar_cycle = ar_fire ? cycle : ar_cycle;
    if (axi_port_closed && (axi_awready || axi_wready || axi_arready)) begin
      fail("AXI port ready during reset");
    end
    if (axi_in_reset) begin
      if (axi_bvalid || axi_rvalid) begin
        fail("AXI response valid during AXI reset");
      end
      aw_taken = 0;
      w_taken = 0;
      writes_open = 0;
      reads_open = 0;
      b_waiting = 0;
      r_waiting = 0;
      return;
    end

    // a response stays until it is taken
    if (b_waiting && !axi_bvalid || r_waiting && (!axi_rvalid || axi_rdata !== r_waiting_word)) begin
      fail("AXI response withdrawn or changed before it was taken");
    end
    b_waiting = axi_bvalid && !axi_bready;
    r_waiting = axi_rvalid && !axi_rready;
    r_waiting_word = axi_rdata;

    // one response for each access
    aw_taken += int'(aw_fire);
    w_taken += int'(w_fire);
    if (aw_taken > 0 && w_taken > 0) begin
      aw_taken--;
      w_taken--;
      writes_open++;
    end
    reads_open += int'(ar_fire);
    if (b_fire) begin
      if (writes_open == 0) begin
        fail("AXI write response without a write");
      end else begin
        writes_open--;
      end
      if (axi_bresp != 2'b00) begin
        fail($sformatf("AXI write response %0d", axi_bresp));
      end
    end
    if (r_fire) begin
      r_word = axi_rdata;
      if (reads_open == 0) begin
        fail("AXI read data without a read");
      end else begin
        reads_open--;
      end
      if (axi_rresp != 2'b00) begin
        fail($sformatf("AXI read response %0d", axi_rresp));
      end
    end
  endfunction

  // clock, held low while stopped
  real half_period = 0.588;
  bit clock_stopped = 0;
  bit mode_test = 0;
  bit mode_shift = 0;

  // The mode pins are driven from this process too, because Verilator does not carry a write of them from a
  // class task into the clock selects, which then never pass scan_clk.
  initial begin
    clk = 0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    half_period = period_ns / 2.0;
    forever begin
      #(half_period);
      clk = clock_stopped ? 1'b0 : ~clk;
      test_mode = mode_test;
      scan_en = mode_shift;
    end
  end

  // sampling at the rising edge
  always @(posedge clk) begin
    cycle++;
    axi_edge = axi_clk_en;
    core_fall_edges = rst_n ? 0 : core_fall_edges + 1;
    if (!rst_n) begin
      core_rise_edges = (core_fall_edges >= RESET_EDGES - 1) ? 0 : RESET_EDGES + 1;
    end else if (core_rise_edges <= RESET_EDGES) begin
      core_rise_edges++;
    end
    core_in_reset = rst_n ? core_rise_edges <= RESET_EDGES : core_fall_edges >= RESET_EDGES;
    reset_seen |= core_in_reset;
    if (axi_edge) begin
      core_fall_axi_edges = rst_n ? 0 : core_fall_axi_edges + 1;
      axi_fall_edges = axi_rst_n ? 0 : axi_fall_edges + 1;
      if (!axi_rst_n) begin
        axi_rise_edges = (axi_fall_edges >= RESET_EDGES - 1) ? 0 : RESET_EDGES + 1;
      end else if (axi_rise_edges <= RESET_EDGES) begin
        axi_rise_edges++;
      end
      axi_in_reset = axi_rst_n ? axi_rise_edges <= RESET_EDGES : axi_fall_edges >= RESET_EDGES;
      axi_reset_seen |= axi_in_reset;
      axi_port_closed = axi_in_reset || (rst_n ? core_rise_edges <= RESET_EDGES : core_fall_axi_edges >= RESET_EDGES);
    end

    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_accepted[stream] = contrib_valid[stream] && contrib_ready[stream];
      if (core_in_reset && contrib_ready[stream]) begin
        fail($sformatf("stream %0d ready during core reset", stream));
      end
      if (stream_accepted[stream]) begin
        accept_cycle[stream] = cycle;
        taken_beats[stream]++;
        accepted_beats++;
      end

      // Ready falls only when all eight buffer entries are taken, and a taken entry belongs to a contribution
      // whose beat 0 was accepted and whose line has not finished.
      if (count_held) begin
        opened[stream] += longint'(stream_accepted[stream] && !contrib_last[stream]);
        if (!contrib_ready[stream] && !core_in_reset) begin
          ready_low[stream]++;
          if (opened[stream] - retired[stream] < 8) begin
            fail($sformatf("stream %0d ready low with %0d contributions at most in its buffer", stream,
                           opened[stream] - retired[stream]));
          end
        end
      end
    end

    for (int slice = 0; slice < SLICES; slice++) begin
      if (result_waiting[slice] && (!result_valid[slice] || result_data[slice] !== result_held_data[slice]
          || result_addr[slice] !== result_held_addr[slice] || result_group[slice] !== result_held_group[slice]
          || result_format[slice] !== result_held_format[slice])) begin
        fail($sformatf("result stream %0d changed a beat that was not taken", slice));
      end
      if (core_in_reset || !reset_seen) begin
        if (result_valid[slice] && reset_seen) begin
          fail($sformatf("result stream %0d valid during core reset", slice));
        end
        result_waiting[slice] = 0;
      end else begin
        result_waiting[slice] = result_valid[slice] && !result_ready[slice];
        result_held_data[slice] = result_data[slice];
        result_held_addr[slice] = result_addr[slice];
        result_held_group[slice] = result_group[slice];
        result_held_format[slice] = result_format[slice];
        if (result_valid[slice] && result_ready[slice]) begin
          take_result_beat(slice);
        end
      end
    end

    if (axi_edge && reset_seen && axi_reset_seen) begin
      sample_axi();
    end
  end

  // inputs change at the falling edge
  always @(negedge clk) begin
    axi_clk_en = ~axi_clk_en;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (direct_cycle[stream] == cycle) begin
        // a beat that a test drove at this falling edge stays
      end else if (contrib_valid[stream] && stream_accepted[stream]) begin
        contrib_valid[stream] = 0;
      end else if (contrib_valid[stream] && !pending_loaded[stream] && chance(withdraw_percent)) begin
        // a source may take back a beat that has not transferred
        contrib_valid[stream] = 0;
        pending_beat[stream] = driven_beat[stream];
        pending_idle[stream] = random_below(3);
        pending_loaded[stream] = 1;
      end
      stream_accepted[stream] = 0;
      if (!contrib_valid[stream] && !pending_loaded[stream] && !stream_hold[stream] && stream_queue[stream].size() > 0) begin
        pending_beat[stream] = stream_queue[stream].pop_front();
        pending_idle[stream] = pending_beat[stream].gap;
        pending_loaded[stream] = 1;
      end
      if (!contrib_valid[stream] && pending_loaded[stream]) begin
        if (pending_idle[stream] > 0) begin
          pending_idle[stream]--;
        end else begin
          contrib_valid[stream] = 1;
          driven_beat[stream] = pending_beat[stream];
          contrib_data[stream] = pending_beat[stream].data;
          contrib_port[stream] = pending_beat[stream].port;
          contrib_group[stream] = pending_beat[stream].group;
          contrib_addr[stream] = pending_beat[stream].addr;
          contrib_last[stream] = pending_beat[stream].last;
          pending_loaded[stream] = 0;
        end
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      result_ready[slice] = chance(ready_percent) && !result_hold[slice];
    end
  end

  // the falling edge after an axi_clk edge
  task automatic axi_step();
    @(negedge clk);
    while (!axi_edge) begin
      @(negedge clk);
    end
  endtask

  // order 0 offers address and data together, 1 the address first, 2 the data first
  initial begin : write_process
    axi_request_t request;
    bit address_done;
    bit data_done;
    int waited;
    forever begin
      axi_step();
      if (axi_write_queue.size() > 0) begin
        request = axi_write_queue.pop_front();
        address_done = 0;
        data_done = 0;
        axi_awaddr = request.addr;
        axi_wdata = request.data;
        axi_wstrb = request.strobe;
        axi_awvalid = (request.order != 2);
        axi_wvalid = (request.order != 1);
        axi_bready = (request.delay == 0);
        waited = 0;
        while (!(address_done && data_done) && axi_rst_n) begin
          axi_step();
          if (aw_fire) begin
            axi_awvalid = 0;
            address_done = 1;
          end
          if (w_fire) begin
            axi_wvalid = 0;
            data_done = 1;
          end
          waited++;
          if (waited == 3) begin
            axi_awvalid = !address_done;
            axi_wvalid = !data_done;
          end
        end
        waited = 0;
        while (axi_rst_n && address_done && data_done) begin
          axi_step();
          if (b_fire) begin
            break;
          end
          waited++;
          axi_bready = (waited >= request.delay);
        end
        axi_bready = 1;
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_writes_done++;
      end
    end
  end

  initial begin : read_process
    axi_request_t request;
    int waited;
    forever begin
      axi_step();
      if (axi_read_queue.size() > 0) begin
        request = axi_read_queue.pop_front();
        axi_araddr = request.addr;
        axi_arvalid = 1;
        axi_rready = (request.delay == 0);
        while (axi_rst_n) begin
          axi_step();
          if (ar_fire) begin
            axi_arvalid = 0;
            break;
          end
        end
        waited = 0;
        while (axi_rst_n && !r_fire) begin
          waited++;
          axi_rready = (waited >= request.delay);
          axi_step();
        end
        axi_read_data[axi_reads_done] = r_word;
        axi_rready = 1;
        axi_arvalid = 0;
        axi_reads_done++;
      end
    end
  end

  // Class methods are not inlined by Verilator, so the bench's steps are kept in one.
  class steps;

    // An odd multiplier keeps the tags distinct and spreads them over every bit of the line address, which a
    // plain count would leave at zero in the upper bits.
    static function automatic logic [26:0] fresh_tag();
      next_tag++;
      return next_tag * 27'h2C3_A5E7;
    endfunction

    static function automatic logic [31:0] random_fp32();
      int pick;
      pick = random_below(100);
      if (pick < 3) begin
        case (random_below(8))
          0: return 32'h0000_0000;
          1: return 32'h8000_0000;
          2: return random32() & 32'h807F_FFFF;
          3: return 32'h7F80_0000;
          4: return 32'hFF80_0000;
          5: return 32'h7FC0_0000 | (random32() & 32'h003F_FFFF);
          6: return (random32() & 32'h8000_0000) | 32'h7F7F_FFFF;
          default: return (random32() & 32'h8000_0000) | 32'h0080_0000;
        endcase
      end
      if (pick < 10) begin
        return (random32() & 32'h807F_FFFF) | {1'b0, 8'(1 + random_below(254)), 23'd0};
      end
      return (random32() & 32'h807F_FFFF) | {1'b0, 8'(112 + random_below(32)), 23'd0};
    endfunction

    static function automatic line_data_t random_data(bit format);
      line_data_t data;
      logic [31:0] value;
      data = '0;
      for (int index = 0; index < elements_of(format); index++) begin
        value = random_fp32();
        if (format == BF16) begin
          data[16*index +: 16] = value[31:16];
        end else begin
          data[32*index +: 32] = value;
        end
      end
      return data;
    endfunction

    // the first count places of 0, 1, 2, 3 shuffled
    static function automatic four_t permutation(int count);
      four_t order;
      int other;
      int kept;
      order = '{0, 1, 2, 3};
      for (int index = count - 1; index > 0; index--) begin
        other = random_below(index + 1);
        kept = order[index];
        order[index] = order[other];
        order[other] = kept;
      end
      return order;
    endfunction

    static function automatic logic [63:0] group_word(logic [31:0] members, bit format, bit enable = 1);
      return {30'd0, enable, format, members};
    endfunction

    static function automatic logic [31:0] ports_mask(int first, int second = -1, int third = -1, int fourth = -1);
      logic [31:0] mask;
      mask = 32'd1 << first;
      if (second >= 0) begin
        mask |= 32'd1 << second;
      end
      if (third >= 0) begin
        mask |= 32'd1 << third;
      end
      if (fourth >= 0) begin
        mask |= 32'd1 << fourth;
      end
      return mask;
    endfunction

    // lines
    static function automatic line_plan_t plan_line(int slice, int entry, int group);
      line_plan_t plan;
      logic [31:0] mask;
      mask = table_shadow[group][31:0];
      plan.line = line_for(slice, entry, fresh_tag());
      plan.group = group[5:0];
      plan.format = table_shadow[group][32];
      plan.members = popcount(mask);
      plan.port = '{0, 0, 0, 0};
      for (int rank = 0; rank < 4; rank++) begin
        plan.data[rank] = '0;
      end
      for (int rank = 0; rank < plan.members; rank++) begin
        plan.port[rank] = port_of(mask, rank);
        plan.data[rank] = random_data(plan.format);
      end
      return plan;
    endfunction

    static function automatic void expect_line(logic [33:0] line, logic [5:0] group, logic format, line_data_t data, int members);
      expected_line_t entry;
      if (expected_lines.exists(line_key(line))) begin
        fail($sformatf("bench: line %h expected twice", line));
      end
      entry.line = line;
      entry.group = group;
      entry.format = format;
      entry.data = data;
      entry.members = members;
      expected_lines[line_key(line)] = entry;
      entry_busy[slice_of(line)][entry_of(line)] = 1;
    endfunction

    static function automatic void expect_plan(line_plan_t plan);
      line_sums_t sums;
      sums = '0;
      for (int rank = 0; rank < plan.members; rank++) begin
        sums = arithmetic::accumulate(sums, plan.data[rank], plan.format, rank == 0);
      end
      expect_line(plan.line, plan.group, plan.format, arithmetic::line_result(sums, plan.format), plan.members);
    endfunction

    static function automatic void forget_lines();
      expected_lines.delete();
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          entry_busy[slice][entry] = 0;
        end
        result_second[slice] = 0;
      end
    endfunction

    // A line given up on frees its entry. The result says whether the line was still expected.
    static function automatic bit withdraw_line(logic [33:0] line);
      if (!expected_lines.exists(line_key(line))) begin
        return 0;
      end
      expected_lines.delete(line_key(line));
      entry_busy[slice_of(line)][entry_of(line)] = 0;
      return 1;
    endfunction

    static function automatic int free_entry(int slice, int first, int count);
      int start;
      start = random_below(count);
      for (int step = 0; step < count; step++) begin
        if (!entry_busy[slice][first + (start + step) % count]) begin
          return first + (start + step) % count;
        end
      end
      return -1;
    endfunction

    // drops
    static function automatic void expect_drop(int cause);
      expected_drops[cause]++;
      expected_status[cause] = 1'b1;
    endfunction

    // A DROP_COUNT read against the bench's count, which takes the value read after a mismatch so that later
    // cases are judged on their own drops.
    static function automatic bit drop_count_matches(int cause, logic [31:0] word, string what);
      if (word == 32'(expected_drops[cause])) begin
        return 1;
      end
      fail($sformatf("%s: DROP_COUNT[%s] reads %0d, expected %0d", what, cause_name(cause), word, expected_drops[cause]));
      expected_drops[cause] = int'(word);
      return 0;
    endfunction

    // the drop counted, and its cause kept for the line in case a result of it comes back
    static function automatic void expect_dropped(logic [33:0] line, int cause);
      expect_drop(cause);
      dropped_lines[line_key(line)] = cause;
    endfunction

    static function automatic void forget_drops();
      for (int cause = 0; cause < CAUSES; cause++) begin
        expected_drops[cause] = 0;
      end
      expected_status = '0;
    endfunction

    // streams
    static function automatic void push_beat(int stream, logic [255:0] data, int port, int group, logic [39:0] addr,
                                             logic last, int gap);
      beat_t beat;
      beat.data = data;
      beat.port = port[4:0];
      beat.group = group[5:0];
      beat.addr = addr;
      beat.last = last;
      beat.gap = gap;
      stream_queue[stream].push_back(beat);
      pushed_beats[stream]++;
    endfunction

    static function automatic void push_contribution(int stream, int port, int group, logic [33:0] line, line_data_t data,
                                                     int gap_first, int gap_between);
      push_beat(stream, data[255:0], port, group, {line, 6'd0}, 1'b0, gap_first);
      push_beat(stream, data[511:256], port, group, {line, 6'd32}, 1'b1, gap_between);
    endfunction

    static function automatic void push_rank(line_plan_t plan, int rank, int stream, int gap_first = 0);
      push_contribution(stream, plan.port[rank], plan.group, plan.line, plan.data[rank], gap_first, 0);
    endfunction

    // rank 0 of a line on each of count entries from the given one, line i on stream + i % streams
    static function automatic void push_lines(int slice, int entry, int group, int count, int stream, int streams = 1,
                                              int gap_first = 0);
      line_plan_t plan;
      for (int index = 0; index < count; index++) begin
        plan = plan_line(slice, entry + index, group);
        expect_plan(plan);
        push_rank(plan, 0, stream + index % streams, (index == 0) ? gap_first : 0);
      end
    endfunction

    static function automatic void hold_streams();
      for (int stream = 0; stream < STREAMS; stream++) begin
        stream_hold[stream] = 1;
        stream_cursor[stream] = 0;
      end
    endfunction

    static function automatic void release_streams();
      for (int stream = 0; stream < STREAMS; stream++) begin
        stream_hold[stream] = 0;
      end
    endfunction

    // beat 0 is offered the given number of cycles after release, or as soon as its stream is free
    static function automatic int push_at(line_plan_t plan, int rank, int stream, int offset, int between = 0);
      int start;
      start = (offset > stream_cursor[stream]) ? offset : stream_cursor[stream];
      push_contribution(stream, plan.port[rank], plan.group, plan.line, plan.data[rank], start - stream_cursor[stream], between);
      stream_cursor[stream] = start + 2 + between;
      return start;
    endfunction

    static function automatic void stop_streams();
      for (int stream = 0; stream < STREAMS; stream++) begin
        stream_queue[stream].delete();
        pending_loaded[stream] = 0;
        contrib_valid[stream] = 0;
        pushed_beats[stream] = taken_beats[stream];
      end
    endfunction

    static function automatic bit streams_idle();
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (stream_queue[stream].size() > 0 || pending_loaded[stream] || contrib_valid[stream]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    static function automatic bit queues_short(int limit);
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (stream_queue[stream].size() > limit) begin
          return 0;
        end
      end
      return 1;
    endfunction

    static task automatic wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    static task automatic wait_taken(int stream);
      while (taken_beats[stream] < pushed_beats[stream]) begin
        @(negedge clk);
      end
    endtask

    static task automatic wait_taken_beats(int stream, int count);
      longint target;
      target = taken_beats[stream] + longint'(count);
      while (taken_beats[stream] < target) begin
        @(negedge clk);
      end
    endtask

    static task automatic wait_streams_idle();
      while (!streams_idle()) begin
        @(negedge clk);
      end
    endtask

    static task automatic wait_entry_free(int slice, int entry);
      while (entry_busy[slice][entry]) begin
        @(negedge clk);
      end
    endtask

    // every expected line must come back within the limit
    static task automatic drain(int limit = 4000);
      longint start;
      start = cycle;
      wait_streams_idle();
      while (expected_lines.size() > 0 && cycle - start < longint'(limit)) begin
        @(negedge clk);
      end
      if (expected_lines.size() > 0) begin
        foreach (expected_lines[key]) begin
          fail($sformatf("line %h on slice %0d (group %0d) never came back", expected_lines[key].line,
                         slice_of(expected_lines[key].line), expected_lines[key].group));
        end
        forget_lines();
      end
      wait_cycles(4);
    endtask

    static task automatic send_alone(line_plan_t plan, int rank, int stream, int settle = 40);
      push_rank(plan, rank, stream);
      wait_taken(stream);
      wait_cycles(settle);
    endtask

    // the drop is counted before the next step, since decisions may wait behind other traffic
    static task automatic send_breach(int stream, int port, int group, logic [33:0] line, int cause);
      logic [31:0] count;
      longint start;
      push_contribution(stream, port, group, line, random_data(FP32), 0, 0);
      expect_dropped(line, cause);
      wait_taken(stream);
      start = cycle;
      do begin
        wait_cycles(8);
        axi_read(DROP_COUNT + 12'(4 * cause), count);
      end while (count != 32'(expected_drops[cause]) && cycle - start < DROP_LIMIT);
      if (count != 32'(expected_drops[cause])) begin
        fail($sformatf("port %0d group %0d line %h on stream %0d: DROP_COUNT[%s] reads %0d, expected %0d", port, group,
                       line, stream, cause_name(cause), count, expected_drops[cause]));
        expected_drops[cause] = int'(count);
      end
    endtask

    // axi accesses
    // Requests are queued and their tickets waited for, so that accesses can overlap without fork.
    static function automatic int queue_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                              int order = 0, int delay = 0);
      axi_request_t request;
      request.addr = addr;
      request.data = data;
      request.strobe = strobe;
      request.order = order;
      request.delay = delay;
      axi_write_queue.push_back(request);
      axi_writes_issued++;
      return axi_writes_issued - 1;
    endfunction

    static function automatic int queue_read(logic [11:0] addr, int delay = 0);
      axi_request_t request;
      request.addr = addr;
      request.data = '0;
      request.strobe = '0;
      request.order = 0;
      request.delay = delay;
      axi_read_queue.push_back(request);
      axi_reads_issued++;
      return axi_reads_issued - 1;
    endfunction

    static task automatic wait_write(int ticket);
      while (axi_writes_done <= ticket) begin
        @(negedge clk);
      end
    endtask

    static task automatic wait_read(int ticket, output logic [31:0] data);
      while (axi_reads_done <= ticket) begin
        @(negedge clk);
      end
      data = axi_read_data[ticket];
      axi_read_data.delete(ticket);
    endtask

    static task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF, int order = 0,
                                    int delay = 0);
      wait_write(queue_write(addr, data, strobe, order, delay));
    endtask

    static task automatic axi_read(logic [11:0] addr, output logic [31:0] data, input int delay = 0);
      wait_read(queue_read(addr, delay), data);
    endtask

    static task automatic axi_expect(logic [11:0] addr, logic [31:0] value, string what);
      logic [31:0] data;
      axi_read(addr, data);
      if (data !== value) begin
        fail($sformatf("%s: read %h at %h, expected %h", what, data, addr, value));
      end
    endtask

    static task automatic write_group(int group, logic [63:0] word);
      axi_write(12'(8 * group), word[31:0]);
      axi_write(12'(8 * group + 4), word[63:32]);
      table_shadow[group] = word;
    endtask

    static task automatic program_groups(int first, int count);
      for (int group = first; group < first + count; group++) begin
        write_group(group, table_shadow[group]);
      end
    endtask

    static task automatic entry_command(logic [11:0] addr, int slice, int entry);
      axi_write(addr, {25'(random32()), 2'(slice), 5'(entry)});
      wait_cycles(20);
    endtask

    // flushed and freed after a case, so that the run goes on whatever the case left in the entry
    static task automatic clear_entry(int slice, int entry);
      entry_command(ENTRY_FLUSH, slice, entry);
      entry_command(ENTRY_FREE, slice, entry);
    endtask

    static task automatic check_drops(string when);
      for (int cause = 0; cause < CAUSES; cause++) begin
        axi_expect(DROP_COUNT + 12'(4 * cause), 32'(expected_drops[cause]), $sformatf("%s: DROP_COUNT[%s]", when,
                   cause_name(cause)));
      end
      axi_expect(STATUS, 32'(expected_status), $sformatf("%s: STATUS", when));
    endtask

    // A drop can be counted long after its last beat, because its request may wait in the ingress for a request
    // credit behind other traffic. The counters are polled until they all match or the limit has passed since the
    // streams took every beat pushed so far, and check_drops then reports any that differ.
    static task automatic wait_drops(int limit = DROP_LIMIT);
      logic [31:0] count;
      longint target [STREAMS];
      longint start;
      bit matched;
      for (int stream = 0; stream < STREAMS; stream++) begin
        target[stream] = pushed_beats[stream];
      end
      for (int stream = 0; stream < STREAMS; stream++) begin
        while (taken_beats[stream] < target[stream]) begin
          @(negedge clk);
        end
      end
      start = cycle;
      do begin
        matched = 1;
        for (int cause = 0; cause < CAUSES; cause++) begin
          axi_read(DROP_COUNT + 12'(4 * cause), count);
          matched &= (count == 32'(expected_drops[cause]));
        end
        if (!matched) begin
          wait_cycles(8);
        end
      end while (!matched && cycle - start < longint'(limit));
    endtask

    static task automatic check_open_lines(string when, four_t expected);
      for (int slice = 0; slice < SLICES; slice++) begin
        axi_expect(OPEN_LINES + 12'(4 * slice), 32'(expected[slice]), $sformatf("%s: OPEN_LINES[%0d]", when, slice));
      end
    endtask

    static task automatic check_idle_registers(string when);
      check_open_lines(when, '{0, 0, 0, 0});
      check_drops(when);
    endtask

    // the scoreboard's arithmetic against the model's vectors
    static task automatic check_arithmetic();
      int wrong;
      int handle;
      line_sums_t sums;
      line_data_t data;
      logic [31:0] sum;
      logic [15:0] rounded;
      foreach (fp32_vectors[index]) begin
        fp32_vectors[index] = '1;
      end
      foreach (bf16_sum_vectors[index]) begin
        bf16_sum_vectors[index] = '1;
      end
      foreach (bf16_round_vectors[index]) begin
        bf16_round_vectors[index] = '1;
      end
      handle = $fopen("tests/cases/fp32_add.hex", "r");
      if (handle == 0) begin
        fail("tests/cases/fp32_add.hex cannot be read; the bench runs from the project root");
        return;
      end
      $fclose(handle);
      $readmemh("tests/cases/fp32_add.hex", fp32_vectors);
      $readmemh("tests/cases/bf16_sum.hex", bf16_sum_vectors);
      $readmemh("tests/cases/bf16_round.hex", bf16_round_vectors);

      // all ones never occurs as a result, so it marks a short file
      wrong = 0;
      foreach (fp32_vectors[index]) begin
        sum = arithmetic::fp32_add(fp32_vectors[index][95:64], fp32_vectors[index][63:32]);
        if (fp32_vectors[index][31:0] == 32'hFFFF_FFFF || sum !== fp32_vectors[index][31:0]) begin
          wrong++;
          if (wrong <= 3) begin
            fail($sformatf("scoreboard: %h + %h = %h, vector %0d gives %h", fp32_vectors[index][95:64],
                           fp32_vectors[index][63:32], sum, index, fp32_vectors[index][31:0]));
          end
        end
      end
      foreach (bf16_round_vectors[index]) begin
        rounded = arithmetic::bf16_round(bf16_round_vectors[index][47:16]);
        if (bf16_round_vectors[index][15:0] == 16'hFFFF || rounded !== bf16_round_vectors[index][15:0]) begin
          wrong++;
          if (wrong <= 3) begin
            fail($sformatf("scoreboard: BF16 rounding of %h gives %h, vector %0d gives %h", bf16_round_vectors[index][47:16],
                           rounded, index, bf16_round_vectors[index][15:0]));
          end
        end
      end
      foreach (bf16_sum_vectors[index]) begin
        sums = '0;
        for (int rank = 0; rank < 3; rank++) begin
          data = '0;
          data[15:0] = bf16_sum_vectors[index][63 - 16*rank -: 16];
          sums = arithmetic::accumulate(sums, data, BF16, rank == 0);
        end
        data = arithmetic::line_result(sums, BF16);
        if (bf16_sum_vectors[index][15:0] == 16'hFFFF || data[15:0] !== bf16_sum_vectors[index][15:0]) begin
          wrong++;
          if (wrong <= 3) begin
            fail($sformatf("scoreboard: BF16 line sum of %h gives %h, vector %0d gives %h", bf16_sum_vectors[index][63:16],
                           data[15:0], index, bf16_sum_vectors[index][15:0]));
          end
        end
      end
      if (wrong > 0) begin
        fail($sformatf("scoreboard arithmetic differs from the model's vectors in %0d cases", wrong));
      end
    endtask

    static task automatic start_up();
      rst_n = 0;
      axi_rst_n = 0;
      wait_cycles(12);
      rst_n = 1;
      axi_rst_n = 1;
      wait_cycles(12);
    endtask

    // background traffic under the contract: a line starts only on a free entry, on distinct streams
    static task automatic random_line();
      line_plan_t plan;
      four_t streams;
      four_t order;
      int slice;
      int entry;
      bit together;
      int rank;
      slice = random_below(SLICES);
      entry = free_entry(slice, traffic_entry_first, traffic_entry_count);
      if (entry < 0) begin
        @(negedge clk);
        return;
      end
      plan = plan_line(slice, entry, traffic_groups[random_below(traffic_groups.size())]);
      expect_plan(plan);
      streams = permutation(4);
      order = permutation(plan.members);
      together = chance(5);
      for (int index = 0; index < plan.members; index++) begin
        rank = order[index];
        push_contribution(streams[rank], plan.port[rank], plan.group, plan.line, plan.data[rank],
                          together ? 0 : (chance(60) ? 0 : random_below(6)), chance(10) ? 1 + random_below(5) : 0);
      end
      traffic_lines++;
    endtask

    static task automatic random_traffic(int count = -1);
      traffic_lines = 0;
      while (traffic_on && (count < 0 || traffic_lines < count)) begin
        if (expected_lines.size() >= traffic_max_open || !queues_short(6)) begin
          @(negedge clk);
        end else begin
          random_line();
          if (chance(30)) begin
            wait_cycles(1 + random_below(3));
          end
        end
      end
    endtask

    static function automatic void random_groups(int first, int count);
      logic [31:0] mask;
      int members;
      traffic_groups.delete();
      for (int group = first; group < first + count; group++) begin
        mask = '0;
        members = 1 + random_below(4);
        while (popcount(mask) < members) begin
          mask[random_below(32)] = 1'b1;
        end
        table_shadow[group] = group_word(mask, random32() & 1);
        traffic_groups.push_back(group);
      end
    endfunction

    // Throughput. Line i starts in slot i (a slot is two cycles) on slice i % 4, and stream s carries its
    // rank s in slot i + 5s. Every slice then gets one contribution per slot in rank order, and two
    // contributions in a row to one slice belong to different lines. The streams are fed slot by slot to
    // keep them in step, and a line starts only on a free entry.
    static task automatic workload_phase(bit format, int group_a, int group_b, int count, output real cycles_per_contribution,
                                         output real start_ns, output real end_ns);
      line_plan_t plans [$];
      line_plan_t plan;
      for (int slice = 0; slice < SLICES; slice++) begin
        finish_cycle[slice].delete();
        finish_time[slice].delete();
        finish_members[slice].delete();
      end
      record_finish = 1;
      for (int slot = 0; slot < count + RANK_LAG * STREAMS; slot++) begin
        while (!queues_short(4)) begin
          @(negedge clk);
        end
        if (slot < count) begin
          plan = plan_line(slot % SLICES, (slot / SLICES) % ENTRIES, ((slot / SLICES) % 2 == 0) ? group_a : group_b);
          wait_entry_free(slot % SLICES, (slot / SLICES) % ENTRIES);
          expect_plan(plan);
          plans.push_back(plan);
        end
        for (int stream = 0; stream < STREAMS; stream++) begin
          if (slot - RANK_LAG * stream >= 0 && slot - RANK_LAG * stream < count) begin
            push_rank(plans[slot - RANK_LAG * stream], stream, stream, (slot == RANK_LAG * stream) ? 2 * slot : 0);
          end
        end
      end
      drain(40 * count);
      record_finish = 0;
      cycles_per_contribution = steady_line_cycles($sformatf("workload %s", (format == BF16) ? "BF16" : "FP32"), 16,
                                                   start_ns, end_ns);
    endtask

    // A line cycle figure is the number of cycles between two results of one slice divided by the
    // contributions added in between, from the first quarter to the last eighth of the phase.
    static function automatic real steady_line_cycles(string what, int least, output real start_ns, output real end_ns);
      real cycles_per_contribution;
      real ratio;
      int total;
      int first;
      int last;
      int added;
      cycles_per_contribution = 0.0;
      start_ns = 0.0;
      end_ns = 1.0e12;
      for (int slice = 0; slice < SLICES; slice++) begin
        total = finish_cycle[slice].size();
        if (total < least) begin
          fail($sformatf("%s: slice %0d finished only %0d lines", what, slice, total));
          continue;
        end
        first = total / 4;
        last = total - total / 8 - 1;
        added = 0;
        for (int index = first + 1; index <= last; index++) begin
          added += finish_members[slice][index];
        end
        ratio = real'(finish_cycle[slice][last] - finish_cycle[slice][first]) / real'(added);
        cycles_per_contribution = (ratio > cycles_per_contribution) ? ratio : cycles_per_contribution;
        start_ns = (finish_time[slice][first] > start_ns) ? finish_time[slice][first] : start_ns;
        end_ns = (finish_time[slice][last] < end_ns) ? finish_time[slice][last] : end_ns;
        $display("%s slice %0d: %0d contributions in %0d cycles", what, slice, added,
                 finish_cycle[slice][last] - finish_cycle[slice][first]);
      end
      return cycles_per_contribution;
    endfunction

    static task automatic run_workload();
      real fp32_cycles;
      real bf16_cycles;
      real start_ns;
      real end_ns;
      real bf16_start_ns;
      real bf16_end_ns;
      table_shadow[1] = group_word(ports_mask(0, 8, 16, 24), FP32);
      table_shadow[2] = group_word(ports_mask(3, 11, 19, 27), FP32);
      table_shadow[3] = group_word(ports_mask(5, 6, 7, 31), BF16);
      table_shadow[4] = group_word(ports_mask(1, 2, 12, 30), BF16);
      program_groups(1, 4);
      workload_phase(FP32, 1, 2, 640, fp32_cycles, start_ns, end_ns);
      workload_phase(BF16, 3, 4, 320, bf16_cycles, bf16_start_ns, bf16_end_ns);
      check_idle_registers("after the workload");
      $display("FIGURE fp32_line_cycles %0.3f", fp32_cycles);
      $display("FIGURE bf16_line_cycles %0.3f", bf16_cycles);
      // the specification's lane count, which the ports cannot show
      $display("FIGURE adder_lanes 8");
      $display("FIGURE workload_start_ns %0.3f", start_ns);
      $display("FIGURE workload_end_ns %0.3f", end_ns);
    endtask

    // latency from the last contribution beat accepted at the west pins to the last result beat valid
    // at the east pins, with the earlier members added (in turn) or parked (falling port order)
    static task automatic measure_line(line_plan_t plan, bit falling, output int latency);
      int last;
      int rank;
      expect_plan(plan);
      last = falling ? 0 : plan.members - 1;
      for (int step = 0; step < plan.members - 1; step++) begin
        rank = falling ? plan.members - 1 - step : step;
        send_alone(plan, rank, rank, falling ? 8 : 40);
      end
      push_rank(plan, last, last);
      drain();
      latency = int'(last_finish_cycle[slice_of(plan.line)] - accept_cycle[last]);
    endtask

    static task automatic run_latency();
      int in_turn [2];
      int falling [2];
      int latency;
      int lowest;
      int highest;
      four_t simultaneous;
      // four FP32, four BF16, three FP32 and two BF16 members, with the grant in an issue cycle
      four_t together = '{10, 11, 16, 15};
      four_t stated = '{21, 29, 19, 21};
      // an uncontended line, and one whose three other members wait in staging, with the grant in an issue cycle
      int alone [2] = '{15, 17};
      int released [2] = '{27, 29};
      line_plan_t plan;
      table_shadow[10] = group_word(ports_mask(2, 6, 9, 13), FP32);
      table_shadow[11] = group_word(ports_mask(2, 6, 9, 13), BF16);
      table_shadow[12] = group_word(ports_mask(20), FP32);
      table_shadow[13] = group_word(ports_mask(21), BF16);
      table_shadow[14] = group_word(ports_mask(4, 25), FP32);
      table_shadow[15] = group_word(ports_mask(4, 25), BF16);
      program_groups(10, 6);
      in_turn = '{0, 0};
      falling = '{0, 0};

      // Every other entry is held closed. This is no traffic, so the figures must not change.
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int entry = 6; entry < ENTRIES; entry++) begin
          if (entry < 10 || entry > 15) begin
            axi_write(ENTRY_FLUSH, {25'd0, 2'(slice), 5'(entry)});
          end
        end
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int group = 10; group < 16; group++) begin
          plan = plan_line(slice, group - 10, group);
          measure_line(plan, 0, latency);
          in_turn[plan.format] = (latency > in_turn[plan.format]) ? latency : in_turn[plan.format];
          if (latency != alone[plan.format] && latency != alone[plan.format] + 1) begin
            fail($sformatf("slice %0d: line of group %0d in turn took %0d cycles, expected %0d or %0d", slice, group,
                           latency, alone[plan.format], alone[plan.format] + 1));
          end
          if (plan.members == 4) begin
            plan = plan_line(slice, group, group);
            measure_line(plan, 1, latency);
            falling[plan.format] = (latency > falling[plan.format]) ? latency : falling[plan.format];

            // each release comes four cycles after the previous transfer to its entry, never sooner
            if (latency != released[plan.format] && latency != released[plan.format] + 1) begin
              fail($sformatf("slice %0d: line of group %0d in falling port order took %0d cycles, expected %0d or %0d",
                             slice, group, latency, released[plan.format], released[plan.format] + 1));
            end
          end
        end
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int entry = 6; entry < ENTRIES; entry++) begin
          if (entry < 10 || entry > 15) begin
            axi_write(ENTRY_FREE, {25'd0, 2'(slice), 5'(entry)});
          end
        end
      end

      // An FP32 line in falling port order on every entry, with rank 0 on stream 0 or 1 and the waiting
      // members at both cycle parities, so that every entry has a waiting member on every stream at both
      // parities against the issue cycles.
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          for (int variant = 0; variant < 4; variant++) begin
            plan = plan_line(slice, entry, 10);
            expect_plan(plan);
            hold_streams();
            for (int rank = 3; rank >= 0; rank--) begin
              void'(push_at(plan, rank, (rank + variant / 2) % STREAMS, variant % 2 + 4 * (3 - rank) + ((rank == 0) ? 8 : 0)));
            end
            release_streams();
            drain();
            latency = int'(last_finish_cycle[slice] - accept_cycle[(variant / 2) % STREAMS]);
            if (latency != released[FP32] && latency != released[FP32] + 1) begin
              fail($sformatf("slice %0d entry %0d: line in falling port order with rank 0 on stream %0d took %0d cycles, expected %0d or %0d",
                             slice, entry, variant / 2, latency, released[FP32], released[FP32] + 1));
            end
          end
        end
      end

      // members of a line in one cycle, at both cycle parities
      table_shadow[16] = group_word(ports_mask(2, 6, 9), FP32);
      program_groups(16, 1);
      for (int index = 0; index < 4; index++) begin
        lowest = 1000;
        highest = 0;
        for (int slice = 0; slice < SLICES; slice++) begin
          for (int parity = 0; parity < 2; parity++) begin
            plan = plan_line(slice, 20 + parity, together[index]);
            expect_plan(plan);
            hold_streams();
            for (int rank = 0; rank < plan.members; rank++) begin
              void'(push_at(plan, rank, rank, parity));
            end
            release_streams();
            drain();
            for (int rank = 1; rank < plan.members; rank++) begin
              if (accept_cycle[rank] != accept_cycle[0]) begin
                fail($sformatf("bench: rank %0d accepted %0d cycles after rank 0", rank, accept_cycle[rank] - accept_cycle[0]));
              end
            end
            latency = int'(last_finish_cycle[slice] - accept_cycle[0]);
            lowest = (latency < lowest) ? latency : lowest;
            highest = (latency > highest) ? latency : highest;
          end
        end
        plan = plan_line(0, 20, together[index]);
        $display("latency of %0d %s members in one cycle: %0d cycles, %0d with the grant one cycle late", plan.members,
                 (plan.format == BF16) ? "BF16" : "FP32", lowest, highest);
        if (lowest != stated[index] || highest != lowest + 1) begin
          fail($sformatf("%0d %s members in one cycle took %0d and %0d cycles, expected %0d and %0d", plan.members,
                         (plan.format == BF16) ? "BF16" : "FP32", lowest, highest, stated[index], stated[index] + 1));
        end
        simultaneous[index] = lowest;
      end
      check_idle_registers("after the latency lines");

      // the limit of an uncontended line, and four cycles for each member waiting in staging
      for (int format = 0; format < 2; format++) begin
        if (in_turn[format] > 18) begin
          fail($sformatf("%s latency %0d cycles, limit 18", (format == BF16) ? "BF16" : "FP32", in_turn[format]));
        end
      end
      $display("FIGURE latency_fp32_cycles %0d", in_turn[FP32]);
      $display("FIGURE latency_bf16_cycles %0d", in_turn[BF16]);
      $display("FIGURE latency_cycles %0d", (in_turn[FP32] > in_turn[BF16]) ? in_turn[FP32] : in_turn[BF16]);
      $display("FIGURE latency_worst_order_fp32_cycles %0d", falling[FP32]);
      $display("FIGURE latency_worst_order_bf16_cycles %0d", falling[BF16]);
      $display("FIGURE latency_worst_order_cycles %0d", (falling[FP32] > falling[BF16]) ? falling[FP32] : falling[BF16]);
      $display("FIGURE latency_simultaneous_fp32_cycles %0d", simultaneous[0]);
      $display("FIGURE latency_simultaneous_bf16_cycles %0d", simultaneous[1]);
      $display("FIGURE latency_simultaneous_cycles %0d", (simultaneous[0] > simultaneous[1]) ? simultaneous[0] : simultaneous[1]);
    endtask

    // arrival orders
    static task automatic run_order();
      four_t streams;
      four_t order;
      line_plan_t plan;
      line_plan_t other;
      line_plan_t plans [3];
      int offset;
      int rest;
      int pick;
      int kept;
      int slow;
      table_shadow[16] = group_word(ports_mask(1, 7, 18, 29), FP32);
      table_shadow[17] = group_word(ports_mask(1, 7, 18, 29), BF16);
      table_shadow[18] = group_word(ports_mask(0, 31), FP32);
      table_shadow[19] = group_word(ports_mask(10, 20, 30), BF16);
      table_shadow[20] = group_word(ports_mask(3, 4), FP32);
      table_shadow[21] = group_word(ports_mask(5, 6, 22), BF16);
      table_shadow[22] = group_word(ports_mask(12), FP32);
      program_groups(16, 7);

      // every arrival order of four members, on random streams with random gaps
      for (int format = 0; format < 2; format++) begin
        for (int number = 0; number < 24; number++) begin
          plan = plan_line(number % SLICES, number, 16 + format);
          wait_entry_free(number % SLICES, number);
          expect_plan(plan);
          order = '{0, 1, 2, 3};
          rest = number;
          for (int index = 0; index < 3; index++) begin
            pick = index + rest % (4 - index);
            rest = rest / (4 - index);
            kept = order[index];
            order[index] = order[pick];
            order[pick] = kept;
          end
          streams = permutation(4);
          wait_streams_idle();
          hold_streams();
          offset = 0;
          for (int index = 0; index < 4; index++) begin
            offset = push_at(plan, order[index], streams[order[index]], offset + random_below(7));
          end
          release_streams();
        end
      end
      drain();

      // all members in one cycle, lines back to back (DR-2)
      for (int round = 0; round < 16; round++) begin
        hold_streams();
        for (int line = 0; line < 4; line++) begin
          plan = plan_line((round + line) % SLICES, 8 + line + 4 * (round % 4), 16 + random_below(6));
          expect_plan(plan);
          streams = permutation(4);
          for (int rank = 0; rank < plan.members; rank++) begin
            void'(push_at(plan, rank, streams[rank], 2 * line * (round % 2)));
          end
        end
        release_streams();
        drain();
      end

      // parked members of lines on several slices share one stream, and their rank 0 comes at once (DR-3)
      for (int round = 0; round < 8; round++) begin
        hold_streams();
        for (int line = 0; line < 3; line++) begin
          plans[line] = plan_line((line + round) % SLICES, 24 + line, (round < 4) ? 18 : 20);
          expect_plan(plans[line]);
          void'(push_at(plans[line], 1, round % STREAMS, 2 * line));
        end
        for (int line = 0; line < 3; line++) begin
          void'(push_at(plans[line], 0, (round + 1 + line) % STREAMS, 30));
        end
        release_streams();
        drain();
      end
      for (int round = 0; round < 4; round++) begin
        hold_streams();
        for (int line = 0; line < 2; line++) begin
          plans[line] = plan_line((2 * line + round) % SLICES, 28 + line, 17);
          expect_plan(plans[line]);
          for (int rank = 1; rank < 4; rank++) begin
            void'(push_at(plans[line], rank, rank, 2 * line));
          end
        end
        void'(push_at(plans[0], 0, 0, 30));
        void'(push_at(plans[1], 0, 0, 30 + 2 * round));
        release_streams();
        drain();
      end

      // slice 2's results held back until its result queue and output stage are full
      result_hold[2] = 1;
      for (int line = 0; line < 8; line++) begin
        plan = plan_line(2, line, (line % 2 == 0) ? 18 : 19);
        expect_plan(plan);
        streams = permutation(4);
        for (int rank = 0; rank < plan.members; rank++) begin
          push_rank(plan, rank, streams[rank]);
        end
      end
      wait_streams_idle();
      wait_cycles(200);
      result_hold[2] = 0;
      drain();

      // more one-member lines than result places while each slice's results are held
      for (int slice = 0; slice < SLICES; slice++) begin
        result_hold[slice] = 1;
        for (int line = 0; line < 12; line++) begin
          plan = plan_line(slice, line, 22);
          expect_plan(plan);
          push_rank(plan, 0, line % STREAMS);
        end
        wait_streams_idle();
        wait_cycles(200);
        result_hold[slice] = 0;
        drain();
      end

      // valid low for 30 cycles between beat 0 and beat 1
      for (int round = 0; round < 8; round++) begin
        plan = plan_line(round % SLICES, 30, (round % 2 == 0) ? 16 : 19);
        other = plan_line((round + 1) % SLICES, 31, 21);
        expect_plan(plan);
        expect_plan(other);
        slow = random_below(plan.members);
        hold_streams();
        for (int rank = 0; rank < plan.members; rank++) begin
          void'(push_at(plan, rank, rank, (rank == slow) ? 0 : 4 + random_below(4), (rank == slow) ? 30 : 0));
        end
        for (int rank = 0; rank < other.members; rank++) begin
          void'(push_at(other, rank, (rank + 1) % STREAMS, 40, (rank == 1) ? 30 : 0));
        end
        release_streams();
        drain();
      end
      check_idle_registers("after the order lines");
    endtask

    // contributions to one line at fixed spacings, alone and interleaved with lines of the same slice
    static task automatic run_forward();
      line_plan_t plans [3];
      int slice;
      table_shadow[22] = group_word(ports_mask(8, 9, 14, 27), FP32);
      table_shadow[23] = group_word(ports_mask(8, 9, 14, 27), BF16);
      program_groups(22, 2);
      for (int format = 0; format < 2; format++) begin
        for (int spacing = 0; spacing <= 8; spacing++) begin
          for (int interleave = 1; interleave <= 3; interleave++) begin
            slice = random_below(SLICES);
            hold_streams();
            for (int line = 0; line < interleave; line++) begin
              plans[line] = plan_line(slice, 4 * line + spacing % 4, 22 + format);
              expect_plan(plans[line]);
            end
            for (int rank = 0; rank < 4; rank++) begin
              for (int line = 0; line < interleave; line++) begin
                void'(push_at(plans[line], rank, (rank + line) % STREAMS, spacing * (interleave * rank + line)));
              end
            end
            release_streams();
            drain();
          end
        end
      end
      check_idle_registers("after the forwarding lines");
    endtask

    // each reset alone, in mid-traffic, with an access in the first cycle after it
    static task automatic run_resets();
      line_plan_t stuck;
      line_plan_t plan;
      logic [31:0] word;
      logic [63:0] old_word;
      longint lines_before;
      longint released;
      longint taken [STREAMS];
      int ticket;
      int read_ticket;
      bit written;
      bit read;
      random_groups(24, 8);
      table_shadow[32] = group_word(ports_mask(7, 8), FP32);
      table_shadow[33] = group_word(ports_mask(0, 1, 2, 3), BF16);
      table_shadow[34] = group_word(ports_mask(12, 13), FP32);
      table_shadow[35] = group_word(ports_mask(7), FP32, 0);
      program_groups(24, 12);

      // traffic, a line left open and a malformed beat
      traffic_entry_first = 0;
      traffic_entry_count = 30;
      traffic_on = 1;
      stuck = plan_line(1, 31, 32);
      entry_busy[1][31] = 1;
      push_rank(stuck, 0, 2);
      push_beat(3, '0, 7, 32, {stuck.line, 6'd32}, 1'b1, 0);
      expect_drop(MALFORMED);
      wait_cycles(200);
      wait_drops();
      axi_expect(DROP_COUNT + 12'(4 * MALFORMED), 1, "DROP_COUNT[MALFORMED] before core reset");

      // a line open on every slice, an entry held closed and a drop of every cause, all cleared by the reset
      for (int slice = 0; slice < SLICES; slice++) begin
        if (slice != 1) begin
          plan = plan_line(slice, 30, 32);
          push_rank(plan, 0, slice);
        end
      end
      entry_command(ENTRY_FLUSH, 2, 31);
      push_contribution(0, 7, 35, line_for(0, 31, fresh_tag()), random_data(FP32), 0, 0);
      expect_drop(DISABLED);
      push_contribution(1, 9, 32, line_for(3, 31, fresh_tag()), random_data(FP32), 0, 0);
      expect_drop(NOT_MEMBER);
      push_contribution(0, 8, 32, line_for(1, 31, fresh_tag()), random_data(FP32), 0, 0);
      expect_drop(CONFLICT);
      push_contribution(1, 7, 32, stuck.line, random_data(FP32), 0, 0);
      expect_drop(DUPLICATE);
      push_contribution(2, 8, 32, stuck.line, random_data(FP32), 0, 0);
      expect_drop(SAME_STREAM);
      push_contribution(3, 7, 32, line_for(2, 31, fresh_tag()), random_data(FP32), 0, 0);
      expect_drop(FLUSHED);
      wait_drops();
      check_drops("before core reset");
      for (int slice = 0; slice < SLICES; slice++) begin
        axi_read(OPEN_LINES + 12'(4 * slice), word);
        if (word == 0) begin
          fail($sformatf("OPEN_LINES[%0d] reads 0 before core reset with a line open", slice));
        end
      end

      // core reset, asserted between edges
      @(posedge clk);
      #(0.3 * period_ns);
      rst_n = 0;
      traffic_on = 0;
      @(negedge clk);
      stop_streams();
      wait_cycles(RESET_EDGES + 1);
      forget_lines();
      forget_drops();

      // offered during the reset, so taken in the first cycle that allows it
      plan = plan_line(2, 31, 33);
      expect_plan(plan);
      for (int rank = 0; rank < 4; rank++) begin
        push_rank(plan, rank, 3 - rank);
      end
      wait_cycles(6);
      ticket = queue_read(12'(8 * 33 + 4));
      wait_cycles(14);
      for (int stream = 0; stream < STREAMS; stream++) begin
        taken[stream] = taken_beats[stream];
      end
      released = cycle;
      rst_n = 1;
      wait_cycles(8);
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (taken_beats[stream] == taken[stream]) begin
          fail($sformatf("stream %0d took no beat within eight cycles after core reset", stream));
        end
      end
      drain();
      wait_read(ticket, word);
      if (word !== table_shadow[33][63:32]) begin
        fail($sformatf("table word read across core reset: %h, expected %h", word, table_shadow[33][63:32]));
      end
      if (ar_cycle <= released || ar_cycle > released + 16) begin
        fail($sformatf("AXI read offered during core reset accepted %0d cycles after the release", ar_cycle - released));
      end
      axi_expect(ID, ID_VALUE, "ID after core reset");
      check_idle_registers("after core reset");
      for (int group = 24; group < 35; group++) begin
        axi_expect(12'(8 * group), table_shadow[group][31:0], "table kept through core reset");
        axi_expect(12'(8 * group + 4), table_shadow[group][63:32], "table kept through core reset");
      end
      traffic_on = 1;
      wait_cycles(300);

      // AXI reset with core traffic running and accesses in progress
      push_beat(0, '0, 3, 32, 40'h40, 1'b1, 0);
      expect_drop(MALFORMED);
      wait_cycles(60);
      old_word = table_shadow[34];
      lines_before = lines_checked;
      ticket = queue_write(12'(8 * 34), 32'hFFFF_0001);
      read_ticket = queue_read(ID);
      axi_step();
      axi_step();
      #(0.3 * period_ns);
      axi_rst_n = 0;
      wait_write(ticket);
      wait_read(read_ticket, word);

      // held offered through the reset
      axi_step();
      axi_awaddr = 12'(8 * 35);
      axi_wdata = 32'h0000_2001;
      axi_wstrb = 4'hF;
      axi_awvalid = 1;
      axi_wvalid = 1;
      axi_araddr = ID;
      axi_arvalid = 1;
      wait_cycles(40);
      if (lines_checked == lines_before) begin
        fail("no line finished during AXI reset");
      end
      axi_step();
      axi_rst_n = 1;
      released = cycle;
      written = 0;
      read = 0;
      while (!(written && read)) begin
        axi_step();
        if (aw_fire) begin
          axi_awvalid = 0;
        end
        if (w_fire) begin
          axi_wvalid = 0;
        end
        if (ar_fire) begin
          axi_arvalid = 0;
        end
        written |= b_fire;
        if (r_fire) begin
          read = 1;
          if (r_word !== ID_VALUE) begin
            fail($sformatf("ID reads %h in the first cycle after AXI reset", r_word));
          end
        end
      end
      if (aw_cycle > released + 16 || w_cycle > released + 16 || ar_cycle > released + 16) begin
        fail("AXI access offered during AXI reset not accepted within eight axi_clk cycles after the release");
      end
      table_shadow[35][31:0] = 32'h0000_2001;
      axi_expect(12'(8 * 35), 32'h0000_2001, "table write in the first cycle after AXI reset");
      axi_read(12'(8 * 34), word);
      if (word !== old_word[31:0] && word !== 32'hFFFF_0001) begin
        fail($sformatf("table word written across AXI reset reads %h", word));
      end
      traffic_on = 0;
      drain();
      for (int group = 24; group < 34; group++) begin
        axi_expect(12'(8 * group + 4), table_shadow[group][63:32], "table kept through AXI reset");
      end
      check_idle_registers("after AXI reset");
    endtask

    // group table rewrites with lines open, and a read and write of one word at once
    static task automatic run_table();
      line_plan_t plan;
      line_plan_t late;
      longint opened_at;
      longint taken;
      logic [31:0] word;
      logic [31:0] older;
      logic [31:0] newer;
      logic [11:0] addr;
      int ticket;
      table_shadow[5] = group_word(ports_mask(3, 9), FP32);
      table_shadow[6] = group_word(ports_mask(1, 2, 3), FP32);
      table_shadow[7] = group_word(ports_mask(4, 5), BF16);
      table_shadow[8] = group_word(ports_mask(14, 15), FP32);
      program_groups(5, 4);

      // group rewritten while its line waits for rank 0 (DR-8)
      plan = plan_line(1, 7, 5);
      expect_plan(plan);
      send_alone(plan, 1, 1);
      write_group(5, group_word(ports_mask(9, 12), FP32));
      send_alone(plan, 0, 0);
      drain();
      plan = plan_line(1, 7, 5);
      late = plan;
      late.port[0] = 3;
      send_alone(late, 0, 2);
      expect_drop(NOT_MEMBER);
      expect_plan(plan);
      send_alone(plan, 1, 1);
      send_alone(plan, 0, 0);
      drain();

      // format changed with a line open
      plan = plan_line(2, 9, 6);
      expect_plan(plan);
      send_alone(plan, 0, 3);
      write_group(6, group_word(ports_mask(1, 2, 3), BF16));
      send_alone(plan, 2, 1);
      send_alone(plan, 1, 2);
      drain();
      plan = plan_line(2, 9, 6);
      expect_plan(plan);
      for (int rank = 0; rank < 3; rank++) begin
        push_rank(plan, rank, rank);
      end
      drain();

      // group disabled with a line open
      plan = plan_line(3, 11, 7);
      expect_plan(plan);
      send_alone(plan, 0, 0);
      write_group(7, group_word(ports_mask(4, 5), BF16, 0));
      send_alone(plan, 1, 1);
      drain();
      plan = plan_line(3, 11, 7);
      send_alone(plan, 0, 2);
      expect_drop(DISABLED);

      // every ingress reads its own table copy
      write_group(8, group_word(ports_mask(10, 11, 12, 13), FP32));
      for (int stream = 0; stream < STREAMS; stream++) begin
        plan = plan_line(stream, 12 + stream, 8);
        expect_plan(plan);
        send_alone(plan, stream, stream, 20);
        for (int rank = 0; rank < 4; rank++) begin
          if (rank != stream) begin
            push_rank(plan, rank, rank);
          end
        end
        drain();
      end

      // The group is rewritten between the table reads of ranks 0 and 1, whose last beats arrive together or one or
      // two cycles apart, so that rank 1 reads the entry while rank 0 opens it. A member is added below rank 1, rank 1
      // is taken out, or the format changes. Ranks 1 and 2 are ranked against the mask and format captured when
      // rank 0 opened the line. Both cycle parities are taken, because rank 0 waits a cycle in the decide stage
      // when its grant would fall on a cycle without transfers, and rank 1 then reads the entry after it opened.
      for (int change = 0; change < 3; change++) begin
        for (int lag = 0; lag < 6; lag++) begin
          write_group(9, group_word(ports_mask(2, 6, 9), FP32));
          plan = plan_line(lag % SLICES, 14 + change, 9);
          expect_plan(plan);
          hold_streams();
          void'(push_at(plan, 0, 0, lag / 3, 30));
          void'(push_at(plan, 1, 1, 30 + lag % 3 + lag / 3));
          release_streams();
          wait_taken_beats(0, 1);
          opened_at = accept_cycle[0];
          taken = taken_beats[1];
          case (change)
            0: write_group(9, group_word(ports_mask(2, 5, 6, 9), FP32));
            1: write_group(9, group_word(ports_mask(2, 9), FP32));
            default: write_group(9, group_word(ports_mask(2, 6, 9), BF16));
          endcase
          if (taken_beats[1] != taken || write_edge() < opened_at + 2) begin
            fail("bench: the table write did not fall between the table reads of ranks 0 and 1");
          end
          wait_taken(0);
          wait_taken(1);
          send_alone(plan, 2, 2);
          drain();
        end
      end

      // a read and a write of one table word in the same axi_clk cycle: the read returns the old word
      for (int round = 0; round < 8; round++) begin
        addr = 12'(8 * (40 + round) + 4 * (round % 2));
        older = random32();
        newer = ~older;
        axi_write(addr, older);

        // both requests are queued away from the falling edge at which the access processes look
        axi_step();
        @(negedge clk);
        ticket = queue_write(addr, newer);
        wait_read(queue_read(addr), word);
        wait_write(ticket);
        if (word !== older) begin
          fail($sformatf("read of %h in the cycle of its write returned %h, old word %h, new word %h", addr, word, older,
                         newer));
        end
        axi_expect(addr, newer, "table word after a read and write in one cycle");
      end
      check_drops("after the table rewrites");
    endtask

    // contract breaches, flush and free, while lines on other entries flow
    static task automatic run_breach();
      line_plan_t plan;
      line_plan_t flushed;
      line_plan_t second;
      longint start;
      logic [33:0] line;
      logic [33:0] other;
      logic [31:0] word;
      random_groups(48, 8);
      table_shadow[20] = group_word(ports_mask(1, 5, 8), FP32);
      table_shadow[21] = group_word(ports_mask(1, 5, 8), FP32, 0);
      table_shadow[22] = group_word(ports_mask(5, 8, 11), FP32);
      table_shadow[23] = group_word(ports_mask(17), BF16);
      table_shadow[24] = group_word(ports_mask(2, 6), FP32);
      table_shadow[25] = group_word(ports_mask(3, 9), BF16);
      program_groups(20, 6);
      program_groups(48, 8);
      traffic_entry_first = 16;
      traffic_entry_count = 16;
      traffic_max_open = 6;
      traffic_on = 1;

      // malformed pairings, each stream going on with a good contribution
      line = line_for(0, 1, fresh_tag());
      push_beat(0, '0, 1, 20, {line, 6'd32}, 1'b1, 0);
      push_beat(1, '0, 1, 20, {line, 6'd0}, 1'b0, 0);
      push_beat(1, '0, 1, 20, {line, 6'd0}, 1'b0, 0);
      push_beat(1, '0, 1, 20, {line, 6'd32}, 1'b1, 0);
      push_beat(2, '0, 1, 20, {line, 6'd0}, 1'b0, 0);
      push_beat(2, '0, 5, 20, {line, 6'd32}, 1'b1, 0);
      push_beat(3, '0, 1, 20, {line, 6'd0}, 1'b0, 0);
      push_beat(3, '0, 1, 22, {line, 6'd32}, 1'b1, 0);
      push_beat(0, '0, 1, 20, {line, 6'd0}, 1'b0, 0);
      push_beat(0, '0, 1, 20, {line + 34'd1, 6'd32}, 1'b1, 3);
      push_beat(1, '0, 1, 20, {line, 6'd32}, 1'b0, 0);
      push_beat(1, '0, 1, 20, {line, 6'd32}, 1'b1, 0);
      push_beat(2, '0, 1, 20, {line, 6'd0}, 1'b0, 0);
      push_beat(2, '0, 1, 20, {line, 6'd0}, 1'b1, 0);
      for (int count = 0; count < 7; count++) begin
        expect_drop(MALFORMED);
      end
      for (int stream = 0; stream < STREAMS; stream++) begin
        plan = plan_line(stream, 2 + stream, 23);
        expect_plan(plan);
        push_rank(plan, 0, stream);
      end
      wait_cycles(60);

      // free entry: disabled is checked before membership
      line = line_for(0, 3, fresh_tag());
      send_breach(0, 1, 21, line, DISABLED);
      send_breach(1, 2, 21, line, DISABLED);
      send_breach(2, 2, 20, line, NOT_MEMBER);

      // open line with rank 1 parked
      plan = plan_line(0, 3, 20);
      plan.line = line;
      other = line_for(0, 3, fresh_tag());
      expect_plan(plan);
      send_alone(plan, 1, 0);
      send_breach(1, 5, 20, other, CONFLICT);
      send_breach(1, 5, 22, line, CONFLICT);
      send_breach(2, 11, 22, other, CONFLICT);
      send_breach(1, 2, 20, line, NOT_MEMBER);
      send_breach(1, 5, 20, line, DUPLICATE);
      send_breach(0, 5, 20, line, DUPLICATE);
      send_breach(0, 8, 20, line, SAME_STREAM);
      send_alone(plan, 0, 1);
      send_breach(2, 1, 20, line, DUPLICATE);
      send_breach(1, 8, 20, line, SAME_STREAM);
      send_alone(plan, 2, 3);

      // flush of an open line, late members, free
      flushed = plan_line(2, 5, 20);
      send_alone(flushed, 2, 3);
      send_alone(flushed, 0, 0);
      entry_command(ENTRY_FLUSH, 2, 5);
      send_breach(1, 5, 20, flushed.line, FLUSHED);
      send_breach(2, 2, 21, flushed.line, FLUSHED);
      send_breach(2, 1, 20, line_for(2, 5, fresh_tag()), FLUSHED);
      entry_command(ENTRY_FREE, 2, 5);
      plan = plan_line(2, 5, 20);
      expect_plan(plan);
      send_alone(plan, 1, 2);
      send_alone(plan, 0, 1);
      send_alone(plan, 2, 0);

      // free of an open entry does nothing, flush of a free entry holds it closed
      plan = plan_line(3, 6, 20);
      expect_plan(plan);
      send_alone(plan, 0, 0);
      entry_command(ENTRY_FREE, 3, 6);
      send_alone(plan, 1, 1);
      send_alone(plan, 2, 2);
      entry_command(ENTRY_FLUSH, 1, 4);
      plan = plan_line(1, 4, 20);
      send_breach(3, 1, 20, plan.line, FLUSHED);
      entry_command(ENTRY_FREE, 1, 4);
      expect_plan(plan);
      for (int rank = 0; rank < 3; rank++) begin
        push_rank(plan, rank, 3 - rank);
      end

      // two lines meet at a free entry in one cycle: the one decided first opens it
      plan = plan_line(3, 9, 24);
      second = plan_line(3, 9, 25);
      expect_plan(plan);
      expect_plan(second);
      wait_streams_idle();
      hold_streams();
      void'(push_at(plan, 0, 0, 0));
      void'(push_at(second, 0, 1, 0));
      release_streams();
      wait_cycles(60);
      expect_drop(CONFLICT);
      send_alone(plan, 1, 2, 150);
      if (expected_lines.exists(line_key(plan.line))) begin
        expect_drop(CONFLICT);
        send_alone(second, 1, 3, 150);
        send_alone(plan, 0, 0);
        send_alone(plan, 1, 2);
      end else begin
        send_alone(second, 0, 1);
        send_alone(second, 1, 3);
      end

      // Another line's contribution is decided around the admission of the last member of the entry's line. It
      // is dropped with cause CONFLICT while the line is open and opens a line of its own once the entry is free.
      for (int round = 0; round < 16; round++) begin
        plan = plan_line(round % SLICES, 12, 24);
        second = plan_line(round % SLICES, 12, 23);
        expect_plan(plan);
        send_alone(plan, 0, 0);
        wait_streams_idle();
        hold_streams();
        void'(push_at(plan, 1, 1, 0));
        void'(push_at(second, 0, 2, round));
        release_streams();
        expect_plan(second);
        wait_streams_idle();
        wait_cycles(150);
        axi_read(DROP_COUNT + 12'(4 * CONFLICT), word);
        if (word == 32'(expected_drops[CONFLICT] + 1)) begin
          expect_drop(CONFLICT);
          if (!withdraw_line(second.line)) begin
            fail($sformatf("line %h was dropped with cause CONFLICT and also sent", second.line));
          end
        end else if (word != 32'(expected_drops[CONFLICT])) begin
          fail($sformatf("last member against another line: DROP_COUNT[CONFLICT] reads %0d, expected %0d or one more",
                         word, expected_drops[CONFLICT]));
          expected_drops[CONFLICT] = int'(word);
        end
        start = cycle;
        while ((expected_lines.exists(line_key(plan.line)) || expected_lines.exists(line_key(second.line)))
               && cycle - start < 2000) begin
          @(negedge clk);
        end
      end

      // flush against the last member, and free against a new line, at several distances
      for (int round = 0; round < 8; round++) begin
        plan = plan_line(round % SLICES, 10, 24);
        expect_plan(plan);
        send_alone(plan, 0, 0);
        push_rank(plan, 1, 1, 2 * round);
        entry_command(ENTRY_FLUSH, round % SLICES, 10);
        wait_taken(1);
        wait_cycles(150);

        // With no result, the member was either dropped or parked and discarded with the line.
        axi_read(DROP_COUNT + 12'(4 * FLUSHED), word);
        if (withdraw_line(plan.line) && word == 32'(expected_drops[FLUSHED] + 1)) begin
          expect_drop(FLUSHED);
        end
        if (word != 32'(expected_drops[FLUSHED])) begin
          fail($sformatf("flush against the last member: DROP_COUNT[FLUSHED] reads %0d, expected %0d", word,
                         expected_drops[FLUSHED]));
        end
        send_breach(2, 17, 23, line_for(round % SLICES, 10, fresh_tag()), FLUSHED);
        plan = plan_line(round % SLICES, 10, 23);
        expect_plan(plan);
        push_rank(plan, 0, 3, 2 * round);
        entry_command(ENTRY_FREE, round % SLICES, 10);
        wait_taken(3);
        wait_cycles(150);
        if (withdraw_line(plan.line)) begin
          expect_drop(FLUSHED);
        end
      end

      traffic_on = 0;
      drain();
      check_drops("after the breaches");
      run_lapse_rounds();
      run_free_waiting();
      run_free_edge();
      run_free_credit();
      run_free_credit_edge();
      run_free_leaving();
      run_free_waiting_edge();

      // sticky status and counter clear, with strobes that a non-table register ignores
      axi_write(STATUS, 32'(1 << MALFORMED | 1 << FLUSHED), 4'h0);
      expected_status[MALFORMED] = 0;
      expected_status[FLUSHED] = 0;
      axi_write(STATUS, 32'h0);
      axi_write(DROP_COUNT + 12'(4 * DUPLICATE), 32'hFFFF_FFFF);
      expected_drops[DUPLICATE] = 0;
      axi_write(DROP_COUNT + 12'(4 * CONFLICT), 32'h0, 4'h0);
      expected_drops[CONFLICT] = 0;
      check_drops("after status and counter clear");
      line = line_for(1, 9, fresh_tag());
      send_breach(0, 1, 21, line, DISABLED);
      send_breach(1, 2, 20, line, NOT_MEMBER);
      check_drops("after more drops");
    endtask

    // A grant of line A on a stream kept busy by releases lapses and is parked behind three other park writes of
    // that stream. It is then released through the buffer bypass, or its line is flushed and freed and the
    // entry's next line parks into the same slot while the older write is still pending (M-1). The flush is
    // swept a cycle at a time across the window between the lapse and the release.
    static task automatic run_lapse_rounds();
      line_plan_t burst [$];
      line_plan_t parked [3];
      line_plan_t plan;
      line_plan_t next;
      logic [31:0] word;
      int stream;
      int slice;
      int start;
      int ticket;
      table_shadow[28] = group_word(ports_mask(4, 13), FP32);
      program_groups(28, 1);
      for (int round = 0; round < LAPSE_ROUNDS; round++) begin
        stream = round % STREAMS;
        slice = (round / STREAMS) % SLICES;
        burst.delete();

        // rank 1 of every burst line parked on the stream and written to staging
        for (int target = 0; target < SLICES; target++) begin
          for (int entry = 1; entry <= 22; entry++) begin
            plan = plan_line(target, entry, 28);
            expect_plan(plan);
            burst.push_back(plan);
            push_rank(plan, 1, stream);
          end
        end
        wait_streams_idle();
        wait_cycles(150);

        // The ranks 0 come on the other streams, so that every slice releases on the stream at once. Three
        // members out of turn go ahead of line A on the stream, and their park writes wait for the port.
        plan = plan_line(slice, 0, 28);
        hold_streams();
        foreach (burst[index]) begin
          void'(push_at(burst[index], 0, (stream + 1 + index % 3) % STREAMS, 0));
        end
        for (int index = 0; index < 3; index++) begin
          parked[index] = plan_line((slice + 1 + index) % SLICES, 23, 28);
          expect_plan(parked[index]);
          void'(push_at(parked[index], 1, stream, 100 + 2 * (round % 4)));
        end
        start = push_at(plan, 0, stream, 0);
        release_streams();
        for (int index = 0; index < 3; index++) begin
          push_rank(parked[index], 0, (stream + 1 + index) % STREAMS, 60);
        end
        if (round < 4) begin
          expect_plan(plan);
          push_rank(plan, 1, (stream + 2) % STREAMS, 40);
          drain();
          continue;
        end

        wait_cycles(start + round - 4);
        ticket = queue_write(ENTRY_FLUSH, {25'd0, 2'(slice), 5'd0});
        void'(queue_write(ENTRY_FREE, {25'd0, 2'(slice), 5'd0}));
        wait_write(ticket + 1);
        next = plan_line(slice, 0, 28);
        expect_plan(next);
        push_rank(next, 1, stream);
        push_rank(next, 0, (stream + 2) % STREAMS, 120);
        drain();

        // line A sends nothing, and its rank 0 was either dropped or discarded with the line
        axi_read(DROP_COUNT + 12'(4 * FLUSHED), word);
        if (word == 32'(expected_drops[FLUSHED] + 1)) begin
          expect_drop(FLUSHED);
        end else if (word != 32'(expected_drops[FLUSHED])) begin
          fail($sformatf("lapse round %0d: DROP_COUNT[FLUSHED] reads %0d, expected %0d or one more", round, word,
                         expected_drops[FLUSHED]));
          expected_drops[FLUSHED] = int'(word);
        end
      end
      check_idle_registers("after the lapse rounds");
    endtask

    // A late member of a flushed line waits in the slice's request queue behind a last member that has no result
    // space, and the entry is freed meanwhile (M-2). The FREE must not let the late member reopen the line.
    static task automatic run_free_waiting();
      line_plan_t flushed;
      line_plan_t plan;
      table_shadow[29] = group_word(ports_mask(17), FP32);
      program_groups(29, 1);
      flush_open_line(1, 20, 28, 0, flushed);
      hold_results(1, 21, 29, 9, 1, 3);
      push_lines(1, 30, 29, 1, 0);
      free_with_late_member(flushed, "waiting");

      plan = plan_line(1, 20, 28);
      expect_plan(plan);
      push_rank(plan, 1, 2);
      push_rank(plan, 0, 3, 10);
      drain();
    endtask

    // register map
    static task automatic run_axi();
      logic [31:0] word;
      logic [31:0] members;
      logic [31:0] config_word;
      logic [31:0] value;
      logic [31:0] merged;
      logic [11:0] addr;
      logic [11:0] unknown [8];
      line_plan_t plans [$];
      line_plan_t plan;
      four_t open_count;
      int group;
      int ticket;
      unknown = '{12'h23C, 12'h240, 12'h2FC, 12'h300, 12'h404, 12'h7FC, 12'h800, 12'hFFC};
      axi_expect(ID, ID_VALUE, "ID");
      axi_write(ID, 32'h1234_5678);
      axi_expect(ID, ID_VALUE, "ID after a write");
      axi_read(ID, word, 8);
      if (word !== ID_VALUE) begin
        fail($sformatf("ID read with rready held low reads %h", word));
      end

      // every table word, with the channels in each order and responses held back
      for (int index = 0; index < GROUPS; index++) begin
        members = random32();
        config_word = random32();
        axi_write(12'(8 * index), members, 4'hF, index % 3, random_below(4));
        axi_write(12'(8 * index + 4), config_word, 4'hF, (index + 1) % 3, random_below(4));
        table_shadow[index] = {config_word, members};
      end
      for (int index = 0; index < 2 * GROUPS; index++) begin
        axi_read(12'(4 * index), word, random_below(4));
        if (word !== table_shadow[index / 2][32 * (index % 2) +: 32]) begin
          fail($sformatf("table word %h reads %h, written %h", 4 * index, word, table_shadow[index / 2][32 * (index % 2) +: 32]));
        end
      end

      // byte strobes on the table
      for (int round = 0; round < 16; round++) begin
        group = random_below(GROUPS);
        value = random32();
        addr = 12'(8 * group + 4 * (round % 2));
        merged = table_shadow[group][32 * (round % 2) +: 32];
        for (int part = 0; part < 4; part++) begin
          if (round & (1 << part)) begin
            merged[8*part +: 8] = value[8*part +: 8];
          end
        end
        axi_write(addr, value, 4'(round));
        table_shadow[group][32 * (round % 2) +: 32] = merged;
        axi_expect(addr, merged, $sformatf("table word with strobes %b", 4'(round)));
      end

      // unknown addresses read zero and change nothing
      for (int index = 0; index < 8; index++) begin
        axi_write(unknown[index], random32());
        axi_expect(unknown[index], 32'd0, "unknown address");
      end
      for (int index = 0; index < 2 * GROUPS; index++) begin
        axi_expect(12'(4 * index), table_shadow[index / 2][32 * (index % 2) +: 32], "table after writes to unknown addresses");
      end
      axi_expect(ID, ID_VALUE, "ID after writes to unknown addresses");

      axi_expect(ENTRY_FLUSH, 32'd0, "ENTRY_FLUSH");
      axi_expect(ENTRY_FREE, 32'd0, "ENTRY_FREE");

      // a read and a write at once on their own channels
      ticket = queue_write(12'(8 * 9), 32'h0000_0006);
      void'(queue_write(12'(8 * 9 + 4), 32'h0000_0003));
      wait_read(queue_read(ID), word);
      wait_write(ticket + 1);
      table_shadow[9] = 64'h0000_0003_0000_0006;
      if (word !== ID_VALUE) begin
        fail($sformatf("ID read beside a write: %h", word));
      end
      axi_expect(12'(8 * 9), 32'h0000_0006, "table write beside a read");

      // drops by cause, sticky status and counter clear
      write_group(0, group_word(ports_mask(1, 2), FP32));
      write_group(1, group_word(ports_mask(1), FP32, 0));
      write_group(2, group_word(ports_mask(3, 4, 5), BF16));
      // drops of one cause in one cycle are all counted
      hold_streams();
      for (int stream = 0; stream < STREAMS; stream++) begin
        push_beat(stream, '0, 1, 0, 40'h20, 1'b1, 0);
        expect_drop(MALFORMED);
        push_contribution(stream, 1, 1, line_for(stream, 0, fresh_tag()), random_data(FP32), 0, 0);
        expect_drop(DISABLED);
        push_contribution(stream, 1, 1, line_for(0, stream + 1, fresh_tag()), random_data(FP32), 0, 0);
        expect_drop(DISABLED);
      end
      release_streams();
      wait_streams_idle();
      wait_cycles(40);
      send_breach(2, 9, 0, line_for(2, 0, fresh_tag()), NOT_MEMBER);
      check_drops("after drops");
      axi_write(STATUS, 32'(1 << MALFORMED));
      expected_status[MALFORMED] = 0;
      axi_write(STATUS, 32'h0);
      axi_write(STATUS, 32'(1 << FLUSHED));
      axi_write(DROP_COUNT + 12'(4 * MALFORMED), 32'h1234);
      expected_drops[MALFORMED] = 0;
      axi_write(DROP_COUNT + 12'(4 * CONFLICT), 32'h1);
      check_drops("after status and counter writes");

      // the counter saturates
      for (int count = 0; count < 16390; count++) begin
        while (!queues_short(4)) begin
          @(negedge clk);
        end
        for (int stream = 0; stream < STREAMS; stream++) begin
          push_beat(stream, '0, 1, 0, 40'h20, 1'b1, 0);
        end
      end
      wait_streams_idle();
      wait_cycles(20);
      axi_expect(DROP_COUNT + 12'(4 * MALFORMED), 32'h0000_FFFF, "DROP_COUNT[MALFORMED] after 65560 drops");
      axi_write(DROP_COUNT + 12'(4 * MALFORMED), 32'h0);
      expected_status[MALFORMED] = 1'b1;
      check_drops("after a saturated counter was cleared");

      // open lines per slice, flushed and freed
      open_count = '{0, 0, 0, 0};
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int line = 0; line <= slice; line++) begin
          plan = plan_line(slice, 10 + line, (line % 2 == 0) ? 0 : 2);
          plans.push_back(plan);
          push_rank(plan, 0, (slice + line) % STREAMS);
          open_count[slice]++;
        end
      end
      wait_streams_idle();
      wait_cycles(40);
      check_open_lines("with lines open", open_count);
      axi_write(OPEN_LINES + 12'd4, 32'h0);
      check_open_lines("after a write to OPEN_LINES", open_count);
      foreach (plans[index]) begin
        entry_command(ENTRY_FLUSH, slice_of(plans[index].line), entry_of(plans[index].line));
        open_count[slice_of(plans[index].line)]--;
        check_open_lines("after a flush", open_count);
      end
      foreach (plans[index]) begin
        send_breach(index % STREAMS, plans[index].port[1], plans[index].group, plans[index].line, FLUSHED);
        entry_command(ENTRY_FREE, slice_of(plans[index].line), entry_of(plans[index].line));
      end
      foreach (plans[index]) begin
        plan = plan_line(slice_of(plans[index].line), entry_of(plans[index].line), plans[index].group);
        expect_plan(plan);
        for (int rank = 0; rank < plan.members; rank++) begin
          push_rank(plan, rank, rank);
        end
      end
      drain();
      check_idle_registers("after the register map");
      run_test_modes();
      check_idle_registers("after capture and shift");
    endtask

    // scan_en and test_mode change only with clk and scan_clk held low, 4.0 ns plus the latest group's
    // arrival before the change and 4.0 ns after it; 12 ns covers the planned 3.5 ns arrival
    static task automatic change_mode(bit test, bit shift, real half, bit run = 1);
      if (!clock_stopped) begin
        @(negedge clk);
        clock_stopped = 1;
      end
      #12.0;
      mode_test = test;
      mode_shift = shift;
      #4.0;
      half_period = half;
      clock_stopped = !run;
    endtask

    // Capture mode runs the core on clk with every SRAM wrapper holding its outputs at zero and its writes blocked.
    // A partial sum, a staging slot and a table entry then read as zero, and a write leaves the old word.
    static task automatic capture_lines();
      line_plan_t read_hold [SLICES];
      line_plan_t write_block [SLICES];
      line_plan_t release_hold [SLICES];
      line_plan_t earlier [SLICES];
      line_plan_t reuse [SLICES];
      line_plan_t plan;
      line_sums_t sums;
      line_data_t zero;
      zero = '0;
      table_shadow[50] = group_word(ports_mask(3, 7), FP32);
      table_shadow[51] = group_word(ports_mask(3, 7, 11), FP32);
      table_shadow[52] = group_word(ports_mask(2, 5, 9, 12), FP32);
      program_groups(50, 3);

      // lines opened in func mode, one set per slice and stream, after a park that is written to every staging SRAM
      for (int index = 0; index < SLICES; index++) begin
        earlier[index] = plan_line(index, 15, 51);
        expect_plan(earlier[index]);
        push_rank(earlier[index], 2, index);
      end
      wait_streams_idle();
      wait_cycles(40);
      for (int index = 0; index < SLICES; index++) begin
        read_hold[index] = plan_line(index, 12, 50);
        push_rank(read_hold[index], 0, index);
        write_block[index] = plan_line(index, 13, 51);
        push_rank(write_block[index], 0, (index + 1) % STREAMS);
        release_hold[index] = plan_line(index, 14, 50);
        push_rank(release_hold[index], 1, index);
        push_rank(earlier[index], 0, (index + 1) % STREAMS);
        push_rank(earlier[index], 1, (index + 2) % STREAMS);
      end
      drain();
      for (int index = 0; index < SLICES; index++) begin
        reuse[index] = plan_line(index, 15, 51);
        push_rank(reuse[index], 0, (index + 1) % STREAMS);
      end
      wait_streams_idle();
      wait_cycles(60);

      // Capture: partial sums and staging read as zero, and parks and table writes are dropped. The members are
      // sent one at a time, because a grant that lapsed on a busy stream would be parked and lose its data.
      change_mode(1, 0, 2.0);
      for (int index = 0; index < SLICES; index++) begin
        sums = arithmetic::accumulate('0, read_hold[index].data[1], FP32, 0);
        expect_line(read_hold[index].line, read_hold[index].group, FP32, arithmetic::line_result(sums, FP32), 2);
        send_alone(read_hold[index], 1, (index + 1) % STREAMS);
        send_alone(write_block[index], 1, (index + 2) % STREAMS);
        sums = arithmetic::accumulate('0, release_hold[index].data[0], FP32, 1);
        sums = arithmetic::accumulate(sums, zero, FP32, 0);
        expect_line(release_hold[index].line, release_hold[index].group, FP32, arithmetic::line_result(sums, FP32), 2);
        send_alone(release_hold[index], 0, (index + 3) % STREAMS);
        send_alone(reuse[index], 2, index);
      end
      drain();
      for (int stream = 0; stream < STREAMS; stream++) begin
        push_contribution(stream, 2, 52, line_for(stream, 16, fresh_tag()), random_data(FP32), 0, 0);
        expect_drop(DISABLED);
      end
      wait_streams_idle();
      axi_write(12'(8 * 52 + 4), 32'h0);
      wait_cycles(40);
      change_mode(0, 0, period_ns / 2.0);

      // func again: the partial sum and the slot still hold the words written before capture
      for (int index = 0; index < SLICES; index++) begin
        sums = arithmetic::accumulate('0, write_block[index].data[0], FP32, 1);
        sums = arithmetic::accumulate(sums, write_block[index].data[2], FP32, 0);
        expect_line(write_block[index].line, write_block[index].group, FP32, arithmetic::line_result(sums, FP32), 3);
        push_rank(write_block[index], 2, (index + 3) % STREAMS);
        sums = arithmetic::accumulate('0, reuse[index].data[0], FP32, 1);
        sums = arithmetic::accumulate(sums, reuse[index].data[1], FP32, 0);
        sums = arithmetic::accumulate(sums, earlier[index].data[2], FP32, 0);
        expect_line(reuse[index].line, reuse[index].group, FP32, arithmetic::line_result(sums, FP32), 3);
        push_rank(reuse[index], 1, (index + 2) % STREAMS);
      end
      drain();

      // every table copy kept the entry written before capture
      for (int stream = 0; stream < STREAMS; stream++) begin
        plan = plan_line(stream, 17, 52);
        expect_plan(plan);
        send_alone(plan, 0, stream, 20);
        for (int rank = 1; rank < 4; rank++) begin
          push_rank(plan, rank, (stream + rank) % STREAMS);
        end
        drain();
      end
      check_drops("after capture");
    endtask

    // A beat 0 taken in the last cycle of capture has its table read made in capture, where the table reads zero,
    // so the contribution is dropped with cause DISABLED although the word reaches the ingress in func mode. The
    // wrapper passes its macro's last word once test_mode falls, so every ingress reads a zero word last before.
    static task automatic capture_edge_lines();
      logic [33:0] lines [STREAMS];
      table_shadow[53] = '0;
      table_shadow[54] = group_word(ports_mask(6, 19), FP32);
      program_groups(53, 2);
      for (int stream = 0; stream < STREAMS; stream++) begin
        send_breach(stream, 6, 53, line_for(stream, 18, fresh_tag()), DISABLED);
      end
      change_mode(1, 0, 2.0);
      wait_cycles(4);

      // beat 0 in the cycle before the clock stops, beat 1 after the change
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (!contrib_ready[stream]) begin
          fail($sformatf("stream %0d not ready in capture", stream));
        end
        lines[stream] = line_for(stream, 19, fresh_tag());
        contrib_valid[stream] = 1;
        contrib_data[stream] = {8{random32()}};
        contrib_port[stream] = 5'd6;
        contrib_group[stream] = 6'd54;
        contrib_addr[stream] = {lines[stream], 6'd0};
        contrib_last[stream] = 0;
        pushed_beats[stream]++;
      end
      @(negedge clk);
      change_mode(0, 0, period_ns / 2.0);
      for (int stream = 0; stream < STREAMS; stream++) begin
        push_beat(stream, {8{random32()}}, 6, 54, {lines[stream], 6'd32}, 1'b1, 0);
        expect_dropped(lines[stream], DISABLED);
      end
      wait_streams_idle();
      wait_cycles(60);
      check_open_lines("after a beat 0 in the last cycle of capture", '{0, 0, 0, 0});
      check_drops("after a beat 0 in the last cycle of capture");
    endtask

    // capture and shift: SRAM outputs held at zero and writes blocked while test_mode is 1
    static task automatic run_test_modes();
      logic [31:0] kept;
      kept = table_shadow[9][31:0];
      change_mode(1, 0, 2.0);
      axi_expect(12'(8 * 9), 32'd0, "table read in capture mode");
      axi_write(12'(8 * 9), ~kept);
      axi_expect(ID, ID_VALUE, "ID in capture mode");
      change_mode(0, 0, period_ns / 2.0);
      axi_expect(12'(8 * 9), kept, "table word after a write in capture mode");
      capture_lines();

      // Flops with stitched chains hold chain data after shift, so the ports are judged only from the reset on.
      change_mode(1, 1, period_ns / 2.0, 0);
      for (int shift = 0; shift < 16; shift++) begin
        scan_in = {random32(), 8'(random32())};
        #2.0;
        scan_clk = 1;
        #2.0;
        scan_clk = 0;
      end
      rst_n = 0;
      axi_rst_n = 0;
      reset_seen = 0;
      axi_reset_seen = 0;
      change_mode(0, 0, period_ns / 2.0);
      start_up();
      forget_lines();
      forget_drops();
      axi_expect(12'(8 * 9), kept, "table word after shift");
      send_line(1, 1, 2);
      capture_edge_lines();
    endtask

    // shift workload: alternating data into all forty chains with clk held low, then a line after core reset
    static task automatic run_shift();
      line_plan_t plan;
      logic [33:0] lines [STREAMS];
      bit chains;
      bit first;
      real shift_period;
      real start_ns;
      shift_period = 4.0;
      if ($value$plusargs("shift_period_ns=%f", shift_period)) begin
      end
      table_shadow[26] = group_word(ports_mask(4, 10, 21, 30), FP32);
      program_groups(26, 1);
      send_line(2, 17, 26);
      check_idle_registers("before shift");

      change_mode(1, 1, period_ns / 2.0, 0);
      start_ns = $realtime;
      chains = 0;
      for (int shift = 0; shift < SHIFT_CYCLES; shift++) begin
        scan_in = {40{shift[0]}};
        #(shift_period / 2.0);
        scan_clk = 1;
        #(shift_period / 2.0);
        scan_clk = 0;
        chains |= (scan_out != '0);
      end
      $display("FIGURE shift_start_ns %0.3f", start_ns);
      $display("FIGURE shift_end_ns %0.3f", $realtime);
      $display("FIGURE shift_cycles %0d", SHIFT_CYCLES);

      // Without stitched chains (RTL and the synthesized netlist, where scan_out stays 0) every group runs its
      // own logic on its tap of the delay chain. A lone last beat on stream 0 is then counted as malformed by the
      // top, and one contribution to each slice is dropped by that slice as disabled, since the table reads zero.
      for (int stream = 0; stream < STREAMS; stream++) begin
        lines[stream] = line_for(stream, 18, fresh_tag());
      end
      for (int shift = 0; shift < 64; shift++) begin
        for (int stream = 0; stream < STREAMS; stream++) begin
          first = (shift == 4 * stream);
          contrib_valid[stream] = first || shift == 4 * stream + 1 || (stream == 0 && shift == 30);
          contrib_data[stream] = {8{random32()}};
          contrib_port[stream] = 5'(stream);
          contrib_group[stream] = 6'd26;
          contrib_addr[stream] = {lines[stream], first ? 6'd0 : 6'd32};
          contrib_last[stream] = !first;
        end
        scan_in = {40{shift[0]}};
        #(shift_period / 2.0);
        scan_clk = 1;
        #(shift_period / 2.0);
        scan_clk = 0;
        chains |= (scan_out != '0);
      end
      for (int stream = 0; stream < STREAMS; stream++) begin
        contrib_valid[stream] = 0;
      end
      if (!chains) begin
        change_mode(0, 0, period_ns / 2.0);
        axi_expect(DROP_COUNT + 12'(4 * MALFORMED), 32'd1, "DROP_COUNT[MALFORMED] after a lone beat in shift");
        axi_expect(DROP_COUNT + 12'(4 * DISABLED), 32'd4, "DROP_COUNT[DISABLED] after a contribution to each slice in shift");
        axi_expect(STATUS, 32'(1 << MALFORMED | 1 << DISABLED), "STATUS after the drops in shift");
      end

      // With stitched chains the flops hold chain data after shift, as after power-up, so the ports are judged
      // only from the reset on.
      rst_n = 0;
      axi_rst_n = 0;
      reset_seen = 0;
      axi_reset_seen = 0;
      if (chains) begin
        change_mode(0, 0, period_ns / 2.0);
      end
      start_up();
      forget_lines();
      forget_drops();

      // the table may take a write from chain data before the reset acts, so it is written again
      table_shadow[26] = group_word(ports_mask(3, 12, 19, 25), BF16);
      program_groups(26, 1);
      axi_expect(ID, ID_VALUE, "ID after shift");
      check_idle_registers("after shift and core reset");
      for (int slice = 0; slice < SLICES; slice++) begin
        plan = plan_line(slice, 17, 26);
        expect_plan(plan);
        for (int rank = 0; rank < plan.members; rank++) begin
          push_rank(plan, rank, (rank + slice) % STREAMS);
        end
      end
      drain();
      check_idle_registers("after the lines that follow shift");
    endtask

    // Back to back: the members of a line arrive one every d cycles (d = 2 to 6), rank r on stream r, so that
    // each chunk would return to the adder d cycles after its previous pass if the slice took them as they come.
    // Alone, a line shows the spacing of transfers to its entry as the delay of its last member beyond that of
    // a member arriving in turn with the others long added. In a sustained phase, line i starts d * i cycles
    // in, on slice i % 4, so every slice takes one line's members back to back and then the next line's.
    static task automatic run_back_to_back();
      string name;
      bit format;
      int group;
      int lines;
      real alone;
      real delayed;
      real spacing [7];
      real line_cycles [7];
      real start_ns;
      real end_ns;
      line_plan_t plan;
      name = "fp32";
      if ($value$plusargs("format=%s", name)) begin
      end
      if (name != "fp32" && name != "bf16") begin
        fail($sformatf("back_to_back: format %s, expected fp32 or bf16", name));
        return;
      end
      format = (name == "bf16") ? BF16 : FP32;
      group = 42;
      table_shadow[group] = group_word(ports_mask(3, 11, 20, 28), format);
      program_groups(group, 1);

      // in turn with the earlier members long added, at both cycle parities since transfers fall on alternate cycles
      alone = 0.0;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int parity = 0; parity < 2; parity++) begin
          plan = plan_line(slice, 1, group);
          expect_plan(plan);
          for (int rank = 0; rank < plan.members - 1; rank++) begin
            send_alone(plan, rank, rank);
          end
          hold_streams();
          void'(push_at(plan, plan.members - 1, plan.members - 1, parity));
          release_streams();
          drain();
          alone += real'(last_finish_cycle[slice] - accept_cycle[plan.members - 1]) / real'(2 * SLICES);
        end
      end
      // one line at a time
      for (int distance = 2; distance <= 6; distance++) begin
        delayed = 0.0;
        for (int slice = 0; slice < SLICES; slice++) begin
          for (int parity = 0; parity < 2; parity++) begin
            plan = plan_line(slice, 2 + parity, group);
            expect_plan(plan);
            wait_streams_idle();
            hold_streams();
            for (int rank = 0; rank < plan.members; rank++) begin
              void'(push_at(plan, rank, rank, parity + distance * rank));
            end
            release_streams();
            drain();
            delayed += real'(last_finish_cycle[slice] - accept_cycle[plan.members - 1]) / real'(2 * SLICES);
          end
        end
        spacing[distance] = real'(distance) + (delayed - alone) / 3.0;
        $display("back_to_back %s: members %0d cycles apart, last member %0.2f cycles against %0.2f in turn, spacing %0.2f cycles",
                 name, distance, delayed, alone, spacing[distance]);
      end

      // sustained
      for (int distance = 2; distance <= 6; distance++) begin
        lines = (distance == 2) ? 4 * ENTRIES : SLICES * 8;
        for (int slice = 0; slice < SLICES; slice++) begin
          finish_cycle[slice].delete();
          finish_time[slice].delete();
          finish_members[slice].delete();
        end
        record_finish = 1;
        wait_streams_idle();
        hold_streams();
        for (int index = 0; index < lines; index++) begin
          plan = plan_line(index % SLICES, index / SLICES, group);
          expect_plan(plan);
          for (int rank = 0; rank < plan.members; rank++) begin
            void'(push_at(plan, rank, rank, distance * (index + rank)));
          end
        end
        release_streams();
        drain(40 * lines);
        record_finish = 0;
        line_cycles[distance] = steady_line_cycles($sformatf("back_to_back %s at %0d cycles", name, distance), 8,
                                                   start_ns, end_ns);
        $display("back_to_back %s: lines started %0d cycles apart, %0.3f cycles per contribution", name, distance,
                 line_cycles[distance]);
      end
      check_idle_registers("after the back-to-back lines");

      // flushes in back-to-back runs and around lapses, and full buffers
      table_shadow[43] = group_word(ports_mask(17), format);
      table_shadow[44] = group_word(ports_mask(3, 11, 20), format);
      table_shadow[45] = group_word(ports_mask(4, 25), format);
      program_groups(43, 3);
      for (int phase = 0; phase < 2; phase++) begin
        if (phase == 0) begin
          find_issue_parity(1, 9, 43);
        end else begin
          shift_command_phase(1, 9, 43);
        end
        flush_back_to_back(group, -1, 1, 9);
        if (phase == 0) begin
          flush_back_to_back(44, 43, 2, 10);
        end
        flush_releases(group, 3, 11);
        flush_contest(0, 43, 45);
        if (format == FP32) begin
          flush_contest(1, 43, 45);
        end
      end
      full_buffers(group, 45);
      check_idle_registers("after the flushes and full buffers");
      $display("FIGURE back_to_back_%s_spacing_cycles %0.2f", name, spacing[2]);
      $display("FIGURE back_to_back_%s_line_cycles %0.3f", name, line_cycles[2]);
    endtask

    // BF16 rounding corners on every slice and lane: 1 + 2^-8 + 2^-(23-k) sets the round bit and sticky bit k
    // (k = 0 to 14) of the FP32 sum, and 1 + 2^-8 and 1 + 2^-7 + 2^-8 are ties to even and to odd
    static task automatic rounding_lines();
      line_plan_t plan;
      logic [15:0] sign;
      logic [15:0] lead;
      int lane;
      int k;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int number = 0; number < 4; number++) begin
          plan = plan_line(slice, 20 + number, 41);
          for (int element = 0; element < 32; element++) begin
            lane = element % 8;
            k = 4 * number + element / 8;
            sign = (lane >= 4) ? 16'h8000 : 16'h0000;
            lead = (lane % 2 == 1) ? 16'h3FC0 : 16'h3F80;
            plan.data[0][16*element +: 16] = sign | lead;
            plan.data[1][16*element +: 16] = sign | 16'h3B80;
            if (k < 15) begin
              plan.data[2][16*element +: 16] = sign | 16'((104 + k) << 7);
            end else begin
              plan.data[2][16*element +: 16] = (lane % 2 == 1) ? (sign | 16'h3C00) : 16'h0000;
            end
          end
          wait_entry_free(slice, 20 + number);
          expect_plan(plan);
          for (int rank = 0; rank < 3; rank++) begin
            push_rank(plan, rank, (rank + number) % STREAMS);
          end
        end
      end
      drain();
    endtask

    // the model's vectors as lines: FP32 pairs as two members, BF16 triples as three
    static task automatic run_vectors();
      line_plan_t plan;
      line_data_t sums;
      four_t streams;
      int first;
      int slice;
      int entry;
      table_shadow[40] = group_word(ports_mask(6, 17), FP32);
      table_shadow[41] = group_word(ports_mask(2, 9, 28), BF16);
      program_groups(40, 2);
      for (int index = 0; index < FP32_VECTORS / 16; index++) begin
        slice = index % SLICES;
        entry = (index / SLICES) % ENTRIES;
        plan = plan_line(slice, entry, 40);
        for (int element = 0; element < 16; element++) begin
          plan.data[0][32*element +: 32] = fp32_vectors[16*index + element][95:64];
          plan.data[1][32*element +: 32] = fp32_vectors[16*index + element][63:32];
          sums[32*element +: 32] = fp32_vectors[16*index + element][31:0];
        end
        wait_entry_free(slice, entry);
        while (!queues_short(8)) begin
          @(negedge clk);
        end
        expect_line(plan.line, plan.group, plan.format, sums, plan.members);
        first = random_below(2);
        streams = permutation(4);
        push_rank(plan, first, streams[0], random_below(3));
        push_rank(plan, 1 - first, streams[1], random_below(3));
      end
      drain();
      for (int index = 0; index < BF16_SUM_VECTORS / 32; index++) begin
        slice = index % SLICES;
        entry = (index / SLICES) % ENTRIES;
        plan = plan_line(slice, entry, 41);
        sums = '0;
        for (int element = 0; element < 32; element++) begin
          for (int rank = 0; rank < 3; rank++) begin
            plan.data[rank][16*element +: 16] = bf16_sum_vectors[32*index + element][63 - 16*rank -: 16];
          end
          sums[16*element +: 16] = bf16_sum_vectors[32*index + element][15:0];
        end
        wait_entry_free(slice, entry);
        while (!queues_short(8)) begin
          @(negedge clk);
        end
        expect_line(plan.line, plan.group, plan.format, sums, plan.members);
        streams = permutation(4);
        for (int rank = 0; rank < 3; rank++) begin
          push_rank(plan, rank, streams[rank], random_below(3));
        end
      end
      drain();
      rounding_lines();
      check_idle_registers("after the vectors");
    endtask

    // random traffic under the contract, with back-pressure on the results and table reads alongside
    static task automatic run_random();
      random_groups(0, 16);
      program_groups(0, 16);
      ready_percent = 40 + random_below(55);
      traffic_max_open = 8 + random_below(40);
      withdraw_percent = 10;
      $display("random: results ready %0d%% of cycles, up to %0d lines open", ready_percent, traffic_max_open);
      table_reads_on = 1;
      traffic_on = 1;
      traffic_limit = 1200;
      wait (!traffic_on);
      withdraw_percent = 0;
      table_reads_on = 0;
      wait (!table_reading);
      drain();
      ready_percent = 100;
      wait_cycles(40);
      check_idle_registers("after random traffic");
    endtask

    // timed cases

    static function automatic longint write_edge();
      return (aw_cycle > w_cycle) ? aw_cycle : w_cycle;
    endfunction

    // A command reaches the slice's edge register three edges after the handshakes of its write and acts in the
    // cycle that ends at the fourth, as the FREE's edge in the interface shows. Flush and free share the slice's
    // command port, so a flush takes the same path.
    static function automatic longint command_cycle();
      return write_edge() + 4;
    endfunction

    // the cycle in which the first transfer of a line stands at the slice's output, for its last beat at accept
    static function automatic longint first_issue(longint accept);
      return accept + 6 + (accept + 6 + longint'(issue_parity)) % 2;
    endfunction

    // A lone line takes 15 cycles in FP32 and 17 in BF16 with its grant in an issue cycle, and one more otherwise.
    static task automatic find_issue_parity(int slice, int entry, int group);
      line_plan_t plan;
      longint late;
      plan = plan_line(slice, entry, group);
      expect_plan(plan);
      push_rank(plan, 0, 0);
      drain();
      late = last_finish_cycle[slice] - accept_cycle[0] - ((plan.format == BF16) ? 17 : 15);
      if (late != 0 && late != 1) begin
        fail($sformatf("lone %s line took %0d cycles", (plan.format == BF16) ? "BF16" : "FP32",
                       last_finish_cycle[slice] - accept_cycle[0]));
        late = 0;
      end
      issue_parity = int'((accept_cycle[0] + 6 + late) % 2);
    endtask

    // Commands are written at AXI edges, which fall on every second cycle, and transfers are issued on every
    // second cycle too, so a flush acts in cycles of one parity against the issue cycles. A core reset released
    // one cycle later moves the issue cycles, so that the flushes reach the cycles of the other parity.
    static task automatic shift_command_phase(int slice, int entry, int group);
      int relation;
      relation = int'((write_edge() + longint'(issue_parity)) % 2);
      for (int attempt = 0; attempt < 2; attempt++) begin
        rst_n = 0;
        wait_cycles(RESET_EDGES + 4 + attempt);
        forget_lines();
        forget_drops();
        rst_n = 1;
        wait_cycles(12);
        find_issue_parity(slice, entry, group);
        entry_command(ENTRY_FREE, slice, entry);
        if ((write_edge() + longint'(issue_parity)) % 2 != longint'(relation)) begin
          return;
        end
      end
      fail("bench: two core resets left the issue cycles where they were against the AXI edges");
    endtask

    static task automatic wait_line(line_plan_t plan, int limit = 600);
      longint start;
      start = cycle;
      while (expected_lines.exists(line_key(plan.line)) && cycle - start < longint'(limit)) begin
        @(negedge clk);
      end
      if (withdraw_line(plan.line)) begin
        fail($sformatf("line %h on slice %0d never came back", plan.line, slice_of(plan.line)));
      end
    endtask

    // A flushed line sends its result only when its last member was issued before the flush, and every member
    // decided after the flush is dropped. The entry then stays closed until the FREE.
    static task automatic judge_flush(line_plan_t plan, int dropped, bit sent, int probe_stream, string what);
      logic [31:0] word;
      int slice;
      int entry;
      slice = slice_of(plan.line);
      entry = entry_of(plan.line);
      wait_streams_idle();
      if (sent) begin
        wait_line(plan);
      end else begin
        wait_cycles(80);
        if (!withdraw_line(plan.line)) begin
          fail($sformatf("%s: line %h sent a result after a flush that came before its last member was issued", what,
                         plan.line));
        end
      end
      axi_read(DROP_COUNT + 12'(4 * FLUSHED), word);
      if (word != 32'(expected_drops[FLUSHED] + dropped)) begin
        fail($sformatf("%s: DROP_COUNT[FLUSHED] reads %0d, expected %0d with %0d members dropped", what, word,
                       expected_drops[FLUSHED] + dropped, dropped));
      end
      expected_drops[FLUSHED] = int'(word);
      expected_status[FLUSHED] |= (dropped > 0);
      send_breach(probe_stream, plan.port[0], plan.group, line_for(slice, entry, fresh_tag()), FLUSHED);
      entry_command(ENTRY_FREE, slice, entry);
      drain();
    endtask

    // A flush of a line whose members arrive in one cycle and are issued back to back lands in every cycle from
    // before the first decision to after the last grant. Member r is decided in the cycle before its transfer,
    // first_issue + r * spacing, and is dropped when the flush acts in that cycle or earlier. Lines of a
    // single-member group on stream 3 to the other slices flow meanwhile.
    static task automatic flush_back_to_back(int group, int other_group, int slice, int entry);
      line_plan_t plan;
      line_plan_t other;
      longint accept;
      longint acting;
      longint decided;
      int spacing;
      int dropped;
      int ticket;
      int last;
      flush_seen = '{default: 0};
      last = ((table_shadow[group][32] == BF16) ? 4 : 2) * (popcount(table_shadow[group][31:0]) - 1) + 2;
      for (int delay = -2; delay <= last; delay += 2) begin
        for (int parity = 0; parity < 2; parity++) begin
          plan = plan_line(slice, entry, group);
          expect_plan(plan);
          spacing = (plan.format == BF16) ? 4 : 2;
          hold_streams();
          for (int rank = 0; rank < plan.members; rank++) begin
            void'(push_at(plan, rank, rank, parity + ((delay < 0) ? -delay : 0)));
          end
          if (other_group >= 0) begin
            for (int index = 0; index < 6; index++) begin
              other = plan_line((slice + 1 + index % 3) % SLICES, 24 + index, other_group);
              expect_plan(other);
              void'(push_at(other, 0, 3, 3 * index));
            end
          end
          release_streams();
          wait_cycles((delay > 0) ? delay : 0);
          ticket = queue_write(ENTRY_FLUSH, {25'd0, 2'(slice), 5'(entry)});
          wait_write(ticket);
          acting = command_cycle();
          wait_streams_idle();
          accept = accept_cycle[0];
          dropped = 0;
          for (int rank = 0; rank < plan.members; rank++) begin
            if (accept_cycle[rank] != accept) begin
              fail($sformatf("bench: rank %0d accepted at %0d, rank 0 at %0d", rank, accept_cycle[rank], accept));
            end
            decided = first_issue(accept) - 1 + longint'(spacing * rank);
            dropped += int'(decided >= acting);
          end
          judge_flush(plan, dropped, dropped == 0, 3,
                      $sformatf("flush %0d cycles after the last beats of %0d members", acting - accept, plan.members));
          flush_seen[dropped] = 1;
        end
      end
      for (int count = 0; count <= plan.members; count++) begin
        if (!flush_seen[count]) begin
          fail($sformatf("no flush of a back-to-back run left %0d of %0d members to drop", count, plan.members));
        end
      end
    endtask

    // The members above rank 0 arrive first and are parked. Rank 0 is granted and each parked member follows by
    // a release four cycles after the previous transfer. A flush stops every release decided in its cycle or later.
    static task automatic flush_releases(int group, int slice, int entry);
      line_plan_t plan;
      longint accept;
      longint parked;
      longint acting;
      longint granted;
      int dropped;
      int ticket;
      bit sent;
      flush_seen = '{default: 0};
      for (int delay = 24; delay <= 38; delay += 2) begin
        for (int parity = 0; parity < 2; parity++) begin
          plan = plan_line(slice, entry, group);
          expect_plan(plan);
          hold_streams();
          for (int rank = 1; rank < plan.members; rank++) begin
            void'(push_at(plan, rank, rank, 0));
          end
          void'(push_at(plan, 0, 0, 24 + parity));
          release_streams();
          wait_cycles(delay);
          ticket = queue_write(ENTRY_FLUSH, {25'd0, 2'(slice), 5'(entry)});
          wait_write(ticket);
          acting = command_cycle();
          wait_streams_idle();
          accept = accept_cycle[0];
          parked = accept_cycle[1];
          granted = first_issue(accept);
          dropped = int'(granted - 1 >= acting);
          for (int rank = 1; rank < plan.members; rank++) begin
            dropped += int'(parked + 4 + rank >= acting);
          end
          sent = granted + 4 * (plan.members - 1) <= acting;
          judge_flush(plan, dropped, sent, 3, $sformatf("flush %0d cycles after the grant of rank 0, releases parked",
                                                        acting - granted));
          flush_seen[sent ? 2 : (dropped > 0) ? 0 : 1] = 1;
        end
      end
      if (!(flush_seen[0] && flush_seen[1] && flush_seen[2])) begin
        fail("the flushes did not reach a line before its grant, between its releases and after them");
      end
    endtask

    // Slice 3 releases a parked member on stream 2 in the cycle T in which slice 1 grants its member on stream 2.
    // Slice 1's previous transfer on that stream was the last one admitted there, so the round robin admits slice 3
    // and the grant lapses. A lapsed grant is released six cycles later. With two members, slice 1's next grant,
    // two cycles after the lapsed one, is void, and both are released four cycles apart. A lapse or void of a last
    // member gives back its result place whatever the state of its entry, so slice 1 keeps finishing lines
    // however often its entry is flushed around the lapse. The first round has no flush.
    static task automatic flush_contest(bit two_members, int single_group, int pair_group);
      line_plan_t waiting;
      line_plan_t previous;
      line_plan_t plan;
      longint release_at;
      longint accept;
      longint acting;
      longint transfer;
      int dropped;
      int ticket;
      int tail;
      bit sent;
      bit window;
      flush_windows = 0;
      for (int round = 0; round <= (two_members ? 16 : 12); round++) begin
        waiting = plan_line(3, 7, pair_group);
        expect_plan(waiting);
        push_rank(waiting, 1, 2);
        previous = plan_line(1, 6, single_group);
        expect_plan(previous);
        push_rank(previous, 0, 2, 20);
        wait_line(previous);
        plan = plan_line(1, 5, two_members ? pair_group : single_group);
        expect_plan(plan);
        hold_streams();
        void'(push_at(waiting, 0, 1, round % 2));
        void'(push_at(plan, 0, 2, 4 + round % 2));
        if (two_members) begin
          void'(push_at(plan, 1, 0, 4 + round % 2));
        end
        release_streams();
        if (round > 0) begin
          wait_cycles(2 * ((round - 1) / 2) + 3);
          ticket = queue_write(ENTRY_FLUSH, {25'd0, 2'd1, 5'd5});
          wait_write(ticket);
          acting = command_cycle();
        end
        wait_streams_idle();
        accept = accept_cycle[2];
        if (accept - accept_cycle[1] != 4) begin
          fail($sformatf("bench: slice 1's member accepted %0d cycles after slice 3's rank 0", accept - accept_cycle[1]));
        end
        transfer = first_issue(accept);
        release_at = transfer + (two_members ? 10 : 6);
        wait_line(waiting);
        if (round == 0) begin
          wait_line(plan);
          tail = (plan.format == BF16) ? 11 : 9;
          if (last_finish_cycle[1] - accept != release_at - accept + tail) begin
            fail($sformatf("lapsed %s on slice 1 took %0d cycles, %0d expected with its release in T + %0d",
                           two_members ? "grant and void grant" : "grant", last_finish_cycle[1] - accept,
                           release_at - accept + tail, release_at - transfer));
          end
        end else begin
          dropped = int'(transfer - 1 >= acting) + int'(two_members && transfer + 1 >= acting);
          sent = release_at <= acting;
          window = acting >= transfer + (two_members ? 2 : 0) && acting <= transfer + (two_members ? 4 : 2);
          judge_flush(plan, dropped, sent, 3, $sformatf("flush %0d cycles after a %s on slice 1", acting - transfer,
                                                        two_members ? "grant that lapses ahead of a void last member"
                                                                    : "last member's grant that lapses"));
          flush_windows += int'(window);
        end
      end
      if (flush_windows < 2) begin
        fail($sformatf("only %0d flushes between the issue and the result of a lapsed or void last member", flush_windows));
      end

      // every result place of slice 1 is free again
      for (int entry = 8; entry < 12; entry++) begin
        plan = plan_line(1, entry, single_group);
        expect_plan(plan);
        push_rank(plan, 0, entry % STREAMS);
      end
      drain();
    endtask

    // Four members of every line to one slice on all four streams at full rate, while other slices release members
    // on stream 3 among them, so that grants late in the runs lapse. The slice takes one contribution per slot, so
    // the buffers fill, the credits run out and ready falls, and every line must still come back whole.
    static task automatic full_buffers(int group, int pair_group);
      line_plan_t plan;
      line_plan_t others [6];
      for (int stream = 0; stream < STREAMS; stream++) begin
        opened[stream] = 0;
        retired[stream] = 0;
        ready_low[stream] = 0;
      end
      held_streams.delete();
      count_held = 1;
      for (int index = 0; index < 6; index++) begin
        others[index] = plan_line(1 + index % 3, 24 + index, pair_group);
        expect_plan(others[index]);
        held_streams[line_key(others[index].line)] = 4'b1000 | 4'(1 << (index % 3));
        push_rank(others[index], 1, 3);
      end
      wait_streams_idle();
      wait_cycles(40);
      hold_streams();
      for (int line = 0; line < 24; line++) begin
        plan = plan_line(0, line, group);
        expect_plan(plan);
        held_streams[line_key(plan.line)] = 4'b1111;
        for (int rank = 0; rank < plan.members; rank++) begin
          void'(push_at(plan, rank, rank, 2 * line));
        end
        if (line % 4 == 3) begin
          void'(push_at(others[line / 4], 0, (line / 4) % 3, 2 * line + 1));
        end
      end
      release_streams();
      drain(4000);
      count_held = 0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (ready_low[stream] == 0) begin
          fail($sformatf("full buffers: ready never fell on stream %0d", stream));
        end
      end
      $display("full buffers: ready low for %0d, %0d, %0d and %0d cycles on streams 0 to 3", ready_low[0], ready_low[1],
               ready_low[2], ready_low[3]);
    endtask

    // The FREE's write completes its handshakes at edge A. The requests of contributions whose last beat is
    // accepted at A + 1 or earlier are marked, and those from A + 2 on are decided against the free entry. Rank 0
    // of the entry's next line comes at A + 1 and rank 1 at A + 2, on an idle slice and then with both waiting in
    // the slice's request queues behind a last member that has no result space.
    static task automatic run_free_edge();
      line_plan_t flushed;
      line_plan_t plan;
      longint start;
      longint handshake;
      int ticket;
      table_shadow[30] = group_word(ports_mask(17), FP32);
      program_groups(30, 1);
      for (int round = 0; round < 2; round++) begin
        flush_open_line(2, 7, 20, 0, flushed);
        plan = plan_line(2, 7, 20);
        expect_plan(plan);
        if (round == 1) begin
          hold_results(2, 20, 30, 10, 2, 2);
        end
        for (int rank = 0; rank < 2; rank++) begin
          push_first_beat(rank, plan, rank);
        end
        wait_streams_idle();
        wait_cycles(4);
        start = cycle;
        ticket = queue_write(ENTRY_FREE, {25'd0, 2'd2, 5'd7});
        do begin
          @(negedge clk);
        end while (!(aw_cycle >= start && w_cycle >= start && write_edge() == cycle));
        handshake = cycle;
        drive_last_beat(0, plan, 0);
        @(negedge clk);
        drive_last_beat(1, plan, 1);
        wait_write(ticket);
        wait_streams_idle();
        if (accept_cycle[0] != handshake + 1 || accept_cycle[1] != handshake + 2) begin
          fail($sformatf("bench: last beats accepted at A + %0d and A + %0d", accept_cycle[0] - handshake,
                         accept_cycle[1] - handshake));
        end
        expect_drop(FLUSHED);
        wait_cycles(30);
        result_hold[2] = 0;
        send_alone(plan, 0, 2);
        push_rank(plan, 2, 3);
        drain();
        check_drops($sformatf("after a FREE between two last beats, %s", (round == 0) ? "slice idle" : "requests queued"));
        check_open_lines("after a FREE between two last beats", '{0, 0, 0, 0});
      end
    endtask

    // the first beat of a rank alone, for drive_last_beat to complete
    static function automatic void push_first_beat(int stream, line_plan_t plan, int rank);
      push_beat(stream, plan.data[rank][255:0], plan.port[rank], plan.group, {plan.line, 6'd0}, 1'b0, 0);
    endfunction

    // The last beat of a rank is offered at a falling edge, so that it is taken at the next rising edge. Driven
    // between edges after a delay, it did not reach the input register's D pin in Verilator's schedule of the flat
    // final netlist before the next rising edge.
    static task automatic drive_last_beat(int stream, line_plan_t plan, int rank);
      direct_cycle[stream] = cycle;
      contrib_data[stream] = plan.data[rank][511:256];
      contrib_port[stream] = 5'(plan.port[rank]);
      contrib_group[stream] = plan.group;
      contrib_addr[stream] = {plan.line, 6'd32};
      contrib_last[stream] = 1'b1;
      contrib_valid[stream] = 1'b1;
      pushed_beats[stream]++;
    endtask

    // A late member of a flushed line waits in its ingress for a request credit, behind four requests of its stream
    // that the slice holds while a last member waits for result space, when the FREE reaches the slice. Its last
    // beat was accepted long before the FREE, so it is dropped with cause FLUSHED.
    static task automatic run_free_credit();
      line_plan_t flushed;
      table_shadow[30] = group_word(ports_mask(17), FP32);
      program_groups(30, 1);
      flush_open_line(1, 20, 20, 0, flushed);
      hold_credits();
      free_with_late_member(flushed, "waiting for a credit");
      send_line(1, 20, 20);
    endtask

    // rank 0 of a line sent on the stream and its entry flushed, so that the line is open when the flush acts
    static task automatic flush_open_line(int slice, int entry, int group, int stream, output line_plan_t flushed);
      flushed = plan_line(slice, entry, group);
      send_alone(flushed, 0, stream);
      entry_command(ENTRY_FLUSH, slice, entry);
    endtask

    // The flushed line's rank 1 is queued on stream 0 behind the requests that slice 1 holds, and entry 20 is
    // freed while it waits. The member is dropped with cause FLUSHED and no line stays open.
    static task automatic free_with_late_member(line_plan_t flushed, string waiting);
      logic [31:0] word;
      push_rank(flushed, 1, 0);
      wait_taken(0);
      wait_cycles(60);
      entry_command(ENTRY_FREE, 1, 20);
      result_hold[1] = 0;
      drain();

      expect_drop(FLUSHED);
      axi_read(DROP_COUNT + 12'(4 * FLUSHED), word);
      void'(drop_count_matches(FLUSHED, word, $sformatf("late member %s at a FREE", waiting)));
      check_open_lines({"after a FREE with a late member ", waiting}, '{0, 0, 0, 0});
      clear_entry(1, 20);
    endtask

    // every member of a line, rank r on stream r, until the line is back
    static task automatic send_line(int slice, int entry, int group);
      line_plan_t plan;
      plan = plan_line(slice, entry, group);
      expect_plan(plan);
      for (int rank = 0; rank < plan.members; rank++) begin
        push_rank(plan, rank, rank);
      end
      drain();
    endtask

    // Line L's contribution comes right behind eight BF16 contributions of its stream to other entries of its
    // slice, which takes one every four cycles, so its request waits in the ingress for a credit. The FREE of
    // L's flushed entry completes at edge A, a few edges after L's last beat is accepted, and L must be dropped
    // with cause FLUSHED while the entry stays free for its next line. The entry is flushed while free, while a
    // line of three members is open on it, or with that line open and L its late member.
    static task automatic run_free_credit_edge();
      table_shadow[30] = group_word(ports_mask(17), FP32);
      table_shadow[31] = group_word(ports_mask(17), BF16);
      program_groups(30, 2);
      free_offset_seen = '{default: '{default: 0}};
      for (int variant = 0; variant < 3; variant++) begin
        for (int shift = 0; shift < 2; shift++) begin
          for (int later = 0; later <= 4; later += 2) begin
            free_behind_credits(variant, shift, later);
          end
        end
        for (int offset = 1; offset <= 3; offset++) begin
          if (!free_offset_seen[variant][offset]) begin
            fail($sformatf("bench: no FREE at A = last beat + %0d in variant %0d", offset, variant));
          end
        end
      end
      check_idle_registers("after the FREEs against requests waiting for a credit");
    endtask

    // The first beat's gap (shift) sets the parity of L's beats against the AXI edges, and the FREE is queued at the
    // first cycle off an AXI edge once L's first beat is offered and later cycles have passed, so that its write
    // completes three cycles after it is queued.
    static task automatic free_behind_credits(int variant, int shift, int later);
      line_plan_t flushed;
      line_plan_t late;
      logic [31:0] word;
      longint base;
      longint handshake;
      int ticket;
      int offset;
      int rank;
      string what;

      // entry 20 of slice 1 held closed
      flushed = plan_line(1, 20, 20);
      if (variant > 0) begin
        send_alone(flushed, 0, 2);
      end
      entry_command(ENTRY_FLUSH, 1, 20);
      late = (variant == 2) ? flushed : plan_line(1, 20, 30);
      rank = (variant == 2) ? 1 : 0;

      // eight BF16 lines and L back to back on stream 0
      wait_streams_idle();
      hold_streams();
      base = taken_beats[0];
      push_lines(1, 21, 31, 8, 0, 1, shift);
      push_rank(late, rank, 0);
      expect_dropped(late.line, FLUSHED);
      axi_step();
      @(negedge clk);
      release_streams();

      // the FREE
      while (taken_beats[0] - base < 16) begin
        @(negedge clk);
      end
      wait_cycles(later);
      while (axi_edge) begin
        @(negedge clk);
      end
      ticket = queue_write(ENTRY_FREE, {25'd0, 2'd1, 5'd20});
      wait_write(ticket);
      handshake = write_edge();
      wait_taken(0);
      offset = int'(handshake - accept_cycle[0]);
      if (offset < -1) begin
        fail($sformatf("bench: L's last beat accepted at A + %0d, after the FREE", -offset));
      end
      if (variant == 0) begin
        what = $sformatf("FREE at A = last beat + %0d, entry flushed while free", offset);
      end else if (variant == 1) begin
        what = $sformatf("FREE at A = last beat + %0d, entry flushed with a line open", offset);
      end else begin
        what = $sformatf("FREE at A = last beat + %0d, late member of the flushed line", offset);
      end
      drain();
      wait_cycles(40);
      axi_read(DROP_COUNT + 12'(4 * FLUSHED), word);
      void'(drop_count_matches(FLUSHED, word, what));
      check_open_lines(what, '{0, 0, 0, 0});

      send_next_line();
      axi_read(DROP_COUNT + 12'(4 * CONFLICT), word);
      if (!drop_count_matches(CONFLICT, word, {what, ", next line of the entry"})) begin
        expected_status[CONFLICT] = 1'b1;
      end
      if (offset >= 1 && offset <= 3) begin
        free_offset_seen[variant][offset] = 1;
      end
      clear_entry(1, 20);
    endtask

    // slice 1's result queue full and ingress 0's four credits for slice 1 held by last members with no result space
    static task automatic hold_credits();
      hold_results(1, 21, 30, 10, 2, 2);
      push_lines(1, 10, 30, 4, 0);
    endtask

    // a slice's results held back while count lines come to it, enough to fill its result queue
    static task automatic hold_results(int slice, int entry, int group, int count, int stream, int streams);
      result_hold[slice] = 1;
      push_lines(slice, entry, group, count, stream, streams);
      wait_streams_idle();
      wait_cycles(60);
    endtask

    // The FREE of entry 20 of slice 1 is queued at step 0, at a cycle off an AXI edge, and at the given step the
    // held results are let go or the last beat of L is offered on stream 0.
    static task automatic free_around(int event_step, bit results, line_plan_t late, int rank, output longint handshake);
      int ticket;
      int first;
      int last;
      first = (event_step < 0) ? event_step : 0;
      last = (event_step > 0) ? event_step : 0;
      while (axi_edge) begin
        @(negedge clk);
      end
      wait_cycles((-first) % 2);
      for (int step = first; step <= last; step++) begin
        if (step == 0) begin
          ticket = queue_write(ENTRY_FREE, {25'd0, 2'd1, 5'd20});
        end
        if (step == event_step) begin
          if (results) begin
            result_hold[1] = 0;
          end else begin
            drive_last_beat(0, late, rank);
          end
        end
        if (step < last) begin
          @(negedge clk);
        end
      end
      wait_write(ticket);
      handshake = write_edge();
    endtask

    // drops of the FREE's cases, the entry's next line and the open count, resynchronized after a mismatch
    static task automatic judge_free(string what);
      logic [31:0] word;
      int causes [2] = '{FLUSHED, CONFLICT};
      drain();
      wait_cycles(40);
      send_next_line();
      foreach (causes[index]) begin
        axi_read(DROP_COUNT + 12'(4 * causes[index]), word);
        if (!drop_count_matches(causes[index], word, what)) begin
          expected_status[causes[index]] = (word != 0);
        end
      end
      check_open_lines(what, '{0, 0, 0, 0});
      clear_entry(1, 20);
    endtask

    // a one-member line on entry 20 of slice 1 after a FREE case
    static task automatic send_next_line();
      line_plan_t plan;
      plan = plan_line(1, 20, 30);
      expect_plan(plan);
      send_alone(plan, 0, 3);
      drain(600);
    endtask

    // L's request waits in ingress 0 with its last beat long before A, and the held results are let go so that
    // it leaves the wait queue near A. L is the late member of the flushed line in odd rounds and a new line's
    // contribution in even ones, and it must be dropped with cause FLUSHED wherever it was when the FREE acted.
    static task automatic free_leaving_head(int round, int release_step);
      line_plan_t flushed;
      line_plan_t late;
      longint handshake;
      int rank;
      string what;
      flush_open_line(1, 20, 20, 2, flushed);
      late = (round % 2 == 1) ? flushed : plan_line(1, 20, 30);
      rank = (round % 2 == 1) ? 1 : 0;
      hold_credits();
      push_rank(late, rank, 0);
      expect_dropped(late.line, FLUSHED);
      wait_taken(0);
      wait_cycles(20);
      free_around(release_step, 1, late, rank, handshake);
      if (accept_cycle[0] > handshake + 1) begin
        fail($sformatf("bench: L's last beat accepted at A + %0d", accept_cycle[0] - handshake));
      end
      what = "new line's contribution";
      if (round % 2 == 1) begin
        what = "late member";
      end
      judge_free($sformatf("%s, results let go %0d cycles from the FREE's queueing, issue parity %0d", what,
                           release_step, issue_parity));
    endtask

    // The results are let go from 20 cycles before the FREE is queued to 14 after, which on the present RTL sends
    // L's request from the wait queue at every second edge from A - 11 to A + 24. The bench cannot see that edge,
    // because it also runs on the top's flattened netlist. Credits come back with admissions, which keep the
    // slice's issue parity, so a core reset between the sweeps moves that parity against the AXI edges and the
    // second sweep reaches the edges of the other parity.
    static task automatic run_free_leaving();
      table_shadow[30] = group_word(ports_mask(17), FP32);
      program_groups(30, 1);
      find_issue_parity(1, 20, 30);
      for (int sweep = 0; sweep < 2; sweep++) begin
        if (sweep == 1) begin
          shift_command_phase(1, 20, 30);
        end
        for (int round = 0; round < 18; round++) begin
          free_leaving_head(round, 2 * round - 20);
        end
      end
      check_idle_registers("after FREEs against requests leaving the ingress wait queue");
    endtask

    // L's request waits in ingress 0, its last beat accepted near A, and the held results are let go at A + 8,
    // once every mark has been made. Against the FLUSHED entry (variant 0) L is a new line's contribution, dropped
    // with cause FLUSHED up to A + 1 and opening its line from A + 2. The FREE of an OPEN entry (variant 1, L its
    // rank 1) or of a FREE one (variant 2) changes nothing, and the line completes.
    static task automatic free_beside_wait(int variant, int beat_step);
      line_plan_t late;
      longint handshake;
      int rank;
      int offset;
      string what;
      late = plan_line(1, 20, (variant == 1) ? 20 : 30);
      rank = (variant == 1) ? 1 : 0;
      if (variant == 0) begin
        entry_command(ENTRY_FLUSH, 1, 20);
      end else if (variant == 1) begin
        expect_plan(late);
        send_alone(late, 0, 2);
      end
      hold_credits();
      push_first_beat(0, late, rank);
      wait_taken(0);
      wait_cycles(4);
      free_around(beat_step, 0, late, rank, handshake);
      wait_taken(0);
      offset = int'(accept_cycle[0] - handshake);
      if (variant == 0 && offset <= 1) begin
        expect_dropped(late.line, FLUSHED);
      end else if (variant == 0 || variant == 2) begin
        expect_plan(late);
      end
      while (cycle < handshake + 8) begin
        @(negedge clk);
      end
      result_hold[1] = 0;
      if (variant == 1) begin
        push_rank(late, 2, 3);
      end
      if (offset >= -4 && offset <= 4) begin
        beat_offset_seen[variant][offset + 4] = 1;
      end
      if (variant == 0) begin
        what = "FLUSHED";
      end else if (variant == 1) begin
        what = "OPEN";
      end else begin
        what = "FREE";
      end
      judge_free($sformatf("last beat at A + %0d waiting in the ingress, FREE of the %s entry", offset, what));
    endtask

    static task automatic run_free_waiting_edge();
      table_shadow[30] = group_word(ports_mask(17), FP32);
      program_groups(30, 1);
      beat_offset_seen = '{default: '{default: 0}};
      for (int variant = 0; variant < 3; variant++) begin
        for (int step = -3; step <= 7; step++) begin
          free_beside_wait(variant, step);
        end
        for (int offset = -4; offset <= 4; offset++) begin
          if (!beat_offset_seen[variant][offset + 4]) begin
            fail($sformatf("bench: no last beat at A + %0d in variant %0d", offset, variant));
          end
        end
      end
      check_idle_registers("after FREEs against requests waiting in the ingress");
    endtask

    // Lines of one slice, all queued at once, line i on entry i % 32 and stream i % 4 with its second member on
    // the next stream. Only ready holds the streams back, and a line is queued once its entry's previous line has
    // sent its result. The cycles per line are taken over the steady part as in the workload run, and one cycle
    // more than the limit over the whole window is allowed for the window's ends.
    static task automatic small_lines(string what, int slice, int group, real limit, output real line_cycles);
      line_plan_t plan;
      longint cycles;
      int total;
      int first;
      int last;
      finish_cycle[slice].delete();
      finish_time[slice].delete();
      finish_members[slice].delete();
      record_finish = 1;
      for (int index = 0; index < SMALL_LINES; index++) begin
        plan = plan_line(slice, index % ENTRIES, group);
        wait_entry_free(slice, index % ENTRIES);
        expect_plan(plan);
        for (int rank = 0; rank < plan.members; rank++) begin
          push_rank(plan, rank, (index + rank) % STREAMS);
        end
      end
      drain(40 * SMALL_LINES);
      record_finish = 0;
      line_cycles = 0.0;
      total = finish_cycle[slice].size();
      if (total < SMALL_LINES / 2) begin
        fail($sformatf("small lines, %s: slice %0d finished only %0d lines", what, slice, total));
        return;
      end
      first = total / 4;
      last = total - total / 8 - 1;
      cycles = finish_cycle[slice][last] - finish_cycle[slice][first];
      line_cycles = real'(cycles) / real'(last - first);
      $display("small lines, %s: %0d lines in %0d cycles on slice %0d", what, last - first, cycles, slice);
      if (real'(cycles) > limit * real'(last - first) + 1.0) begin
        fail($sformatf("small lines, %s: %0.3f cycles a line, limit %0.1f (%0d lines in %0d cycles)", what,
                       line_cycles, limit, last - first, cycles));
      end
    endtask

    // a slice's line rate when every line is one contribution or two
    static task automatic run_small_lines();
      real fp32_one;
      real fp32_two;
      real bf16_one;
      table_shadow[50] = group_word(ports_mask(9), FP32);
      table_shadow[51] = group_word(ports_mask(9, 22), FP32);
      table_shadow[52] = group_word(ports_mask(9), BF16);
      program_groups(50, 3);
      small_lines("one-member FP32", 0, 50, 2.0, fp32_one);
      small_lines("two-member FP32", 1, 51, 4.0, fp32_two);
      small_lines("one-member BF16", 2, 52, 4.0, bf16_one);
      check_idle_registers("after the small lines");
      $display("FIGURE small_lines_fp32_line_cycles %0.3f", fp32_one);
      $display("FIGURE small_lines_fp32_pair_line_cycles %0.3f", fp32_two);
      $display("FIGURE small_lines_bf16_line_cycles %0.3f", bf16_one);
    endtask

    static task automatic finish_run();
      $display("test %s seed %0d: %0d lines checked, %0d beats accepted, %0d cycles", test_name, seed, lines_checked,
               accepted_beats, cycle);
      if (errors > 0) begin
        $display("BENCH FAIL %0d errors", errors);
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endtask

  endclass

  initial begin : traffic_process
    forever begin
      wait (traffic_on);
      steps::random_traffic(traffic_limit);
      traffic_on = 0;
      traffic_limit = -1;
    end
  end

  initial begin : table_read_process
    int group;
    forever begin
      wait (table_reads_on);
      table_reading = 1;
      while (table_reads_on) begin
        group = random_below(16);
        steps::axi_expect(12'(8 * group + 4 * (group % 2)), table_shadow[group][32 * (group % 2) +: 32],
                          "table read during traffic");
      end
      table_reading = 0;
    end
  end

  initial begin
    scan_clk = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    rst_n = 0;
    axi_rst_n = 0;
    axi_clk_en = 0;
    axi_awaddr = '0;
    axi_awvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 0;
    axi_bready = 1;
    axi_araddr = '0;
    axi_arvalid = 0;
    axi_rready = 1;
    for (int stream = 0; stream < STREAMS; stream++) begin
      contrib_valid[stream] = 0;
      contrib_data[stream] = '0;
      contrib_port[stream] = '0;
      contrib_group[stream] = '0;
      contrib_addr[stream] = '0;
      contrib_last[stream] = 0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      result_ready[slice] = 1;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_busy[slice][entry] = 0;
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      table_shadow[group] = '0;
    end
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random_state ^= 64'(seed) * 64'hD1B5_4A32_D192_ED03;

    steps::check_arithmetic();
    steps::start_up();
    case (test_name)
      "workload": steps::run_workload();
      "latency": steps::run_latency();
      "order": steps::run_order();
      "forward": steps::run_forward();
      "resets": steps::run_resets();
      "table": steps::run_table();
      "breach": steps::run_breach();
      "axi": steps::run_axi();
      "vectors": steps::run_vectors();
      "random": steps::run_random();
      "shift": steps::run_shift();
      "back_to_back": steps::run_back_to_back();
      "small_lines": steps::run_small_lines();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    steps::finish_run();
  end

  // watchdog
  initial begin
    if ($value$plusargs("cycle_limit=%d", cycle_limit)) begin
    end
    wait (cycle >= cycle_limit);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
    steps::finish_run();
  end

endmodule
