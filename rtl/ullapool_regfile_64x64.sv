// Two-port 64 x 64 register file on the kit's fakeregfile_64x64 macro, each port clocked only for an access.
module ullapool_regfile_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  // PORT CLOCKS
  // Each port is clocked only for its own access, and neither needs a reset
  logic read_clk;
  logic write_clk;

  ullapool_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_enable),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  ullapool_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_enable),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  // Whole-word writes only, so the bit mask is tied open
  fakeregfile_64x64 u_macro (
    .rclk     (read_clk),
    .wclk     (write_clk),
    .ren_in   (read_enable),
    .wen_in   (write_enable),
    .raddr_in (read_address),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
