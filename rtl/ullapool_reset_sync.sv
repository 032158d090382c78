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

  // SCAN BYPASS
  // Scan test drives the resets straight from the port. The selects are kit
  // cells so that synthesis keeps them apart from the logic that they reset,
  // and case analysis on scan_mode then blocks the raw reset in function mode.
  logic scan_mode_n;
  logic port_release;

  assign port_release = second_stage & port_stage;

  INVx1_ASAP7_75t_R u_scan_mode_n (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_rst_select (
    .A1(scan_mode),
    .A2(raw_rst_n),
    .B1(scan_mode_n),
    .B2(second_stage),
    .Y (rst_n)
  );

  AO22x1_ASAP7_75t_R u_port_rst_select (
    .A1(scan_mode),
    .A2(raw_rst_n),
    .B1(scan_mode_n),
    .B2(port_release),
    .Y (port_rst_n)
  );

endmodule
