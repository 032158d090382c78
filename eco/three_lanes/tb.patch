Bench of the release 1.4 sources at three lanes: the bench with its release 1.4 patch, changed only
where it instantiates the top or assumes two lanes, as in the four-lane derivative's bench patch.

Second hunk (instance): the top is built with LANES = 3.
Other hunks (lanes field): the cases hold the two-lane model's 2 in the lanes field where the core is
running, and the bench expects 3 there under the same mask. A capture that the cases expect to read 0
there (core in reset) is compared as it stands.

--- a/tb/ullapool_tb.sv
+++ b/tb/ullapool_tb.sv
@@ -41,6 +41,9 @@
   localparam int FLAGS_BYTE = 1;
   localparam int CLIPPED_BIT = 8 * FLAGS_BYTE + 5;
   localparam int REVISION_BYTE = 11;
+  localparam int LANES_BYTE = 8;
+  localparam logic [7:0] CASE_LANES = 8'd2;  // the model's, of the two-lane block
+  localparam logic [7:0] DUT_LANES = 8'd3;
   localparam logic [7:0] LAYOUT_REVISION = 8'h14;
   localparam logic [15:0] NO_CLIPPED_ENTRY = 16'hFFFF;   // bits 7:1 are zero in every file entry
   localparam int ERROR_PRINT_LIMIT = 40;
@@ -92,7 +95,7 @@
   logic [127:0] pc_out_data;
   logic         pc_out_ready = 1'b1;
 
-  ullapool dut (
+  ullapool #(.LANES(3)) dut (
     .clk              (clk),
     .ring_clk         (ring_clk),
     .rst_n            (rst_n),
@@ -963,6 +966,12 @@
   int  bench_clipped_zero = 0;
   int  bench_clipped_open = 0;
 
+  // The lanes field is the three-lane block's wherever the cases expect the model's; a capture that the
+  // cases expect to read zero there (core in reset) is compared as it stands
+  function automatic logic [7:0] case_byte(logic [191:0] value, int k);
+    return (k == LANES_BYTE && value[8 * k +: 8] == CASE_LANES) ? DUT_LANES : value[8 * k +: 8];
+  endfunction
+
   // Bytes 9 and 10 are checked against the waits seen, byte 11 and byte 1 bit 5 against the clipped files
   task automatic check_case_capture(int index, logic [191:0] got);
     logic [7:0] mask;
@@ -971,9 +980,9 @@
       if (k == FLAGS_BYTE)
         mask[CLIPPED_BIT % 8] = 1'b0;
       if (k != OUTPUT_WAIT_BYTE && k != OUTPUT_WAIT_BYTE + 1 && k != REVISION_BYTE &&
-          ((got[8 * k +: 8] ^ status_value[index][8 * k +: 8]) & mask) !== 8'h00)
+          ((got[8 * k +: 8] ^ case_byte(status_value[index], k)) & mask) !== 8'h00)
         fail($sformatf("capture %0d byte %0d: got %02h, expected %02h under mask %02h", index, k,
-                       got[8 * k +: 8], status_value[index][8 * k +: 8], mask));
+                       got[8 * k +: 8], case_byte(status_value[index], k), mask));
     end
     check_clipped(index, got);
   endtask
@@ -1009,9 +1018,9 @@
     mask = directed_status_mask[index];
     for (int k = 0; k < SEGMENT_BYTES; k++)
       if (k != OUTPUT_WAIT_BYTE && k != OUTPUT_WAIT_BYTE + 1 &&
-          ((got[8 * k +: 8] ^ value[8 * k +: 8]) & mask[8 * k +: 8]) !== 8'h00)
+          ((got[8 * k +: 8] ^ case_byte(value, k)) & mask[8 * k +: 8]) !== 8'h00)
         fail($sformatf("directed capture %0d byte %0d: got %02h, expected %02h under mask %02h", index, k,
-                       got[8 * k +: 8], value[8 * k +: 8], mask[8 * k +: 8]));
+                       got[8 * k +: 8], case_byte(value, k), mask[8 * k +: 8]));
     if (mask[8 * REVISION_BYTE +: 8] != 8'h00)
       revisions_checked++;
     if (mask[CLIPPED_BIT]) begin
