// Two-port 64 x 64 register file on the kit's fakeregfile_64x64 macro.
module ullapool_regfile_64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  // Whole-word writes only, so the bit mask is tied open
  fakeregfile_64x64 u_macro (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (read_enable),
    .wen_in   (write_enable),
    .raddr_in (read_address),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
