diff --git a/rtl/ullapool.sv b/rtl/ullapool.sv
index 58f7dd4..4a6dfa3 100644
--- a/rtl/ullapool.sv
+++ b/rtl/ullapool.sv
@@ -76,6 +76,7 @@ module ullapool #(
   logic [1:0]   status_queue;
   logic         status_running;
   logic [15:0]  status_wait;
+  logic [15:0]  status_output_wait;
   logic [7:0]   status_lanes;
 
   logic         cfg_valid;
@@ -112,6 +113,7 @@ module ullapool #(
     .status_queue       (status_queue),
     .status_running     (status_running),
     .status_wait        (status_wait),
+    .status_output_wait (status_output_wait),
     .status_lanes       (status_lanes)
   );
 
@@ -153,6 +155,8 @@ module ullapool #(
     .solver_wait         (solver_wait),
     .queue_count         (queue_count),
     .solve_running       (solve_running),
+    .output_valid        (pc_out_valid),
+    .output_ready        (pc_out_ready),
     .capture_request     (capture_request),
     .capture_acknowledge (capture_acknowledge),
     .status_flags        (status_flags),
@@ -160,6 +164,7 @@ module ullapool #(
     .status_queue        (status_queue),
     .status_running      (status_running),
     .status_wait         (status_wait),
+    .status_output_wait  (status_output_wait),
     .status_lanes        (status_lanes)
   );
 
diff --git a/rtl/ullapool_config_core.sv b/rtl/ullapool_config_core.sv
index ca01f7f..4f2489c 100644
--- a/rtl/ullapool_config_core.sv
+++ b/rtl/ullapool_config_core.sv
@@ -32,6 +32,8 @@ module ullapool_config_core (
   input  logic         solver_wait,
   input  logic [1:0]   queue_count,
   input  logic         solve_running,
+  input  logic         output_valid,
+  input  logic         output_ready,
 
   // STATUS CAPTURE
   input  logic         capture_request,       // ring clock
@@ -41,6 +43,7 @@ module ullapool_config_core (
   output logic [1:0]   status_queue,
   output logic         status_running,
   output logic [15:0]  status_wait,
+  output logic [15:0]  status_output_wait,
   output logic [7:0]   status_lanes
 );
 
@@ -148,6 +151,22 @@ module ullapool_config_core (
       wait_count <= wait_count + 16'd1;
   end
 
+  // OUTPUT WAIT CYCLES
+  // A cycle in which the precoder stream offers a beat that is not taken
+  logic        output_stall;
+  logic [15:0] output_wait_count;
+
+  assign output_stall = output_valid & ~output_ready;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      output_wait_count <= 16'd0;
+    else if (snapshot)
+      output_wait_count <= {15'd0, output_stall};
+    else if (output_stall && output_wait_count != 16'hFFFF)
+      output_wait_count <= output_wait_count + 16'd1;
+  end
+
   // STATUS SNAPSHOT
   // Held until the next capture, so the ring reads it as stable data
   logic status_clk;
@@ -166,6 +185,7 @@ module ullapool_config_core (
     status_queue   <= queue_count;
     status_running <= solve_running;
     status_wait    <= wait_count;
+    status_output_wait <= output_wait_count;
   end
 
   assign status_lanes = lanes;
diff --git a/rtl/ullapool_ring.sv b/rtl/ullapool_ring.sv
index c4696ba..32dc750 100644
--- a/rtl/ullapool_ring.sv
+++ b/rtl/ullapool_ring.sv
@@ -32,6 +32,7 @@ module ullapool_ring (
   input  logic [1:0]   status_queue,
   input  logic         status_running,
   input  logic [15:0]  status_wait,
+  input  logic [15:0]  status_output_wait,
   input  logic [7:0]   status_lanes
 );
 
@@ -138,11 +139,13 @@ module ullapool_ring (
   logic [15:0] core_solves;
   logic [7:0]  core_queue;
   logic [15:0] core_wait;
+  logic [15:0] core_output_wait;
 
   assign core_flags  = capture_answer ? status_flags : 5'd0;
   assign core_solves = capture_answer ? status_solves : 16'd0;
   assign core_queue  = capture_answer ? {5'd0, status_running, status_queue} : 8'd0;
   assign core_wait   = capture_answer ? status_wait : 16'd0;
+  assign core_output_wait = capture_answer ? status_output_wait : 16'd0;
 
   // SEGMENT
   logic segment_clk;
@@ -168,7 +171,9 @@ module ullapool_ring (
       segment[6]     <= core_wait[7:0];
       segment[7]     <= core_wait[15:8];
       segment[8]     <= status_lanes;
-      segment[23:9]  <= '0;
+      segment[9]     <= core_output_wait[7:0];
+      segment[10]    <= core_output_wait[15:8];
+      segment[23:11] <= '0;
     end else begin
       segment <= {segment[22:0], ring_in_data};
     end
