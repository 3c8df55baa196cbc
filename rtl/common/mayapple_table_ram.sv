module mayapple_table_ram (
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        test_mode
);

  logic [63:0] macro_read_data;

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable & ~test_mode),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable & ~test_mode),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  assign read_data = test_mode ? '0 : macro_read_data;

endmodule
