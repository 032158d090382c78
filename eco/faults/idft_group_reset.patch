deliberate test bug: the IDFT's group pointer loses its reset in the patched sources (review row R-10).
A core reset in mid-fill then leaves the pointer where it was, and the next fill skips the lower groups of layer 0.

diff -ruN a/build/patched/src/rtl/ullapool_idft.sv b/build/patched/src/rtl/ullapool_idft.sv
--- a/build/patched/src/rtl/ullapool_idft.sv
+++ b/build/patched/src/rtl/ullapool_idft.sv
@@ -535,7 +535,6 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      group           <= 3'd0;
       flushing        <= 1'b0;
       cb_write_enable <= 1'b0;
     end else begin
