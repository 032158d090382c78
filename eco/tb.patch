diff --git a/tb/ullapool_tb.sv b/tb/ullapool_tb.sv
index 2e1cc5c..28fde25 100644
--- a/tb/ullapool_tb.sv
+++ b/tb/ullapool_tb.sv
@@ -23,8 +23,18 @@ module ullapool_tb;
   localparam logic [7:0] OP_BEAT_AT_RELEASE = 8'h0E;
   localparam logic [7:0] OP_SCAN_MODE = 8'h0F;
 
+  // Bench phases only, never in a case file
+  localparam logic [7:0] OP_HOLD_OUTPUT = 8'h10;
+  localparam logic [7:0] OP_WAIT_PHASE_BEATS = 8'h11;
+  localparam logic [7:0] OP_EXPECT_OUTPUT_WAIT = 8'h12;
+  localparam logic [7:0] OP_CAPTURE_ONLY = 8'h13;
+  localparam logic [15:0] BENCH_CAPTURE = 16'hFFFF;      // capture index with no entry in the status file
+  localparam int AT_RELEASE = 16;                      // argument bit of a capture driven as rst_n rises
+
   localparam int BLOCK_BEATS = 64;
   localparam int SEGMENT_BYTES = 24;
+  localparam int OUTPUT_WAIT_BYTE = 9;       // bytes 9 and 10, low byte first
+  localparam int OUTPUT_WAIT_MAX = 65535;
   localparam int ERROR_PRINT_LIMIT = 40;
   localparam int ERROR_STOP_LIMIT = 400;
 
@@ -33,6 +43,9 @@ module ullapool_tb;
   localparam int RING_OFFSET_PS = 1313;    // odd phase against clk
   localparam int RING_HOLD_PS = 1000;
   localparam int PORT_RUN_EDGE = 4;          // clk edges after rst_n rises
+  localparam int CORE_RUN_EDGE = 3;          // the same for the core logic
+  localparam int SNAPSHOT_EARLY_EDGE = 3;    // clk edges after the ring_clk edge that takes ring_in_capture
+  localparam int SNAPSHOT_LATE_EDGE = 4;
   localparam int RING_RUN_EDGE = 3;          // ring_clk edges after ring_rst_n rises
   localparam int SCAN_RUN_EDGE = 1;          // either domain, synchronizers bypassed
   localparam int REPEAT_DRAIN_CYCLES = 2000;
@@ -209,6 +222,147 @@ module ullapool_tb;
              test_name, command_count, expected_count, expected_blocks, ready_mode, seed, clk_period_ps);
   endtask
 
