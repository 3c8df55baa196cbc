module mayapple (
  input  logic         contrib0_valid,
  output logic         contrib0_ready,
  input  logic [255:0] contrib0_data,
  input  logic [4:0]   contrib0_port,
  input  logic [5:0]   contrib0_group,
  input  logic [39:0]  contrib0_addr,
  input  logic         contrib0_last,

  input  logic         contrib1_valid,
  output logic         contrib1_ready,
  input  logic [255:0] contrib1_data,
  input  logic [4:0]   contrib1_port,
  input  logic [5:0]   contrib1_group,
  input  logic [39:0]  contrib1_addr,
  input  logic         contrib1_last,

  input  logic         contrib2_valid,
  output logic         contrib2_ready,
  input  logic [255:0] contrib2_data,
  input  logic [4:0]   contrib2_port,
  input  logic [5:0]   contrib2_group,
  input  logic [39:0]  contrib2_addr,
  input  logic         contrib2_last,

  input  logic         contrib3_valid,
  output logic         contrib3_ready,
  input  logic [255:0] contrib3_data,
  input  logic [4:0]   contrib3_port,
  input  logic [5:0]   contrib3_group,
  input  logic [39:0]  contrib3_addr,
  input  logic         contrib3_last,

  output logic         result0_valid,
  input  logic         result0_ready,
  output logic [255:0] result0_data,
  output logic [5:0]   result0_group,
  output logic [39:0]  result0_addr,
  output logic         result0_format,

  output logic         result1_valid,
  input  logic         result1_ready,
  output logic [255:0] result1_data,
  output logic [5:0]   result1_group,
  output logic [39:0]  result1_addr,
  output logic         result1_format,

  output logic         result2_valid,
  input  logic         result2_ready,
  output logic [255:0] result2_data,
  output logic [5:0]   result2_group,
  output logic [39:0]  result2_addr,
  output logic         result2_format,

  output logic         result3_valid,
  input  logic         result3_ready,
  output logic [255:0] result3_data,
  output logic [5:0]   result3_group,
  output logic [39:0]  result3_addr,
  output logic         result3_format,

  input  logic         axi_clk_en,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // clocks and resets
  logic       core_clk;
  logic [3:0] slice_clk;
  logic       axi_clk;
  logic       core_rst_early_n;
  logic       core_rst_n;
  logic       axi_domain_rst_early_n;
  logic       axi_domain_rst_n;
  logic [3:0] slice_rst_n;

  mayapple_clock_test u_clock_test (
    .clk                    (clk),
    .scan_clk               (scan_clk),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .axi_clk_en             (axi_clk_en),
    .rst_n                  (rst_n),
    .axi_rst_n              (axi_rst_n),
    .core_clk               (core_clk),
    .slice_clk              (slice_clk),
    .axi_clk                (axi_clk),
    .core_rst_early_n       (core_rst_early_n),
    .core_rst_n             (core_rst_n),
    .axi_domain_rst_early_n (axi_domain_rst_early_n),
    .axi_domain_rst_n       (axi_domain_rst_n),
    .slice_rst_n            (slice_rst_n)
  );

  // requests, stream s at [s*W +: W]
  logic [15:0]  request_valid;
  logic [11:0]  request_id;
  logic [19:0]  request_entry;
  logic [135:0] request_line;
  logic [19:0]  request_port;
  logic [23:0]  request_group;
  logic [127:0] request_mask;
  logic [3:0]   request_format;
  logic [3:0]   request_enable;
  logic [3:0]   request_stale;

  // slice outputs, slice k at [k*W +: W]
  logic [3:0]    ack_valid;
  logic [7:0]    ack_stream;
  logic [11:0]   ack_id;
  logic [3:0]    ack_park;
  logic [19:0]   ack_entry;
  logic [11:0]   ack_cause;
  logic [3:0]    grant_valid;
  logic [7:0]    grant_stream;
  logic [11:0]   grant_id;
  logic [19:0]   grant_entry;
  logic [3:0]    release_valid;
  logic [7:0]    release_stream;
  logic [19:0]   release_entry;
  logic [3:0]    transfer_void;
  logic [23:0]   open_count;
  logic [3:0]    slice_result_valid;
  logic [1023:0] slice_result_data;
  logic [23:0]   slice_result_group;
  logic [159:0]  slice_result_addr;
  logic [3:0]    slice_result_format;
  logic [3:0]    result_credit;

  // crossbar outputs
  logic [15:0]   slice_req_valid;
  logic [3:0]    grant_admit;
  logic [3:0]    release_admit;
  logic [3:0]    in_valid;
  logic [1023:0] in_data;
  logic [15:0]   decision_valid;
  logic [15:0]   lapse_valid;
  logic [11:0]   lapse_id;
  logic [19:0]   lapse_entry;
  logic [3:0]    admit_valid;
  logic [3:0]    admit_release;
  logic [7:0]    admit_slice;
  logic [11:0]   admit_id;
  logic [19:0]   admit_entry;
  logic [3:0]    void_valid;
  logic [1023:0] stream_data;
  logic [3:0]    drop_valid;

  // control outputs
  logic        table_write_enable;
  logic [5:0]  table_write_address;
  logic [63:0] table_write_data;
  logic [63:0] table_write_mask;
  logic        table_read_request;
  logic [5:0]  table_read_address;
  logic [63:0] table_read_word;
  logic [3:0]  malformed;
  logic [3:0]  flush_valid;
  logic        flush_free;
  logic [4:0]  flush_entry;
  logic [3:0]  free_valid;

  // only copy 0 serves register reads
  logic [191:0] unused_table_read_word;

  // ingress, one per stream
  mayapple_ingress u_ingress0 (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .rst_early_n         (core_rst_early_n),
    .test_mode           (test_mode),
    .contrib_valid       (contrib0_valid),
    .contrib_ready       (contrib0_ready),
    .contrib_data        (contrib0_data),
    .contrib_port        (contrib0_port),
    .contrib_group       (contrib0_group),
    .contrib_addr        (contrib0_addr[39:5]),
    .contrib_last        (contrib0_last),
    .table_clk           (axi_clk),
    .table_write_enable  (table_write_enable),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_write_mask    (table_write_mask),
    .table_read_request  (table_read_request),
    .table_read_address  (table_read_address),
    .table_read_word     (table_read_word),
    .request_valid       (request_valid[0 +: 4]),
    .request_id          (request_id[0 +: 3]),
    .request_entry       (request_entry[0 +: 5]),
    .request_line        (request_line[0 +: 34]),
    .request_port        (request_port[0 +: 5]),
    .request_group       (request_group[0 +: 6]),
    .request_mask        (request_mask[0 +: 32]),
    .request_format      (request_format[0]),
    .request_enable      (request_enable[0]),
    .request_stale       (request_stale[0]),
    .decision_valid      (decision_valid[0 +: 4]),
    .decision_id         (ack_id),
    .decision_park       (ack_park),
    .decision_entry      (ack_entry),
    .lapse_valid         (lapse_valid[0 +: 4]),
    .lapse_id            (lapse_id),
    .lapse_entry         (lapse_entry),
    .admit_valid         (admit_valid[0]),
    .admit_release       (admit_release[0]),
    .admit_slice         (admit_slice[0 +: 2]),
    .admit_id            (admit_id[0 +: 3]),
    .admit_entry         (admit_entry[0 +: 5]),
    .void_valid          (void_valid[0]),
    .free_valid          (free_valid),
    .free_entry          (flush_entry),
    .stream_data         (stream_data[0 +: 256]),
    .malformed           (malformed[0])
  );

  mayapple_ingress u_ingress1 (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .rst_early_n         (core_rst_early_n),
    .test_mode           (test_mode),
    .contrib_valid       (contrib1_valid),
    .contrib_ready       (contrib1_ready),
    .contrib_data        (contrib1_data),
    .contrib_port        (contrib1_port),
    .contrib_group       (contrib1_group),
    .contrib_addr        (contrib1_addr[39:5]),
    .contrib_last        (contrib1_last),
    .table_clk           (axi_clk),
    .table_write_enable  (table_write_enable),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_write_mask    (table_write_mask),
    .table_read_request  (1'b0),
    .table_read_address  (6'd0),
    .table_read_word     (unused_table_read_word[0 +: 64]),
    .request_valid       (request_valid[4 +: 4]),
    .request_id          (request_id[3 +: 3]),
    .request_entry       (request_entry[5 +: 5]),
    .request_line        (request_line[34 +: 34]),
    .request_port        (request_port[5 +: 5]),
    .request_group       (request_group[6 +: 6]),
    .request_mask        (request_mask[32 +: 32]),
    .request_format      (request_format[1]),
    .request_enable      (request_enable[1]),
    .request_stale       (request_stale[1]),
    .decision_valid      (decision_valid[4 +: 4]),
    .decision_id         (ack_id),
    .decision_park       (ack_park),
    .decision_entry      (ack_entry),
    .lapse_valid         (lapse_valid[4 +: 4]),
    .lapse_id            (lapse_id),
    .lapse_entry         (lapse_entry),
    .admit_valid         (admit_valid[1]),
    .admit_release       (admit_release[1]),
    .admit_slice         (admit_slice[2 +: 2]),
    .admit_id            (admit_id[3 +: 3]),
    .admit_entry         (admit_entry[5 +: 5]),
    .void_valid          (void_valid[1]),
    .free_valid          (free_valid),
    .free_entry          (flush_entry),
    .stream_data         (stream_data[256 +: 256]),
    .malformed           (malformed[1])
  );

  mayapple_ingress u_ingress2 (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .rst_early_n         (core_rst_early_n),
    .test_mode           (test_mode),
    .contrib_valid       (contrib2_valid),
    .contrib_ready       (contrib2_ready),
    .contrib_data        (contrib2_data),
    .contrib_port        (contrib2_port),
    .contrib_group       (contrib2_group),
    .contrib_addr        (contrib2_addr[39:5]),
    .contrib_last        (contrib2_last),
    .table_clk           (axi_clk),
    .table_write_enable  (table_write_enable),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_write_mask    (table_write_mask),
    .table_read_request  (1'b0),
    .table_read_address  (6'd0),
    .table_read_word     (unused_table_read_word[64 +: 64]),
    .request_valid       (request_valid[8 +: 4]),
    .request_id          (request_id[6 +: 3]),
    .request_entry       (request_entry[10 +: 5]),
    .request_line        (request_line[68 +: 34]),
    .request_port        (request_port[10 +: 5]),
    .request_group       (request_group[12 +: 6]),
    .request_mask        (request_mask[64 +: 32]),
    .request_format      (request_format[2]),
    .request_enable      (request_enable[2]),
    .request_stale       (request_stale[2]),
    .decision_valid      (decision_valid[8 +: 4]),
    .decision_id         (ack_id),
    .decision_park       (ack_park),
    .decision_entry      (ack_entry),
    .lapse_valid         (lapse_valid[8 +: 4]),
    .lapse_id            (lapse_id),
    .lapse_entry         (lapse_entry),
    .admit_valid         (admit_valid[2]),
    .admit_release       (admit_release[2]),
    .admit_slice         (admit_slice[4 +: 2]),
    .admit_id            (admit_id[6 +: 3]),
    .admit_entry         (admit_entry[10 +: 5]),
    .void_valid          (void_valid[2]),
    .free_valid          (free_valid),
    .free_entry          (flush_entry),
    .stream_data         (stream_data[512 +: 256]),
    .malformed           (malformed[2])
  );

  mayapple_ingress u_ingress3 (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .rst_early_n         (core_rst_early_n),
    .test_mode           (test_mode),
    .contrib_valid       (contrib3_valid),
    .contrib_ready       (contrib3_ready),
    .contrib_data        (contrib3_data),
    .contrib_port        (contrib3_port),
    .contrib_group       (contrib3_group),
    .contrib_addr        (contrib3_addr[39:5]),
    .contrib_last        (contrib3_last),
    .table_clk           (axi_clk),
    .table_write_enable  (table_write_enable),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_write_mask    (table_write_mask),
    .table_read_request  (1'b0),
    .table_read_address  (6'd0),
    .table_read_word     (unused_table_read_word[128 +: 64]),
    .request_valid       (request_valid[12 +: 4]),
    .request_id          (request_id[9 +: 3]),
    .request_entry       (request_entry[15 +: 5]),
    .request_line        (request_line[102 +: 34]),
    .request_port        (request_port[15 +: 5]),
    .request_group       (request_group[18 +: 6]),
    .request_mask        (request_mask[96 +: 32]),
    .request_format      (request_format[3]),
    .request_enable      (request_enable[3]),
    .request_stale       (request_stale[3]),
    .decision_valid      (decision_valid[12 +: 4]),
    .decision_id         (ack_id),
    .decision_park       (ack_park),
    .decision_entry      (ack_entry),
    .lapse_valid         (lapse_valid[12 +: 4]),
    .lapse_id            (lapse_id),
    .lapse_entry         (lapse_entry),
    .admit_valid         (admit_valid[3]),
    .admit_release       (admit_release[3]),
    .admit_slice         (admit_slice[6 +: 2]),
    .admit_id            (admit_id[9 +: 3]),
    .admit_entry         (admit_entry[15 +: 5]),
    .void_valid          (void_valid[3]),
    .free_valid          (free_valid),
    .free_entry          (flush_entry),
    .stream_data         (stream_data[768 +: 256]),
    .malformed           (malformed[3])
  );

  // crossbar
  mayapple_crossbar u_crossbar (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .ingress_request_valid  (request_valid),
    .ingress_stream_data    (stream_data),
    .ingress_decision_valid (decision_valid),
    .ingress_lapse_valid    (lapse_valid),
    .ingress_lapse_id       (lapse_id),
    .ingress_lapse_entry    (lapse_entry),
    .ingress_admit_valid    (admit_valid),
    .ingress_admit_release  (admit_release),
    .ingress_admit_slice    (admit_slice),
    .ingress_admit_id       (admit_id),
    .ingress_admit_entry    (admit_entry),
    .ingress_void_valid     (void_valid),
    .slice_req_valid        (slice_req_valid),
    .slice_ack_valid        (ack_valid),
    .slice_ack_stream       (ack_stream),
    .slice_ack_park         (ack_park),
    .slice_grant_valid      (grant_valid),
    .slice_grant_stream     (grant_stream),
    .slice_grant_id         (grant_id),
    .slice_grant_entry      (grant_entry),
    .slice_release_valid    (release_valid),
    .slice_release_stream   (release_stream),
    .slice_release_entry    (release_entry),
    .slice_transfer_void    (transfer_void),
    .slice_grant_admit      (grant_admit),
    .slice_release_admit    (release_admit),
    .slice_in_valid         (in_valid),
    .slice_in_data          (in_data),
    .drop_valid             (drop_valid)
  );

  // register interface
  mayapple_control u_control (
    .clk                 (core_clk),
    .rst_early_n         (core_rst_early_n),
    .rst_n               (core_rst_n),
    .axi_clk             (axi_clk),
    .axi_rst_early_n     (axi_domain_rst_early_n),
    .axi_rst_n           (axi_domain_rst_n),
    .axi_clk_en          (axi_clk_en),
    .axi_awaddr          (axi_awaddr[11:2]),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_bresp           (axi_bresp),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_araddr          (axi_araddr[11:2]),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .table_write_enable  (table_write_enable),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_write_mask    (table_write_mask),
    .table_read_request  (table_read_request),
    .table_read_address  (table_read_address),
    .table_read_word     (table_read_word),
    .malformed           (malformed),
    .drop_valid          (drop_valid),
    .drop_cause          (ack_cause),
    .open_count          (open_count),
    .flush_valid         (flush_valid),
    .flush_free          (flush_free),
    .flush_entry         (flush_entry),
    .free_valid          (free_valid)
  );

  // slices
  mayapple_slice u_slice0 (
    .clk             (slice_clk[0]),
    .rst_n           (slice_rst_n[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[16 +: 6]),
    .scan_out        (scan_out[16 +: 6]),
    .req_valid       (slice_req_valid[0 +: 4]),
    .req_id          (request_id),
    .req_entry       (request_entry),
    .req_line        (request_line),
    .req_port        (request_port),
    .req_group       (request_group),
    .req_mask        (request_mask),
    .req_format      (request_format),
    .req_enable      (request_enable),
    .req_stale       (request_stale),
    .req_ack_valid   (ack_valid[0]),
    .req_ack_stream  (ack_stream[0 +: 2]),
    .req_ack_id      (ack_id[0 +: 3]),
    .req_ack_park    (ack_park[0]),
    .req_ack_entry   (ack_entry[0 +: 5]),
    .req_ack_cause   (ack_cause[0 +: 3]),
    .grant_valid     (grant_valid[0]),
    .grant_stream    (grant_stream[0 +: 2]),
    .grant_id        (grant_id[0 +: 3]),
    .grant_entry     (grant_entry[0 +: 5]),
    .release_valid   (release_valid[0]),
    .release_stream  (release_stream[0 +: 2]),
    .release_entry   (release_entry[0 +: 5]),
    .transfer_void   (transfer_void[0]),
    .grant_admit     (grant_admit[0]),
    .release_admit   (release_admit[0]),
    .in_valid        (in_valid[0]),
    .in_data         (in_data[0 +: 256]),
    .ctl_flush_valid (flush_valid[0]),
    .ctl_flush_free  (flush_free),
    .ctl_flush_entry (flush_entry),
    .ctl_open_count  (open_count[0 +: 6]),
    .result_valid    (slice_result_valid[0]),
    .result_data     (slice_result_data[0 +: 256]),
    .result_group    (slice_result_group[0 +: 6]),
    .result_addr     (slice_result_addr[0 +: 40]),
    .result_format   (slice_result_format[0]),
    .result_credit   (result_credit[0])
  );

  mayapple_slice u_slice1 (
    .clk             (slice_clk[1]),
    .rst_n           (slice_rst_n[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[22 +: 6]),
    .scan_out        (scan_out[22 +: 6]),
    .req_valid       (slice_req_valid[4 +: 4]),
    .req_id          (request_id),
    .req_entry       (request_entry),
    .req_line        (request_line),
    .req_port        (request_port),
    .req_group       (request_group),
    .req_mask        (request_mask),
    .req_format      (request_format),
    .req_enable      (request_enable),
    .req_stale       (request_stale),
    .req_ack_valid   (ack_valid[1]),
    .req_ack_stream  (ack_stream[2 +: 2]),
    .req_ack_id      (ack_id[3 +: 3]),
    .req_ack_park    (ack_park[1]),
    .req_ack_entry   (ack_entry[5 +: 5]),
    .req_ack_cause   (ack_cause[3 +: 3]),
    .grant_valid     (grant_valid[1]),
    .grant_stream    (grant_stream[2 +: 2]),
    .grant_id        (grant_id[3 +: 3]),
    .grant_entry     (grant_entry[5 +: 5]),
    .release_valid   (release_valid[1]),
    .release_stream  (release_stream[2 +: 2]),
    .release_entry   (release_entry[5 +: 5]),
    .transfer_void   (transfer_void[1]),
    .grant_admit     (grant_admit[1]),
    .release_admit   (release_admit[1]),
    .in_valid        (in_valid[1]),
    .in_data         (in_data[256 +: 256]),
    .ctl_flush_valid (flush_valid[1]),
    .ctl_flush_free  (flush_free),
    .ctl_flush_entry (flush_entry),
    .ctl_open_count  (open_count[6 +: 6]),
    .result_valid    (slice_result_valid[1]),
    .result_data     (slice_result_data[256 +: 256]),
    .result_group    (slice_result_group[6 +: 6]),
    .result_addr     (slice_result_addr[40 +: 40]),
    .result_format   (slice_result_format[1]),
    .result_credit   (result_credit[1])
  );

  mayapple_slice u_slice2 (
    .clk             (slice_clk[2]),
    .rst_n           (slice_rst_n[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[28 +: 6]),
    .scan_out        (scan_out[28 +: 6]),
    .req_valid       (slice_req_valid[8 +: 4]),
    .req_id          (request_id),
    .req_entry       (request_entry),
    .req_line        (request_line),
    .req_port        (request_port),
    .req_group       (request_group),
    .req_mask        (request_mask),
    .req_format      (request_format),
    .req_enable      (request_enable),
    .req_stale       (request_stale),
    .req_ack_valid   (ack_valid[2]),
    .req_ack_stream  (ack_stream[4 +: 2]),
    .req_ack_id      (ack_id[6 +: 3]),
    .req_ack_park    (ack_park[2]),
    .req_ack_entry   (ack_entry[10 +: 5]),
    .req_ack_cause   (ack_cause[6 +: 3]),
    .grant_valid     (grant_valid[2]),
    .grant_stream    (grant_stream[4 +: 2]),
    .grant_id        (grant_id[6 +: 3]),
    .grant_entry     (grant_entry[10 +: 5]),
    .release_valid   (release_valid[2]),
    .release_stream  (release_stream[4 +: 2]),
    .release_entry   (release_entry[10 +: 5]),
    .transfer_void   (transfer_void[2]),
    .grant_admit     (grant_admit[2]),
    .release_admit   (release_admit[2]),
    .in_valid        (in_valid[2]),
    .in_data         (in_data[512 +: 256]),
    .ctl_flush_valid (flush_valid[2]),
    .ctl_flush_free  (flush_free),
    .ctl_flush_entry (flush_entry),
    .ctl_open_count  (open_count[12 +: 6]),
    .result_valid    (slice_result_valid[2]),
    .result_data     (slice_result_data[512 +: 256]),
    .result_group    (slice_result_group[12 +: 6]),
    .result_addr     (slice_result_addr[80 +: 40]),
    .result_format   (slice_result_format[2]),
    .result_credit   (result_credit[2])
  );

  mayapple_slice u_slice3 (
    .clk             (slice_clk[3]),
    .rst_n           (slice_rst_n[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[34 +: 6]),
    .scan_out        (scan_out[34 +: 6]),
    .req_valid       (slice_req_valid[12 +: 4]),
    .req_id          (request_id),
    .req_entry       (request_entry),
    .req_line        (request_line),
    .req_port        (request_port),
    .req_group       (request_group),
    .req_mask        (request_mask),
    .req_format      (request_format),
    .req_enable      (request_enable),
    .req_stale       (request_stale),
    .req_ack_valid   (ack_valid[3]),
    .req_ack_stream  (ack_stream[6 +: 2]),
    .req_ack_id      (ack_id[9 +: 3]),
    .req_ack_park    (ack_park[3]),
    .req_ack_entry   (ack_entry[15 +: 5]),
    .req_ack_cause   (ack_cause[9 +: 3]),
    .grant_valid     (grant_valid[3]),
    .grant_stream    (grant_stream[6 +: 2]),
    .grant_id        (grant_id[9 +: 3]),
    .grant_entry     (grant_entry[15 +: 5]),
    .release_valid   (release_valid[3]),
    .release_stream  (release_stream[6 +: 2]),
    .release_entry   (release_entry[15 +: 5]),
    .transfer_void   (transfer_void[3]),
    .grant_admit     (grant_admit[3]),
    .release_admit   (release_admit[3]),
    .in_valid        (in_valid[3]),
    .in_data         (in_data[768 +: 256]),
    .ctl_flush_valid (flush_valid[3]),
    .ctl_flush_free  (flush_free),
    .ctl_flush_entry (flush_entry),
    .ctl_open_count  (open_count[18 +: 6]),
    .result_valid    (slice_result_valid[3]),
    .result_data     (slice_result_data[768 +: 256]),
    .result_group    (slice_result_group[18 +: 6]),
    .result_addr     (slice_result_addr[120 +: 40]),
    .result_format   (slice_result_format[3]),
    .result_credit   (result_credit[3])
  );

  // result output stages
  mayapple_result_stage u_result0 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .rst_early_n   (core_rst_early_n),
    .slice_valid   (slice_result_valid[0]),
    .slice_data    (slice_result_data[0 +: 256]),
    .slice_group   (slice_result_group[0 +: 6]),
    .slice_addr    (slice_result_addr[0 +: 40]),
    .slice_format  (slice_result_format[0]),
    .slice_credit  (result_credit[0]),
    .result_valid  (result0_valid),
    .result_ready  (result0_ready),
    .result_data   (result0_data),
    .result_group  (result0_group),
    .result_addr   (result0_addr),
    .result_format (result0_format)
  );

  mayapple_result_stage u_result1 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .rst_early_n   (core_rst_early_n),
    .slice_valid   (slice_result_valid[1]),
    .slice_data    (slice_result_data[256 +: 256]),
    .slice_group   (slice_result_group[6 +: 6]),
    .slice_addr    (slice_result_addr[40 +: 40]),
    .slice_format  (slice_result_format[1]),
    .slice_credit  (result_credit[1]),
    .result_valid  (result1_valid),
    .result_ready  (result1_ready),
    .result_data   (result1_data),
    .result_group  (result1_group),
    .result_addr   (result1_addr),
    .result_format (result1_format)
  );

  mayapple_result_stage u_result2 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .rst_early_n   (core_rst_early_n),
    .slice_valid   (slice_result_valid[2]),
    .slice_data    (slice_result_data[512 +: 256]),
    .slice_group   (slice_result_group[12 +: 6]),
    .slice_addr    (slice_result_addr[80 +: 40]),
    .slice_format  (slice_result_format[2]),
    .slice_credit  (result_credit[2]),
    .result_valid  (result2_valid),
    .result_ready  (result2_ready),
    .result_data   (result2_data),
    .result_group  (result2_group),
    .result_addr   (result2_addr),
    .result_format (result2_format)
  );

  mayapple_result_stage u_result3 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .rst_early_n   (core_rst_early_n),
    .slice_valid   (slice_result_valid[3]),
    .slice_data    (slice_result_data[768 +: 256]),
    .slice_group   (slice_result_group[18 +: 6]),
    .slice_addr    (slice_result_addr[120 +: 40]),
    .slice_format  (slice_result_format[3]),
    .slice_credit  (result_credit[3]),
    .result_valid  (result3_valid),
    .result_ready  (result3_ready),
    .result_data   (result3_data),
    .result_group  (result3_group),
    .result_addr   (result3_addr),
    .result_format (result3_format)
  );

  // unused inputs
  logic [39:0] unused_bits;

  assign unused_bits = {scan_in[15:0], contrib0_addr[4:0], contrib1_addr[4:0], contrib2_addr[4:0], contrib3_addr[4:0],
                        axi_awaddr[1:0], axi_araddr[1:0]};

  // the top's own chains are stitched by the flow
  assign scan_out[15:0] = 16'h0000;

endmodule
