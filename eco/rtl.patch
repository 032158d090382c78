diff -ruN a/rtl/ullapool.sv b/rtl/ullapool.sv
--- a/rtl/ullapool.sv	2026-12-23 04:10:22.108177719 +0000
+++ b/rtl/ullapool.sv	2026-12-23 04:10:22.120316100 +0000
@@ -89,6 +89,8 @@
   logic         capture_request;
   logic         capture_acknowledge;
   logic [4:0]   status_flags;
+  logic         status_clipped;
+  logic         flag_clipped;
   logic [15:0]  status_solves;
   logic [1:0]   status_queue;
   logic         status_running;
@@ -126,6 +128,7 @@
     .capture_request    (capture_request),
     .capture_acknowledge(capture_acknowledge),
     .status_flags       (status_flags),
+    .status_clipped     (status_clipped),
     .status_solves      (status_solves),
     .status_queue       (status_queue),
     .status_running     (status_running),
@@ -168,6 +171,7 @@
     .flag_locked         (flag_locked),
     .flag_solve          (flag_solve),
     .flag_pivot          (flag_pivot),
+    .flag_clipped        (flag_clipped),
     .solve_complete      (solve_complete),
     .solver_wait         (solver_wait),
     .queue_count         (queue_count),
@@ -177,6 +181,7 @@
     .capture_request     (capture_request),
     .capture_acknowledge (capture_acknowledge),
     .status_flags        (status_flags),
+    .status_clipped      (status_clipped),
     .status_solves       (status_solves),
     .status_queue        (status_queue),
     .status_running      (status_running),
@@ -401,6 +406,7 @@
     .idft_busy       (idft_busy),
     .queue_count     (queue_count),
     .flag_pivot      (flag_pivot),
+    .flag_clipped    (flag_clipped),
     .solver_wait     (solver_wait)
   );
 
diff -ruN a/rtl/ullapool_config_core.sv b/rtl/ullapool_config_core.sv
--- a/rtl/ullapool_config_core.sv	2026-12-23 04:10:22.108707000 +0000
+++ b/rtl/ullapool_config_core.sv	2026-12-23 04:10:22.120701050 +0000
@@ -28,6 +28,7 @@
   input  logic         flag_locked,
   input  logic         flag_solve,
   input  logic         flag_pivot,
+  input  logic         flag_clipped,
   input  logic         solve_complete,
   input  logic         solver_wait,
   input  logic [1:0]   queue_count,
@@ -39,6 +40,7 @@
   input  logic         capture_request,       // ring clock
   output logic         capture_acknowledge,
   output logic [4:0]   status_flags,
+  output logic         status_clipped,
   output logic [15:0]  status_solves,
   output logic [1:0]   status_queue,
   output logic         status_running,
@@ -129,6 +131,25 @@
       sticky_flags <= sticky_flags | flag_events;
   end
 
+  // CLIPPED FLAG
+  // Since release 1.4, as a change of the routed 1.3 layout on its spare flops, which have no
+  // reset pin and no enable: the flag is cleared through its logic, and the snapshot bit holds
+  // through a select on the free-running clock.
+  logic sticky_clipped;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      sticky_clipped <= 1'b0;
+    else if (snapshot)
+      sticky_clipped <= flag_clipped;
+    else
+      sticky_clipped <= sticky_clipped | flag_clipped;
+  end
+
+  always_ff @(posedge clk) begin
+    if (snapshot) status_clipped <= sticky_clipped;
+  end
+
   // COMPLETED SOLVES
   logic [15:0] solve_count;
 
diff -ruN a/rtl/ullapool_lane.sv b/rtl/ullapool_lane.sv
--- a/rtl/ullapool_lane.sv	2026-12-23 04:10:22.109007773 +0000
+++ b/rtl/ullapool_lane.sv	2026-12-23 04:10:22.121172392 +0000
@@ -29,6 +29,7 @@
 
   output logic         gram_valid,
   output logic [63:0]  gram_value,
+  output logic         clipped,         // a z, u or y value saturated in the last cycle
 
   input  logic         read_row,
   output logic [383:0] row_data
@@ -418,4 +419,26 @@
     if (rst_n && narrow_write && scale_write) assert (narrow_row != scale_row);
   end
 