+  // BENCH PHASES
+  // Appended to the case commands, with a set and reports of their own
+  localparam int PHASE_SLOT = 24;
+  localparam logic [2:0] PHASE_CARRIER = 3'd5;
+  localparam int HOLD_CYCLES = 1000;
+  localparam int CORE_HOLD_CYCLES = 400;     // longer than a whole capture
+
+  int case_commands = 0;
+
+  function automatic void add_command(logic [7:0] op, logic [87:0] argument = '0);
+    commands[command_count] = {op, argument};
+    command_count++;
+  endfunction
+
+  function automatic void add_setup(int subbands);
+    logic [7:0] set [SEGMENT_BYTES];
+    logic [63:0] ports;
+    logic [63:0] header;
+    logic [63:0] coefficients;
+    logic [63:0] solve_word;
+
+    for (int k = 0; k < SEGMENT_BYTES; k++)
+      set[k] = 8'h00;
+    set[0] = 8'hA5;
+    set[1] = {5'd0, PHASE_CARRIER};
+    set[2] = 8'd9;
+    set[3] = 8'd1;
+    set[5] = 8'h08;                        // loading 0.5
+    for (int layer = 0; layer < 8; layer++)
+      set[7 + 2 * layer] = 8'h40;          // weight 1.0
+    for (int k = SEGMENT_BYTES - 1; k >= 0; k--)
+      add_command(OP_RING_BYTE, 88'(set[k]));
+    add_command(OP_RING_LOAD);
+    add_command(OP_WAIT_RING_SETTLE);
+
+    // M = 1, layer l on ports 4l to 4l + 7
+    for (int layer = 0; layer < 8; layer++) begin
+      ports = 64'hFF << (4 * layer);
+      header = {ports[31:0] | ports[63:32], 2'd0, 4'd0, 5'd0, 6'(5 * layer), 2'd0, 3'd2, 5'(PHASE_SLOT + layer),
+                PHASE_CARRIER, 2'd0};
+      coefficients = '0;
+      for (int k = 0; k < 8; k++)
+        coefficients[7 * k +: 7] = {4'((3 * layer + 5 * k) % 16), 3'((layer + k) % 8)};
+      add_command(OP_BEAT, {22'd0, 2'b10, header});
+      add_command(OP_BEAT, {22'd0, 2'b01, coefficients});
+    end
+
+    solve_word = {13'd0, 40'd0, 6'(subbands), PHASE_CARRIER, 2'd1};
+    for (int layer = 0; layer < 8; layer++)
+      solve_word[11 + 5 * layer +: 5] = 5'(PHASE_SLOT + layer);
+    add_command(OP_BEAT, {22'd0, 2'b11, solve_word});
+  endfunction
+
+  function automatic void add_capture();
+    add_command(OP_RING_CAPTURE, 88'(BENCH_CAPTURE));
+  endfunction
+
+  function automatic void add_expect(int low, int high);
+    add_command(OP_EXPECT_OUTPUT_WAIT, {24'd0, 32'(high), 32'(low)});
+  endfunction
+
+  function automatic void add_phase();
+    case_commands = command_count;
+    case (test_name)
+      // Every snapshot edge here falls in a held-off cycle, and the third after more than 65,535 of them
+      "stall": begin
+        add_setup(2);
+        add_command(OP_WAIT_PHASE_BEATS, 6);
+        add_command(OP_HOLD_OUTPUT, 1);
+        add_capture();
+        add_command(OP_IDLE, HOLD_CYCLES);
+        add_capture();
+        add_expect(HOLD_CYCLES, OUTPUT_WAIT_MAX);
+        add_command(OP_IDLE, OUTPUT_WAIT_MAX + 1);
+        add_capture();
+        add_expect(OUTPUT_WAIT_MAX, OUTPUT_WAIT_MAX);
+        add_capture();
+        add_command(OP_HOLD_OUTPUT, 0);
+        add_command(OP_WAIT_PHASE_BEATS, 2 * BLOCK_BEATS);
+        add_command(OP_IDLE, BLOCK_BEATS);
+        add_capture();
+      end
+
+      // A capture while the core is held in reset expires, and the count starts again from zero
+      "core_reset": begin
+        add_setup(2);
+        add_command(OP_WAIT_PHASE_BEATS, 20);
+        add_command(OP_HOLD_OUTPUT, 1);
+        add_command(OP_IDLE, 40);
+        add_capture();
+        add_expect(1, OUTPUT_WAIT_MAX);
+        add_command(OP_HOLD_OUTPUT, 0);
+        add_command(OP_WAIT_PHASE_BEATS, BLOCK_BEATS + 20);
+        add_command(OP_HOLD_OUTPUT, 1);
+        add_command(OP_IDLE, 40);
+        add_command(OP_RESET_LATER, {24'd0, 16'd1, 16'd0, 32'(CORE_HOLD_CYCLES)});
+        add_capture();
+        add_command(OP_RING_CAPTURE, 88'(1 << AT_RELEASE) | 88'(BENCH_CAPTURE));
+        add_command(OP_HOLD_OUTPUT, 0);
+        add_command(OP_WAIT_RING_SETTLE);
+        add_setup(1);
+        add_command(OP_WAIT_PHASE_BEATS, BLOCK_BEATS);
+        add_command(OP_IDLE, BLOCK_BEATS);
+        add_capture();
+      end
+
+      // The ring reset drops an answer after the core has taken its snapshot
+      "ring_reset": begin
+        add_setup(1);
+        add_command(OP_WAIT_PHASE_BEATS, 6);
+        add_command(OP_HOLD_OUTPUT, 1);
+        add_command(OP_IDLE, HOLD_CYCLES / 4);
+        add_command(OP_CAPTURE_ONLY);
+        add_command(OP_RING_RESET, {55'd0, 1'b1, 32'd2});
+        add_capture();
+        add_command(OP_IDLE, HOLD_CYCLES / 4);
+        add_command(OP_HOLD_OUTPUT, 0);
+        add_command(OP_WAIT_PHASE_BEATS, BLOCK_BEATS);
+        add_command(OP_IDLE, BLOCK_BEATS);
+        add_capture();
+      end
+
+      // Captures in the stream under random ready, every other one while it is held off
+      "random": begin
+        add_setup(4);
+        for (int block = 0; block < 4; block++) begin
+          add_command(OP_WAIT_PHASE_BEATS, 88'(block * BLOCK_BEATS + 8 + 12 * block));
+          add_command(OP_HOLD_OUTPUT, 88'(block % 2));
+          add_capture();
+          add_command(OP_HOLD_OUTPUT, 0);
+        end
+        add_command(OP_WAIT_PHASE_BEATS, 4 * BLOCK_BEATS);
+        add_command(OP_IDLE, BLOCK_BEATS);
+        add_capture();
+      end
+      default: ;
+    endcase
+    if (command_count != case_commands)
+      add_command(OP_END);
+  endfunction
+
   // CLOCKS
   // Every delay carries its unit, so the bench keeps its timing under any timescale
   task automatic drive_clk();
@@ -429,6 +583,92 @@ module ullapool_tb;
     end
   endtask
 
+  // OUTPUT WAIT COUNT
+  // The bench counts wait cycles at the ports and tracks the range that their
+  // total held at the core's last snapshot or reset. A capture must return the
+  // waits from that range up to its earliest or latest possible snapshot edge.
+  longint unsigned output_waits = 0;        // wait cycles that the core counts, since power-on
+  longint unsigned wait_base_low = 0;       // output_waits at the last snapshot or core reset
+  longint unsigned wait_base_high = 0;
+  int   core_held_edges = 0;
+  real  last_clk_time = 0.0;
+  real  ring_edge_time = 0.0;
+  bit   output_hold = 1'b0;                 // pc_out_ready held low by a phase
+
+  int   snapshots_taken = 0;
+  bit   snapshot_open = 1'b0;               // the snapshot edge is still to come
+  bit   snapshot_unchecked = 1'b0;
+  real  snapshot_ring_time = 0.0;
+  int   snapshot_edge = 0;                  // clk edges after the capture edge
+  bit   snapshot_close = 1'b0;              // a clk edge fell on the capture edge
+  bit   snapshot_ring_reset = 1'b0;         // the request may have been dropped before the core saw it
+  int   snapshot_reset_edge = -1;           // first edge in core reset, -1 for none
+  int   snapshot_held_edges = 0;
+  longint unsigned snapshot_early = 0;      // output_waits before the earliest and the latest snapshot edge
+  longint unsigned snapshot_late = 0;
+  longint unsigned snapshot_reset_waits = 0;
+  longint unsigned snapshot_base_low = 0;
+  longint unsigned snapshot_base_high = 0;
+  int   output_captures = 0;
+  int   output_saturated = 0;
+
+  function automatic longint unsigned clamp_count(longint unsigned later, longint unsigned earlier);
+    if (later <= earlier)
+      return 0;
+    return later - earlier > OUTPUT_WAIT_MAX ? OUTPUT_WAIT_MAX : later - earlier;
+  endfunction
+
+  task automatic start_snapshot();
+    snapshots_taken++;
+    snapshot_open = 1'b1;
+    snapshot_unchecked = 1'b1;
+    snapshot_ring_time = $realtime;
+    snapshot_edge = 0;
+    snapshot_close = last_clk_time == $realtime;
+    snapshot_ring_reset = 1'b0;
+    snapshot_reset_edge = -1;
+    snapshot_held_edges = core_held_edges;
+    snapshot_base_low = wait_base_low;
+    snapshot_base_high = wait_base_high;
+  endtask
+
+  task automatic check_output_wait(int taken_before, logic [191:0] got, string label);
+    longint unsigned value;
+    longint unsigned low;
+    longint unsigned high;
+    if (snapshots_taken == taken_before)
+      return;
+    snapshot_unchecked = 1'b0;
+    output_captures++;
+    value = 64'(got[8 * OUTPUT_WAIT_BYTE +: 16]);
+    if (value == OUTPUT_WAIT_MAX)
+      output_saturated++;
+    low = clamp_count(snapshot_early, snapshot_base_high);
+    high = clamp_count(snapshot_late, snapshot_base_low);
+
+    // A core reset can drop the answer, and before the snapshot edge it also leaves only the waits after it
+    if (snapshot_reset_edge >= 0) begin
+      low = 0;
+      if (snapshot_reset_edge <= SNAPSHOT_EARLY_EDGE - int'(snapshot_close))
+        high = clamp_count(output_waits, snapshot_reset_waits);
+    end
+    if (verbose)
+      $display("%s: output wait count %0d, %0d to %0d", label, value, low, high);
+    if (value < low || value > high) begin
+      fail($sformatf("%s: output wait count %0d, expected %0d to %0d from %0d wait cycles seen", label, value,
+                     low, high, output_waits));
+      return;
+    end
+
+    // Below saturation the answer fixes the total at the snapshot, unless a core reset has restarted it since
+    if (value < OUTPUT_WAIT_MAX && core_held_edges == snapshot_held_edges) begin
+      if (snapshot_base_low + value > wait_base_low)
+        wait_base_low = snapshot_base_low + value;
+      if (snapshot_base_high + value < wait_base_high)
+        wait_base_high = snapshot_base_high + value;
+    end
+  endtask
+
   // STATUS CAPTURE
   logic [7:0] capture_bytes [SEGMENT_BYTES];
   logic [7:0] last_status [SEGMENT_BYTES];
@@ -437,9 +677,24 @@ module ullapool_tb;
   int  captures_checked = 0;
   bit  status_seen = 1'b0;
 
-  task automatic capture_status(int index);
+  // An index below 0 has no entry in the status file
+  task automatic capture_status(int index, bit at_once = 1'b0);
     logic [191:0] got;
-    ring_cycle(1'b0, 1'b0, 1'b1, 8'h00);
+    int taken_before;
+    string label;
+    taken_before = snapshots_taken;
+    label = index < 0 ? "bench capture" : $sformatf("capture %0d", index);
+    if (at_once) begin
+      // Driven at once, so that the next ring_clk edge takes it, unless that edge is now
+      if ($realtime == ring_edge_time || $realtime - ring_edge_time >= (RING_PERIOD_PS - 1) * 1ps)
+        #(RING_HOLD_PS * 1ps);
+      rpt_in_valid = 1'b0;
+      ring_in_capture = 1'b1;
+      next_ring_clk();
+      ring_in_capture = 1'b0;
+    end else begin
+      ring_cycle(1'b0, 1'b0, 1'b1, 8'h00);
+    end
     idle_ring(10);
     capture_count = 0;
     capture_collecting = 1'b1;
@@ -448,7 +703,7 @@ module ullapool_tb;
     idle_ring(2);
     capture_collecting = 1'b0;
     if (capture_count != SEGMENT_BYTES) begin
-      fail($sformatf("capture %0d: %0d bytes left the segment, not %0d", index, capture_count, SEGMENT_BYTES));
+      fail($sformatf("%s: %0d bytes left the segment, not %0d", label, capture_count, SEGMENT_BYTES));
       return;
     end
 
@@ -459,16 +714,29 @@ module ullapool_tb;
     end
     status_seen = 1'b1;
     captures_checked++;
+    check_output_wait(taken_before, got, label);
+    if (index < 0) begin
+      if (snapshots_taken != taken_before && (got[7:0] !== 8'h5A || got[191:88] !== '0))
+        fail($sformatf("%s: byte 0 %02h, bytes 23-11 %026h, expected 5a and 0", label, got[7:0], got[191:88]));
+      return;
+    end
     if (index >= STATUS_DEPTH) begin
       fail($sformatf("capture index %0d beyond the status file", index));
       return;
     end
+
+    // Bytes 9 and 10 are checked against the waits seen, not against the file
     for (int k = 0; k < SEGMENT_BYTES; k++)
-      if (((got[8 * k +: 8] ^ status_value[index][8 * k +: 8]) & status_mask[index][8 * k +: 8]) !== 8'h00)
+      if (k != OUTPUT_WAIT_BYTE && k != OUTPUT_WAIT_BYTE + 1 &&
+          ((got[8 * k +: 8] ^ status_value[index][8 * k +: 8]) & status_mask[index][8 * k +: 8]) !== 8'h00)
         fail($sformatf("capture %0d byte %0d: got %02h, expected %02h under mask %02h", index, k,
                        got[8 * k +: 8], status_value[index][8 * k +: 8], status_mask[index][8 * k +: 8]));
   endtask
 
+  function automatic int output_wait_status();
+    return int'({last_status[OUTPUT_WAIT_BYTE + 1], last_status[OUTPUT_WAIT_BYTE]});
+  endfunction
+
   // PRECODER SINK
   int  expect_index = 0;                   // next expected beat
   int  blocks_consumed = 0;                // received or dropped
@@ -485,6 +753,8 @@ module ullapool_tb;
   longint unsigned first_last_cycle = 0;
   longint unsigned final_last_cycle = 0;
   int  last_beats = 0;
+  bit  phase_running = 1'b0;               // beats after the case are counted, not compared
+  int  phase_beats = 0;
 
   function automatic int max_magnitude(int peak, logic signed [15:0] part);
     int magnitude;
@@ -508,7 +778,9 @@ module ullapool_tb;
     if (pc_out_last !== (pc_position == BLOCK_BEATS - 1))
       fail($sformatf("pc_out_last is %0b on beat %0d of a block", pc_out_last, pc_position));
 
-    if (expect_index >= expected_count) begin
+    if (phase_running) begin
+      phase_beats++;
+    end else if (expect_index >= expected_count) begin
       fail($sformatf("precoder beat %0d beyond the %0d expected", pc_beats, expected_count));
     end else begin
       entry = expected[expect_index];
@@ -628,6 +900,45 @@ module ullapool_tb;
     port_reset_edge = core_reset_edge || (release_edge >= 1 && release_edge < port_run_edge);
   endtask
 
+  function automatic bit core_held();
+    return core_reset_edge || (release_edge >= 1 && release_edge < (scan_mode ? SCAN_RUN_EDGE : CORE_RUN_EDGE));
+  endfunction
+
+  // Before the wait cycle of this edge is counted, so that a snapshot here leaves it to the next capture
+  task automatic track_output_wait();
+    bit held;
+    held = core_held();
+    if (snapshot_unchecked) begin
+      if ($realtime == snapshot_ring_time)
+        snapshot_close = 1'b1;
+      else
+        snapshot_edge++;
+      if (held && snapshot_reset_edge < 0) begin
+        snapshot_reset_edge = snapshot_edge;
+        snapshot_reset_waits = output_waits;
+      end
+      if (snapshot_open && snapshot_edge == SNAPSHOT_EARLY_EDGE - int'(snapshot_close))
+        snapshot_early = output_waits;
+      if (snapshot_open && snapshot_edge == SNAPSHOT_LATE_EDGE) begin
+        snapshot_late = output_waits;
+        snapshot_open = 1'b0;
+        if (snapshot_reset_edge < 0) begin
+          wait_base_low = snapshot_ring_reset ? snapshot_base_low : snapshot_early;
+          wait_base_high = snapshot_late;
+        end
+      end
+    end
+
+    if (held) begin
+      core_held_edges++;
+      wait_base_low = output_waits;
+      wait_base_high = output_waits;
+    end else if (pc_out_valid === 1'b1 && pc_out_ready === 1'b0) begin
+      output_waits++;
+    end
+    last_clk_time = $realtime;
+  endtask
+
   task automatic check_clk_edge();
     // X on the outputs
     if ($isunknown({rpt_in_ready, rpt_out_valid, pc_out_valid}))
@@ -675,6 +986,7 @@ module ullapool_tb;
     if (core_reset_edge) begin
       repeat_queue.delete();
       repeat_position = 0;
+      phase_beats = 0;
       if (drop_pending)
         drop_expected();
     end
@@ -684,8 +996,10 @@ module ullapool_tb;
     cycle++;
     track_core_reset();
     // Nothing is judged before the power-on reset has acted
-    if (core_ready_for_checks)
+    if (core_ready_for_checks) begin
       check_clk_edge();
+      track_output_wait();
+    end
   end
 
   // RING DOMAIN MONITOR
@@ -700,8 +1014,11 @@ module ullapool_tb;
   int   ring_release_edge = -1;            // as release_edge, for ring_rst_n
   int   ring_inputs_ignored = 0;
 
-  always @(negedge ring_rst_n)
+  always @(negedge ring_rst_n) begin
     ring_fell = 1'b1;
+    if (snapshot_open)
+      snapshot_ring_reset = 1'b1;
+  end
 
   always @(posedge ring_clk) begin
     bit ring_reset_edge;
@@ -719,6 +1036,9 @@ module ullapool_tb;
       ring_release_edge = -1;
     ring_reset_edge = !ring_rst_n || ring_fell || (ring_release_edge >= 1 && ring_release_edge < run_edge);
     ring_fell = 1'b0;
+    ring_edge_time = $realtime;
+    if (ring_ready_for_checks && !ring_reset_edge && ring_in_capture)
+      start_snapshot();
 
     // ring_out follows ring_in by one cycle, and is low after an edge in reset
     if (ring_ready_for_checks) begin
@@ -821,6 +1141,8 @@ module ullapool_tb;
         end
         default: ;
       endcase
+      if (output_hold)
+        pc_out_ready = 1'b0;
     end
   endtask
 
@@ -842,7 +1164,8 @@ module ullapool_tb;
         OP_RING_BYTE, OP_RING_LOAD: ring_cycles += 2;
         OP_RING_RESET: ring_cycles += 64'(command[31:0]) + 10;
         OP_RESET_LATER: clk_cycles += 64'(command[31:0]) + 64'(command[63:48]) * (command[40] ? 9 : 1) + 40;
-        OP_RING_CAPTURE, OP_WAIT_RING_SETTLE: ring_cycles += 50;
+        OP_RING_CAPTURE, OP_WAIT_RING_SETTLE, OP_CAPTURE_ONLY: ring_cycles += 50;
+        OP_WAIT_PHASE_BEATS: clk_cycles += CYCLES_PER_BLOCK;
         default: clk_cycles += 20;
       endcase
     end
@@ -866,6 +1189,8 @@ module ullapool_tb;
           idle_clk(1);
           while (expect_index < expected_count)
             next_clk();
+          if (current_command + 1 < command_count)
+            phase_running = 1'b1;
         end
         OP_BEAT:
           offer_beat(command);
@@ -873,8 +1198,11 @@ module ullapool_tb;
           ring_cycle(1'b1, 1'b0, 1'b0, command[7:0]);
         OP_RING_LOAD:
           ring_cycle(1'b0, 1'b1, 1'b0, 8'h00);
-        OP_RING_CAPTURE:
-          capture_status(int'(command[15:0]));
+        OP_RING_CAPTURE: begin
+          if (command[AT_RELEASE])
+            wait (rst_n === 1'b1);
+          capture_status(command[15:0] == BENCH_CAPTURE ? -1 : int'(command[15:0]), command[AT_RELEASE]);
+        end
         OP_IDLE:
           idle_clk(command[31:0]);
         OP_WAIT_BLOCKS: begin
@@ -914,6 +1242,24 @@ module ullapool_tb;
             reset_later(later);
           join_none
         end
+        OP_HOLD_OUTPUT: begin
+          idle_clk(0);
+          output_hold = command[0];
+          pc_out_ready = !command[0];
+        end
+        OP_WAIT_PHASE_BEATS: begin
+          idle_clk(1);
+          while (phase_beats < int'(command[31:0]))
+            next_clk();
+        end
+        OP_EXPECT_OUTPUT_WAIT:
+          if (output_wait_status() < int'(command[31:0]) || output_wait_status() > int'(command[63:32]))
+            fail($sformatf("output wait count %0d, expected %0d to %0d after the output was held off",
+                           output_wait_status(), command[31:0], command[63:32]));
+        OP_CAPTURE_ONLY: begin
+          ring_cycle(1'b0, 1'b0, 1'b1, 8'h00);
+          idle_ring(1);
+        end
         default:
           fail($sformatf("unknown opcode %02h", command[95:88]));
       endcase
@@ -945,10 +1291,12 @@ module ullapool_tb;
     end
 
     $display("SUMMARY test %s: %0d commands, %0d beats accepted, %0d repeated, %0d precoder beats (%0d wrong), %0d blocks received, %0d dropped, %0d captures, %0d core resets",
-             test_name, command_count, rpt_in_taken, beats_repeated, pc_beats, wrong_beats, blocks_received,
+             test_name, case_commands, rpt_in_taken, beats_repeated, pc_beats, wrong_beats, blocks_received,
              blocks_dropped, captures_checked, core_resets);
     $display("SUMMARY refused cycles: rpt_out %0d, pc_out %0d; %0d releases timed; %0d ring inputs in reset; %0d errors",
              rpt_refused, pc_refused, exact_releases, ring_inputs_ignored, errors);
+    $display("SUMMARY output waits: %0d cycles seen, %0d captures checked against them, %0d saturated; %0d phase commands",
+             output_waits, output_captures, output_saturated, command_count - case_commands);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -960,6 +1308,7 @@ module ullapool_tb;
   initial begin
     read_plusargs();
     load_case();
+    add_phase();
     fork
       drive_clk();
       drive_ring_clk();
