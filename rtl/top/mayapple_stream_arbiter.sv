module mayapple_stream_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  transfer_valid,
  input  logic [3:0]  transfer_release,
  input  logic [11:0] transfer_id,
  input  logic [19:0] transfer_entry,

  output logic        admit_valid,
  output logic        admit_release,
  output logic [1:0]  admit_slice,
  output logic [2:0]  admit_id,
  output logic [4:0]  admit_entry,
  output logic [3:0]  grant_admit,
  output logic [3:0]  release_admit,
  output logic [3:0]  lapse_valid
);

  logic [1:0] last_slice;
  logic [1:0] winner;
  logic       found;
  logic [3:0] winner_hot;

  // round robin from the slice after the last one admitted
  always_comb begin
    winner = last_slice;
    found = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!found && transfer_valid[2'(last_slice + 2'(offset))]) begin
        found = 1'b1;
        winner = 2'(last_slice + 2'(offset));
      end
    end
  end

  // nothing is admitted right after an admission, because a transfer holds the stream for two beats
  always_comb begin
    winner_hot = '0;
    if (found && !admit_valid) begin
      winner_hot[winner] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_valid <= 1'b0;
      grant_admit <= '0;
      release_admit <= '0;
      lapse_valid <= '0;
      last_slice <= 2'd3;
    end else begin
      admit_valid <= |winner_hot;
      grant_admit <= winner_hot & ~transfer_release;
      release_admit <= winner_hot & transfer_release;
      lapse_valid <= transfer_valid & ~transfer_release & ~winner_hot;
      if (|winner_hot) begin
        last_slice <= winner;
      end
    end
  end

  always_ff @(posedge clk) begin
    admit_release <= transfer_release[winner];
    admit_slice <= winner;
    admit_id <= transfer_id[3*winner +: 3];
    admit_entry <= transfer_entry[5*winner +: 5];
  end

endmodule
