// Reset synchronizer giving one clock domain its synchronous resets.
module ullapool_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic port_rst_n
);

  logic first_stage;
  logic second_stage;
  logic port_stage;

  // ASSERT AT ONCE, RELEASE ON THE CLOCK
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // PORT RESET
  // The extra flop has no clear of its own, so the raw reset reaches only the
  // two-flop chain. The AND makes the port reset fall with the domain reset.
  always_ff @(posedge clk) begin
    port_stage <= second_stage;
  end

  // Scan test drives the resets straight from the port
  assign rst_n      = scan_mode ? raw_rst_n : second_stage;
  assign port_rst_n = scan_mode ? raw_rst_n : (second_stage & port_stage);

endmodule
