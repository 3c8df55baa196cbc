module mayapple_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // scan chains are stitched by the flow
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [5:0]   scan_out,

  input  logic [3:0]   req_valid,
  input  logic [11:0]  req_id,
  input  logic [19:0]  req_entry,
  input  logic [135:0] req_line,
  input  logic [19:0]  req_port,
  input  logic [23:0]  req_group,
  input  logic [127:0] req_mask,
  input  logic [3:0]   req_format,
  input  logic [3:0]   req_enable,
  input  logic [3:0]   req_stale,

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
  input  logic         grant_admit,
  input  logic         release_admit,

  input  logic         in_valid,
  input  logic [255:0] in_data,

  input  logic         ctl_flush_valid,
  input  logic         ctl_flush_free,
  input  logic [4:0]   ctl_flush_entry,
  output logic [5:0]   ctl_open_count,

  output logic         result_valid,
  output logic [255:0] result_data,
  output logic [5:0]   result_group,
  output logic [39:0]  result_addr,
  output logic         result_format,
  input  logic         result_credit
);

  localparam int REQUEST_WIDTH = 82;

  assign scan_out = 6'd0;

  // edge registers
  logic         reset_n;
  logic [3:0]   req_valid_q;
  logic [11:0]  req_id_q;
  logic [19:0]  req_entry_q;
  logic [135:0] req_line_q;
  logic [19:0]  req_port_q;
  logic [23:0]  req_group_q;
  logic [127:0] req_mask_q;
  logic [3:0]   req_format_q;
  logic [3:0]   req_enable_q;
  logic [3:0]   req_stale_q;
  logic         grant_admit_q;
  logic         release_admit_q;
  logic         in_valid_q;
  logic [255:0] in_data_q;
  logic         ctl_flush_valid_q;
  logic         ctl_flush_free_q;
  logic [4:0]   ctl_flush_entry_q;
  logic         result_credit_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_valid_q <= 4'd0;
      grant_admit_q <= 1'b0;
      release_admit_q <= 1'b0;
      in_valid_q <= 1'b0;
      ctl_flush_valid_q <= 1'b0;
      result_credit_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
      grant_admit_q <= grant_admit;
      release_admit_q <= release_admit;
      in_valid_q <= in_valid;
      ctl_flush_valid_q <= ctl_flush_valid;
      result_credit_q <= result_credit;
    end
  end

  always_ff @(posedge clk) begin
    req_id_q <= req_id;
    req_entry_q <= req_entry;
    req_line_q <= req_line;
    req_port_q <= req_port;
    req_group_q <= req_group;
    req_mask_q <= req_mask;
    req_format_q <= req_format;
    req_enable_q <= req_enable;
    req_stale_q <= req_stale;
    in_data_q <= in_data;
    ctl_flush_free_q <= ctl_flush_free;
    ctl_flush_entry_q <= ctl_flush_entry;
  end

  // request queues, one per stream
  logic [3:0]   head_valid;
  logic [3:0]   head_taken;
  logic [3:0]   head_waiting;
  logic [11:0]  head_id;
  logic [19:0]  head_entry;
  logic [135:0] head_line;
  logic [19:0]  head_port;
  logic [23:0]  head_group;
  logic [127:0] head_mask;
  logic [3:0]   head_format;
  logic [3:0]   head_enable;
  logic [3:0]   head_stale;
  logic         freeing;

  for (genvar s = 0; s < 4; s++) begin : g_queue
    logic [REQUEST_WIDTH-1:0] request;
    logic [REQUEST_WIDTH-1:0] head;

    assign request = {req_id_q[3*s +: 3], req_line_q[34*s +: 34], req_port_q[5*s +: 5],
                      req_group_q[6*s +: 6], req_mask_q[32*s +: 32], req_format_q[s], req_enable_q[s]};

    mayapple_slice_queue #(
      .WIDTH (REQUEST_WIDTH)
    ) u_queue (
      .clk          (clk),
      .rst_n        (reset_n),
      .in_valid     (req_valid_q[s]),
      .in_entry     (req_entry_q[5*s +: 5]),
      .in_stale     (req_stale_q[s]),
      .in_request   (request),
      .head_valid   (head_valid[s]),
      .head_entry   (head_entry[5*s +: 5]),
      .head_request (head),
      .head_stale   (head_stale[s]),
      .head_waiting (head_waiting[s]),
      .head_taken   (head_taken[s]),
      .free_valid   (freeing),
      .free_entry   (ctl_flush_entry_q)
    );

    assign {head_id[3*s +: 3], head_line[34*s +: 34], head_port[5*s +: 5], head_group[6*s +: 6],
            head_mask[32*s +: 32], head_format[s], head_enable[s]} = head;
  end

  // tracker
  logic         result_space;
  logic         result_reserve;
  logic         result_cancel;
  logic         line_valid;
  logic [33:0]  line;
  logic [5:0]   line_group;
  logic         line_format;
  logic         pass_valid;
  logic [4:0]   pass_entry;
  logic         pass_format;
  logic         pass_first;
  logic         pass_last;

  mayapple_slice_tracker u_tracker (
    .clk               (clk),
    .rst_n             (reset_n),
    .head_valid        (head_valid),
    .head_waiting      (head_waiting),
    .head_id           (head_id),
    .head_entry        (head_entry),
    .head_line         (head_line),
    .head_port         (head_port),
    .head_group        (head_group),
    .head_mask         (head_mask),
    .head_format       (head_format),
    .head_enable       (head_enable),
    .head_stale        (head_stale),
    .head_taken        (head_taken),
    .grant_admit       (grant_admit_q),
    .release_admit     (release_admit_q),
    .flush_valid       (ctl_flush_valid_q),
    .flush_free        (ctl_flush_free_q),
    .flush_entry       (ctl_flush_entry_q),
    .freeing           (freeing),
    .result_space      (result_space),
    .result_reserve    (result_reserve),
    .result_cancel     (result_cancel),
    .result_line_valid (line_valid),
    .result_line       (line),
    .result_group      (line_group),
    .result_format     (line_format),
    .pass_valid        (pass_valid),
    .pass_entry        (pass_entry),
    .pass_format       (pass_format),
    .pass_first        (pass_first),
    .pass_last         (pass_last),
    .req_ack_valid     (req_ack_valid),
    .req_ack_stream    (req_ack_stream),
    .req_ack_id        (req_ack_id),
    .req_ack_park      (req_ack_park),
    .req_ack_entry     (req_ack_entry),
    .req_ack_cause     (req_ack_cause),
    .grant_valid       (grant_valid),
    .grant_stream      (grant_stream),
    .grant_id          (grant_id),
    .grant_entry       (grant_entry),
    .release_valid     (release_valid),
    .release_stream    (release_stream),
    .release_entry     (release_entry),
    .transfer_void     (transfer_void),
    .open_count        (ctl_open_count)
  );

  // accumulator
  logic         sum_valid;
  logic         sum_odd;
  logic         sum_format;
  logic [255:0] sum;

  mayapple_slice_accumulator u_accumulator (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .pass_valid    (pass_valid),
    .pass_entry    (pass_entry),
    .pass_format   (pass_format),
    .pass_first    (pass_first),
    .pass_last     (pass_last),
    .in_valid      (in_valid_q),
    .in_data       (in_data_q),
    .result_valid  (sum_valid),
    .result_odd    (sum_odd),
    .result_format (sum_format),
    .result_sum    (sum)
  );

  // rounding, result queue and result stream
  mayapple_slice_result u_result (
    .clk           (clk),
    .rst_n         (reset_n),
    .sum_valid     (sum_valid),
    .sum_odd       (sum_odd),
    .sum_format    (sum_format),
    .sum           (sum),
    .line_valid    (line_valid),
    .line          (line),
    .line_group    (line_group),
    .line_format   (line_format),
    .reserve       (result_reserve),
    .cancel        (result_cancel),
    .space         (result_space),
    .credit        (result_credit_q),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_group  (result_group),
    .result_addr   (result_addr),
    .result_format (result_format)
  );

endmodule
