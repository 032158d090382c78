// Core side of the configuration ring: shadow set, counters and status.
module ullapool_config_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   lanes,

  // SET TRANSFER
  input  logic         transfer_request,      // ring clock
  output logic         transfer_acknowledge,
  input  logic [2:0]   transfer_carrier,
  input  logic [5:0]   transfer_f0,
  input  logic [1:0]   transfer_step,
  input  logic [15:0]  transfer_lambda,
  input  logic [127:0] transfer_weights,

  // SHADOW SET
  output logic         cfg_valid,
  output logic [2:0]   cfg_carrier,
  output logic [5:0]   cfg_f0,
  output logic [1:0]   cfg_step,
  output logic [15:0]  cfg_lambda,
  output logic [127:0] cfg_weights,

  // EVENTS
  input  logic         flag_framing,
  input  logic         flag_format,
  input  logic         flag_locked,
  input  logic         flag_solve,
  input  logic         flag_pivot,
  input  logic         solve_complete,
  input  logic         solver_wait,
  input  logic [1:0]   queue_count,
  input  logic         solve_running,
  input  logic         output_valid,
  input  logic         output_ready,

  // STATUS CAPTURE
  input  logic         capture_request,       // ring clock
  output logic         capture_acknowledge,
  output logic [4:0]   status_flags,
  output logic [15:0]  status_solves,
  output logic [1:0]   status_queue,
  output logic         status_running,
  output logic [15:0]  status_wait,
  output logic [15:0]  status_output_wait,
  output logic [7:0]   status_lanes
);

  logic request_sync;
  logic capture_request_sync;

  // SYNCHRONIZERS
  ullapool_sync_bit u_sync_request (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(transfer_request),
    .sync_out(request_sync)
  );

  ullapool_sync_bit u_sync_capture_request (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(capture_request),
    .sync_out(capture_request_sync)
  );

  // HANDSHAKES
  // Each acknowledge follows its synchronized request, so the take is the
  // request's rising edge and the ring sees every phase.
  logic take;
  logic snapshot;

  assign take     = request_sync & ~transfer_acknowledge;
  assign snapshot = capture_request_sync & ~capture_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_acknowledge <= 1'b0;
      capture_acknowledge  <= 1'b0;
    end else begin
      transfer_acknowledge <= request_sync;
      capture_acknowledge  <= capture_request_sync;
    end
  end

  // SHADOW SET
  logic shadow_clk;

  ullapool_clock_gate u_gate_shadow (
    .clk      (clk),
    .enable   (take),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      cfg_valid   <= 1'b0;
      cfg_carrier <= 3'd0;
      cfg_f0      <= 6'd0;
      cfg_step    <= 2'd0;
      cfg_lambda  <= 16'd0;
      cfg_weights <= 128'd0;
    end else begin
      cfg_valid   <= 1'b1;
      cfg_carrier <= transfer_carrier;
      cfg_f0      <= transfer_f0;
      cfg_step    <= transfer_step;
      cfg_lambda  <= transfer_lambda;
      cfg_weights <= transfer_weights;
    end
  end

  // STICKY FLAGS
  // A flag or a wait cycle that meets the snapshot is kept for the next one
  logic [4:0] flag_events;
  logic [4:0] sticky_flags;

  assign flag_events = {flag_pivot, flag_solve, flag_locked, flag_format, flag_framing};

  always_ff @(posedge clk) begin
    if (!rst_n)
      sticky_flags <= 5'd0;
    else if (snapshot)
      sticky_flags <= flag_events;
    else
      sticky_flags <= sticky_flags | flag_events;
  end

  // COMPLETED SOLVES
  logic [15:0] solve_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      solve_count <= 16'd0;
    else if (solve_complete)
      solve_count <= solve_count + 16'd1;
  end

  // SOLVER WAIT CYCLES
  logic [15:0] wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wait_count <= 16'd0;
    else if (snapshot)
      wait_count <= {15'd0, solver_wait};
    else if (solver_wait && wait_count != 16'hFFFF)
      wait_count <= wait_count + 16'd1;
  end

  // OUTPUT WAIT CYCLES
  // A cycle in which the precoder stream offers a beat that is not taken. Added in release 1.2, so
  // that the chip can read from the status how long it held the precoder stream off.
  logic        output_stall;
  logic [15:0] output_wait_count;

  assign output_stall = output_valid & ~output_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      output_wait_count <= 16'd0;
    else if (snapshot)
      output_wait_count <= {15'd0, output_stall};
    else if (output_stall && output_wait_count != 16'hFFFF)
      output_wait_count <= output_wait_count + 16'd1;
  end

  // STATUS SNAPSHOT
  // Held until the next capture, so the ring reads it as stable data
  logic status_clk;

  ullapool_clock_gate u_gate_status (
    .clk      (clk),
    .enable   (snapshot),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_flags   <= sticky_flags;
    status_solves  <= solve_count;
    status_queue   <= queue_count;
    status_running <= solve_running;
    status_wait    <= wait_count;
    status_output_wait <= output_wait_count;
  end

  assign status_lanes = lanes;

endmodule
