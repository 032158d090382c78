// Clock gate for a register bank, open while its domain is in reset.
module ullapool_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gated_clk
);

  // Opened in reset so that the gated flops see the synchronous reset
  logic gate_enable;

  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK (clk),
    .ENA (gate_enable),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

endmodule
