// Configuration ring segment, hold set and its transfers to the core.
module ullapool_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // RING PORTS
  input  logic         ring_in_valid,
  input  logic         ring_in_load,
  input  logic         ring_in_capture,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_load,
  output logic         ring_out_capture,
  output logic [7:0]   ring_out_data,

  // SET TRANSFER
  output logic         transfer_request,
  input  logic         transfer_acknowledge,  // core clock
  input  logic         core_set_valid,        // core clock
  output logic [2:0]   transfer_carrier,
  output logic [5:0]   transfer_f0,
  output logic [1:0]   transfer_step,
  output logic [15:0]  transfer_lambda,
  output logic [127:0] transfer_weights,

  // STATUS CAPTURE
  output logic         capture_request,
  input  logic         capture_acknowledge,   // core clock
  input  logic [4:0]   status_flags,
  input  logic [15:0]  status_solves,
  input  logic [1:0]   status_queue,
  input  logic         status_running,
  input  logic [15:0]  status_wait,
  input  logic [15:0]  status_output_wait,
  input  logic [7:0]   status_lanes
);

  localparam logic [7:0] CHECK_BYTE  = 8'hA5;
  localparam logic [7:0] STATUS_BYTE = 8'h5A;
  localparam logic [2:0] CAPTURE_TIMEOUT = 3'd6;

  logic [23:0][7:0] segment;

  logic         hold_loaded;
  logic         load_pending;
  logic         check_flag;
  logic [2:0]   hold_carrier;
  logic [5:0]   hold_f0;
  logic [1:0]   hold_step;
  logic [15:0]  hold_lambda;
  logic [127:0] hold_weights;

  logic transfer_armed;
  logic acknowledge_sync;
  logic set_valid_sync;

  logic       capture_acknowledge_sync;
  logic [2:0] capture_count;

  // SYNCHRONIZERS
  ullapool_sync_bit u_sync_acknowledge (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(transfer_acknowledge),
    .sync_out(acknowledge_sync)
  );

  ullapool_sync_bit u_sync_set_valid (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(core_set_valid),
    .sync_out(set_valid_sync)
  );

  ullapool_sync_bit u_sync_capture_acknowledge (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(capture_acknowledge),
    .sync_out(capture_acknowledge_sync)
  );

  // RING CONTROL
  logic shift;
  logic load;
  logic load_good;
  logic capture;

  assign shift     = rst_n & ring_in_valid;
  assign load      = rst_n & ring_in_load;
  assign load_good = load & (segment[0] == CHECK_BYTE);
  assign capture   = rst_n & ring_in_capture;

  // REPEAT EAST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid   <= 1'b0;
      ring_out_load    <= 1'b0;
      ring_out_capture <= 1'b0;
      ring_out_data    <= 8'h00;
    end else begin
      ring_out_valid   <= ring_in_valid;
      ring_out_load    <= ring_in_load;
      ring_out_capture <= ring_in_capture;
      if (ring_in_valid)
        ring_out_data <= segment[23];
    end
  end

  // STATUS CAPTURE
  // The capture is answered by the core's acknowledge, or after the timeout
  // with the core fields zero. A core held in reset has every such field
  // cleared, and a late answer must not overwrite bytes already shifted.
  logic capture_idle;
  logic capture_answer;
  logic capture_expired;
  logic replace;

  assign capture_idle    = ~capture_request & ~capture_acknowledge_sync;
  assign capture_answer  = capture_request & capture_acknowledge_sync;
  assign capture_expired = capture_request & ~capture_acknowledge_sync & (capture_count == CAPTURE_TIMEOUT);
  assign replace         = capture_answer | capture_expired;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_request <= 1'b0;
      capture_count   <= 3'd0;
    end else if (capture & capture_idle) begin
      capture_request <= 1'b1;
      capture_count   <= 3'd0;
    end else if (replace) begin
      capture_request <= 1'b0;
    end else if (capture_request) begin
      capture_count <= capture_count + 3'd1;
    end
  end

  logic [4:0]  core_flags;
  logic [15:0] core_solves;
  logic [7:0]  core_queue;
  logic [15:0] core_wait;
  logic [15:0] core_output_wait;
  logic [7:0]  core_lanes;

  assign core_flags  = capture_answer ? status_flags : 5'd0;
  assign core_solves = capture_answer ? status_solves : 16'd0;
  assign core_queue  = capture_answer ? {5'd0, status_running, status_queue} : 8'd0;
  assign core_wait   = capture_answer ? status_wait : 16'd0;
  assign core_output_wait = capture_answer ? status_output_wait : 16'd0;
  assign core_lanes  = capture_answer ? status_lanes : 8'd0;

  // SEGMENT
  logic segment_clk;

  ullapool_clock_gate u_gate_segment (
    .clk      (clk),
    .enable   (shift | replace),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    if (!rst_n) begin
      segment <= '0;
    end else if (replace) begin
      segment[0]     <= STATUS_BYTE;
      segment[1]     <= {3'd0, core_flags};
      segment[2]     <= {6'd0, set_valid_sync, check_flag};
      segment[3]     <= core_solves[7:0];
      segment[4]     <= core_solves[15:8];
      segment[5]     <= core_queue;
      segment[6]     <= core_wait[7:0];
      segment[7]     <= core_wait[15:8];
      segment[8]     <= core_lanes;
      // Bytes 9 and 10 hold the output wait count since release 1.2
      segment[9]     <= core_output_wait[7:0];
      segment[10]    <= core_output_wait[15:8];
      segment[23:11] <= '0;
    end else begin
      segment <= {segment[22:0], ring_in_data};
    end
  end

  // HOLD SET
  logic hold_clk;

  ullapool_clock_gate u_gate_hold (
    .clk      (clk),
    .enable   (load_good),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      hold_carrier <= 3'd0;
      hold_f0      <= 6'd0;
      hold_step    <= 2'd0;
      hold_lambda  <= 16'd0;
      hold_weights <= 128'd0;
    end else begin
      hold_carrier <= segment[1][2:0];
      hold_f0      <= segment[2][5:0];
      hold_step    <= segment[3][1:0];
      hold_lambda  <= {segment[5], segment[4]};
      hold_weights <= segment[21:6];
    end
  end

  // A failed load keeps the hold set, and a capture clears the flag
  always_ff @(posedge clk) begin
    if (!rst_n)
      check_flag <= 1'b0;
    else if (load & ~load_good)
      check_flag <= 1'b1;
    else if (replace)
      check_flag <= 1'b0;
  end

  // SET TRANSFER
  // The sent set is copied one cycle before the request rises and is held
  // until the handshake has returned to idle. It has no reset, so that a
  // core still taking a request dropped by a ring reset reads a whole set.
  logic transfer_start;

  assign transfer_start = hold_loaded & (load_pending | ~set_valid_sync)
                        & ~transfer_armed & ~transfer_request & ~acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_loaded  <= 1'b0;
      load_pending <= 1'b0;
    end else if (load_good) begin
      hold_loaded  <= 1'b1;
      load_pending <= 1'b1;
    end else if (transfer_start) begin
      load_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_armed   <= 1'b0;
      transfer_request <= 1'b0;
    end else begin
      transfer_armed <= transfer_start;
      if (transfer_armed)
        transfer_request <= 1'b1;
      else if (acknowledge_sync)
        transfer_request <= 1'b0;
    end
  end

  logic send_clk;

  ullapool_clock_gate u_gate_send (
    .clk      (clk),
    .enable   (transfer_start),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .gated_clk(send_clk)
  );

  always_ff @(posedge send_clk) begin
    transfer_carrier <= hold_carrier;
    transfer_f0      <= hold_f0;
    transfer_step    <= hold_step;
    transfer_lambda  <= hold_lambda;
    transfer_weights <= hold_weights;
  end

endmodule
