module mayapple_crossbar (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [15:0]   ingress_request_valid,
  input  logic [1023:0] ingress_stream_data,
  output logic [15:0]   ingress_decision_valid,
  output logic [15:0]   ingress_lapse_valid,
  output logic [11:0]   ingress_lapse_id,
  output logic [19:0]   ingress_lapse_entry,
  output logic [3:0]    ingress_admit_valid,
  output logic [3:0]    ingress_admit_release,
  output logic [7:0]    ingress_admit_slice,
  output logic [11:0]   ingress_admit_id,
  output logic [19:0]   ingress_admit_entry,
  output logic [3:0]    ingress_void_valid,

  output logic [15:0]   slice_req_valid,
  input  logic [3:0]    slice_ack_valid,
  input  logic [7:0]    slice_ack_stream,
  input  logic [3:0]    slice_ack_park,
  input  logic [3:0]    slice_grant_valid,
  input  logic [7:0]    slice_grant_stream,
  input  logic [11:0]   slice_grant_id,
  input  logic [19:0]   slice_grant_entry,
  input  logic [3:0]    slice_release_valid,
  input  logic [7:0]    slice_release_stream,
  input  logic [19:0]   slice_release_entry,
  input  logic [3:0]    slice_transfer_void,
  output logic [3:0]    slice_grant_admit,
  output logic [3:0]    slice_release_admit,
  output logic [3:0]    slice_in_valid,
  output logic [1023:0] slice_in_data,

  output logic [3:0]    drop_valid
);

  // request and decision routing
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        slice_req_valid[4*k + s] = ingress_request_valid[4*s + k];
        ingress_decision_valid[4*s + k] = slice_ack_valid[k] & (slice_ack_stream[2*k +: 2] == 2'(s));
      end
    end
  end

  assign drop_valid = slice_ack_valid & ~slice_ack_park;

  // transfers offered to each stream
  logic [3:0]  transfer_valid [4];
  logic [3:0]  grant_to [4];
  logic [3:0]  release_to [4];
  logic [19:0] transfer_entry;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      transfer_entry[5*k +: 5] = slice_grant_valid[k] ? slice_grant_entry[5*k +: 5] : slice_release_entry[5*k +: 5];
      for (int s = 0; s < 4; s++) begin
        grant_to[s][k] = slice_grant_valid[k] & (slice_grant_stream[2*k +: 2] == 2'(s));
        release_to[s][k] = slice_release_valid[k] & (slice_release_stream[2*k +: 2] == 2'(s));
        transfer_valid[s][k] = grant_to[s][k] | release_to[s][k];
      end
    end
  end

  // admission, one arbiter per stream
  logic [3:0] grant_admit [4];
  logic [3:0] release_admit [4];

  for (genvar s = 0; s < 4; s++) begin : g_stream
    mayapple_stream_arbiter u_arbiter (
      .clk              (clk),
      .rst_n            (rst_n),
      .transfer_valid   (transfer_valid[s]),
      .transfer_release (slice_release_valid),
      .transfer_id      (slice_grant_id),
      .transfer_entry   (transfer_entry),
      .admit_valid      (ingress_admit_valid[s]),
      .admit_release    (ingress_admit_release[s]),
      .admit_slice      (ingress_admit_slice[2*s +: 2]),
      .admit_id         (ingress_admit_id[3*s +: 3]),
      .admit_entry      (ingress_admit_entry[5*s +: 5]),
      .grant_admit      (grant_admit[s]),
      .release_admit    (release_admit[s]),
      .lapse_valid      (ingress_lapse_valid[4*s +: 4])
    );
  end

  assign slice_grant_admit = grant_admit[0] | grant_admit[1] | grant_admit[2] | grant_admit[3];
  assign slice_release_admit = release_admit[0] | release_admit[1] | release_admit[2] | release_admit[3];

  // slot of a lapsed grant
  always_ff @(posedge clk) begin
    ingress_lapse_id <= slice_grant_id;
    ingress_lapse_entry <= slice_grant_entry;
  end

  // data select at the slice edge
  logic [3:0] sending;
  logic [7:0] sending_slice;
  logic [3:0] first_to [4];
  logic [3:0] second_to [4];
  logic [3:0] select [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 4; s++) begin
        first_to[k][s] = ingress_admit_valid[s] & (ingress_admit_slice[2*s +: 2] == 2'(k));
        second_to[k][s] = sending[s] & (sending_slice[2*s +: 2] == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= '0;
      for (int k = 0; k < 4; k++) begin
        select[k] <= '0;
      end
      slice_in_valid <= '0;
    end else begin
      sending <= ingress_admit_valid;
      for (int k = 0; k < 4; k++) begin
        select[k] <= first_to[k] | second_to[k];
        slice_in_valid[k] <= |select[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    sending_slice <= ingress_admit_slice;
  end

  // void of the transfer admitted two cycles earlier, to the ingress that sends it
  logic [3:0] transfer_void;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_void <= '0;
    end else begin
      transfer_void <= slice_transfer_void;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      ingress_void_valid[s] = sending[s] & transfer_void[sending_slice[2*s +: 2]];
    end
  end

  // an and-or select is enough because every slice spaces its own transfers
  logic [255:0] selected [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      selected[k] = '0;
      for (int s = 0; s < 4; s++) begin
        selected[k] = selected[k] | (ingress_stream_data[256*s +: 256] & {256{select[k][s]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      slice_in_data[256*k +: 256] <= selected[k];
    end
  end

endmodule