+  // CLIPPED
+  // Since release 1.4. A z or y value saturates when its rounded value lies outside the 24-bit
+  // range; a u value when round24 takes its clamp, that is when the quotient before the round-up
+  // is at least 2^23 - 1 or below -2^23. The event is registered once in the lane.
+  function automatic logic clips24(input logic signed [39:0] value);
+    logic signed [28:0] rounded;
+    rounded = 29'(value >>> 12) + 29'({28'd0, value[11] & ((|value[10:0]) | value[12])});
+    return rounded > 29'sd8388607 || rounded < -29'sd8388608;
+  endfunction
+
+  function automatic logic clamps24(input logic signed [45:0] quotient);
+    return quotient >= 46'sd8388607 || quotient < -46'sd8388608;
+  endfunction
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      clipped <= 1'b0;
+    else
+      clipped <= (narrow_write && (clips24(final_real) || clips24(final_imag)))
+                 || (scale_write && (clamps24(shift_quotient[0]) || clamps24(shift_quotient[1])));
+  end
+
 endmodule
diff -ruN a/rtl/ullapool_matrix_array.sv b/rtl/ullapool_matrix_array.sv
--- a/rtl/ullapool_matrix_array.sv	2026-12-23 04:10:22.109183251 +0000
+++ b/rtl/ullapool_matrix_array.sv	2026-12-23 04:10:30.083057157 +0000
@@ -25,6 +25,7 @@
   input  logic         idft_busy,
   input  logic [1:0]   queue_count,
   output logic         flag_pivot,
+  output logic         flag_clipped,   // since release 1.4: a lane saturated a z, u or y value
   output logic         solver_wait
 );
 
@@ -731,6 +732,30 @@
   // LANES
   logic [383:0] lane_row_data [LANES];
 
+  // CLIPPED LANES
+  // When LANES does not divide 16, lanes with no row pair in the last pass run it on the words
+  // left from the pass before, and their events are dropped. The mask follows each slot to the
+  // lane's clipped register, five cycles after the lane control. Scale writes come a cycle later
+  // than that, but in the middle of a pass, where the mask does not change.
+  logic [LANES-1:0] lane_clipped;
+
+  if (LANES * PASSES == 16) begin : g_all_lanes
+    assign flag_clipped = |lane_clipped;
+  end else begin : g_task_mask
+    logic [2:0]       slot_pass;
+    logic [LANES-1:0] lane_has_task [6];
+
+    always_ff @(posedge clk) begin
+      if (slot_read) slot_pass <= slot_zero ? pre_pass : ops_pass;
+      for (int lane = 0; lane < LANES; lane++)
+        lane_has_task[0][lane] <= 5'(LANES) * {2'd0, slot_pass} + 5'(lane) < 5'd16;
+      for (int stage = 1; stage < 6; stage++)
+        lane_has_task[stage] <= lane_has_task[stage - 1];
+    end
+
+    assign flag_clipped = |(lane_clipped & lane_has_task[5]);
+  end
+
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     ullapool_lane u_lane (
       .clk            (clk),
@@ -759,7 +784,8 @@
       .gram_valid     (lane_gram_valid[lane]),
       .gram_value     (lane_gram_value[lane]),
       .read_row       (drain_row),
-      .row_data       (lane_row_data[lane])
+      .row_data       (lane_row_data[lane]),
+      .clipped        (lane_clipped[lane])
     );
   end
 
diff -ruN a/rtl/ullapool_ring.sv b/rtl/ullapool_ring.sv
--- a/rtl/ullapool_ring.sv	2026-12-23 04:10:22.109681965 +0000
+++ b/rtl/ullapool_ring.sv	2026-12-23 04:10:23.762869829 +0000
@@ -28,6 +28,7 @@
   output logic         capture_request,
   input  logic         capture_acknowledge,   // core clock
   input  logic [4:0]   status_flags,
+  input  logic         status_clipped,
   input  logic [15:0]  status_solves,
   input  logic [1:0]   status_queue,
   input  logic         status_running,
@@ -39,6 +40,9 @@
   localparam logic [7:0] CHECK_BYTE  = 8'hA5;
   localparam logic [7:0] STATUS_BYTE = 8'h5A;
   localparam logic [2:0] CAPTURE_TIMEOUT = 3'd6;
+  // Status byte 11 since release 1.4: the layout revision, 0x14 for 1.4. The layout sets it with
+  // tie cells, so that a later change in the metal layers can set it again.
+  localparam logic [7:0] LAYOUT_REVISION = 8'h14;
 
   logic [23:0][7:0] segment;
 
@@ -135,14 +139,14 @@
     end
   end
 
-  logic [4:0]  core_flags;
+  logic [5:0]  core_flags;
   logic [15:0] core_solves;
   logic [7:0]  core_queue;
   logic [15:0] core_wait;
   logic [15:0] core_output_wait;
   logic [7:0]  core_lanes;
 
-  assign core_flags  = capture_answer ? status_flags : 5'd0;
+  assign core_flags  = capture_answer ? {status_clipped, status_flags} : 6'd0;
   assign core_solves = capture_answer ? status_solves : 16'd0;
   assign core_queue  = capture_answer ? {5'd0, status_running, status_queue} : 8'd0;
   assign core_wait   = capture_answer ? status_wait : 16'd0;
@@ -165,7 +169,7 @@
       segment <= '0;
     end else if (replace) begin
       segment[0]     <= STATUS_BYTE;
-      segment[1]     <= {3'd0, core_flags};
+      segment[1]     <= {2'd0, core_flags};
       segment[2]     <= {6'd0, set_valid_sync, check_flag};
       segment[3]     <= core_solves[7:0];
       segment[4]     <= core_solves[15:8];
@@ -176,7 +180,8 @@
       // Bytes 9 and 10 hold the output wait count since release 1.2
       segment[9]     <= core_output_wait[7:0];
       segment[10]    <= core_output_wait[15:8];
-      segment[23:11] <= '0;
+      segment[11]    <= LAYOUT_REVISION;
+      segment[23:12] <= '0;
     end else begin
       segment <= {segment[22:0], ring_in_data};
     end
