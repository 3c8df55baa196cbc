module mayapple_control (
  input  logic        clk,
  input  logic        rst_early_n,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_early_n,
  input  logic        axi_rst_n,
  input  logic        axi_clk_en,

  input  logic [11:2] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:2] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        table_write_enable,
  output logic [5:0]  table_write_address,
  output logic [63:0] table_write_data,
  output logic [63:0] table_write_mask,
  output logic        table_read_request,
  output logic [5:0]  table_read_address,
  input  logic [63:0] table_read_word,

  input  logic [3:0]  malformed,
  input  logic [3:0]  drop_valid,
  input  logic [11:0] drop_cause,
  input  logic [23:0] open_count,

  output logic [3:0]  flush_valid,
  output logic        flush_free,
  output logic [4:0]  flush_entry,
  output logic [3:0]  free_valid
);

  localparam logic [9:0] STATUS_WORD = 10'h080;
  localparam logic [9:0] COUNT_WORD = 10'h081;
  localparam logic [9:0] OPEN_WORD = 10'h088;
  localparam logic [9:0] FLUSH_WORD = 10'h08C;
  localparam logic [9:0] FREE_WORD = 10'h08D;
  localparam logic [9:0] ID_WORD = 10'h08E;
  localparam logic [31:0] ID_VALUE = 32'h4D41_0001;

  // a core clock copy of the core reset closes the port, because a core reset can start between two
  // AXI edges. Its path to the ready outputs is timed from clk.
  logic core_ready;
  logic accepting;

  always_ff @(posedge clk) begin
    core_ready <= rst_early_n;
  end

  assign accepting = axi_rst_n & core_ready;

  // write channel
  logic        address_full;
  logic        data_full;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_now;

  assign axi_awready = ~address_full & ~axi_bvalid & accepting;
  assign axi_wready = ~data_full & ~axi_bvalid & accepting;
  assign axi_bresp = 2'b00;
  assign write_now = address_full & data_full & axi_rst_n;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      address_full <= 1'b0;
      data_full <= 1'b0;
    end else if (write_now) begin
      address_full <= 1'b0;
      data_full <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        address_full <= 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        data_full <= 1'b1;
      end
    end
  end

  // the early reset drops the response in the first cycle of an AXI reset
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n || !axi_rst_early_n) begin
      axi_bvalid <= 1'b0;
    end else if (write_now) begin
      axi_bvalid <= 1'b1;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_awvalid && axi_awready) begin
      write_word <= axi_awaddr[11:2];
    end
    if (axi_wvalid && axi_wready) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // group table write to all copies
  logic [31:0] strobe_mask;

  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign table_write_enable = write_now & (write_word[9:7] == 3'b000);
  assign table_write_address = write_word[6:1];
  assign table_write_data = {write_data, write_data};
  assign table_write_mask = write_word[0] ? {strobe_mask, 32'h0} : {32'h0, strobe_mask};

  // read channel, two AXI cycles to leave room for the table read on the core clock
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_FETCH,
    READ_SETTLE,
    READ_RESPOND
  } read_step_t;

  read_step_t  read_step;
  logic [9:0]  read_word;
  logic [31:0] read_value;

  assign axi_arready = (read_step == READ_IDLE) & accepting;
  assign axi_rresp = 2'b00;
  assign table_read_request = (read_step == READ_FETCH) & (read_word[9:7] == 3'b000);
  assign table_read_address = read_word[6:1];

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      read_step <= READ_IDLE;
    end else begin
      case (read_step)
        READ_IDLE: begin
          if (axi_arvalid && axi_arready) begin
            read_step <= READ_FETCH;
          end
        end
        READ_FETCH: begin
          read_step <= READ_SETTLE;
        end
        READ_SETTLE: begin
          read_step <= READ_RESPOND;
        end
        default: begin
          if (axi_rready) begin
            read_step <= READ_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n || !axi_rst_early_n) begin
      axi_rvalid <= 1'b0;
    end else if (read_step == READ_SETTLE) begin
      axi_rvalid <= 1'b1;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_arvalid && axi_arready) begin
      read_word <= axi_araddr[11:2];
    end
    if (read_step == READ_SETTLE) begin
      axi_rdata <= read_value;
    end
  end

  // core clock registers
  logic [6:0]  status;
  logic [15:0] drop_count [7];

  // commands reach the core clock in the cycle that ends on the AXI edge of the write
  logic       command;
  logic [6:0] clear_status;
  logic [6:0] clear_count;

  assign command = write_now & axi_clk_en;

  always_comb begin
    clear_status = (command && write_word == STATUS_WORD) ? write_data[6:0] : 7'h00;
    for (int c = 0; c < 7; c++) begin
      clear_count[c] = command & (write_word == COUNT_WORD + 10'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_valid <= 4'b0000;
    end else if (command && (write_word == FLUSH_WORD || write_word == FREE_WORD)) begin
      flush_valid <= 4'(1 << write_data[6:5]);
    end else begin
      flush_valid <= 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    flush_free <= write_word == FREE_WORD;
    flush_entry <= write_data[4:0];
  end

  // copy of the slices' flushed entries
  // The ingresses mark waiting requests one cycle before a FREE reaches the slice, so they learn
  // here whether it will find its entry FLUSHED. The copy changes on the same commands in the
  // same order as the slices' own states.
  logic [31:0] flushed [4];
  logic        free_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        flushed[k] <= 32'd0;
      end
    end else if (command && (write_word == FLUSH_WORD || write_word == FREE_WORD)) begin
      flushed[write_data[6:5]][write_data[4:0]] <= write_word == FLUSH_WORD;
    end
  end

  always_ff @(posedge clk) begin
    free_found <= flushed[write_data[6:5]][write_data[4:0]];
  end

  assign free_valid = flush_valid & {4{flush_free & free_found}};

  // drop events, cause 0 from the ingresses and causes 1 to 6 from the slices
  logic [2:0] events_next [7];
  logic [2:0] events [7];

  always_comb begin
    for (int c = 0; c < 7; c++) begin
      events_next[c] = 3'd0;
    end
    for (int k = 0; k < 4; k++) begin
      events_next[0] = events_next[0] + 3'(malformed[k]);
      for (int c = 1; c < 7; c++) begin
        events_next[c] = events_next[c] + 3'(drop_valid[k] && drop_cause[3*k +: 3] == 3'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 7; c++) begin
      if (!rst_n) begin
        events[c] <= 3'd0;
      end else begin
        events[c] <= events_next[c];
      end
    end
  end

  // an event in the same cycle as a clear wins
  logic [16:0] count_sum [7];
  logic [15:0] count_next [7];

  always_comb begin
    for (int c = 0; c < 7; c++) begin
      count_sum[c] = {1'b0, drop_count[c]} + 17'(events[c]);
      if (clear_count[c]) begin
        count_next[c] = 16'(events[c]);
      end else if (count_sum[c][16]) begin
        count_next[c] = 16'hFFFF;
      end else begin
        count_next[c] = count_sum[c][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 7'h00;
      for (int c = 0; c < 7; c++) begin
        drop_count[c] <= 16'h0000;
      end
    end else begin
      for (int c = 0; c < 7; c++) begin
        status[c] <= (status[c] & ~clear_status[c]) | (events[c] != 3'd0);
        drop_count[c] <= count_next[c];
      end
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    if (read_word[9:7] == 3'b000) begin
      read_value = read_word[0] ? table_read_word[63:32] : table_read_word[31:0];
    end else if (read_word == STATUS_WORD) begin
      read_value = {25'h0, status};
    end else if (read_word == ID_WORD) begin
      read_value = ID_VALUE;
    end
    for (int c = 0; c < 7; c++) begin
      if (read_word == COUNT_WORD + 10'(c)) begin
        read_value = {16'h0, drop_count[c]};
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (read_word == OPEN_WORD + 10'(k)) begin
        read_value = {26'h0, open_count[6*k +: 6]};
      end
    end
  end

endmodule
