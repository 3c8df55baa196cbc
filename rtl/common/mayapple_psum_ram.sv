module mayapple_psum_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic [63:0] macro_data;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (write_enable & !test_mode),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // known output in test mode
  assign read_data = macro_data & {64{!test_mode}};

endmodule
