// Single-port 256 x 64 SRAM on the kit's fakeram_256x64 macro, clocked only for an access.
module ullapool_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro holds its state and output while its enable is low, so its clock stops then.
  // It needs no reset, so the gate is not opened by one.
  logic memory_clk;

  ullapool_clock_gate u_gate (
    .clk      (clk),
    .enable   (enable),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .gated_clk(memory_clk)
  );

  fakeram_256x64 u_macro (
    .clk    (memory_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
