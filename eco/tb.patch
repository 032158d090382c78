diff -ruN a/tb/ullapool_tb.sv b1/tb/ullapool_tb.sv
--- a/tb/ullapool_tb.sv	2026-12-21 15:32:08.621987592 +0000
+++ b1/tb/ullapool_tb.sv	2026-12-21 15:51:37.280189763 +0000
@@ -37,6 +37,11 @@
   localparam int SEGMENT_BYTES = 24;
   localparam int OUTPUT_WAIT_BYTE = 9;       // bytes 9 and 10, low byte first
   localparam int OUTPUT_WAIT_MAX = 65535;
+  localparam int FLAGS_BYTE = 1;
+  localparam int CLIPPED_BIT = 8 * FLAGS_BYTE + 5;
+  localparam int REVISION_BYTE = 11;
+  localparam logic [7:0] LAYOUT_REVISION = 8'h14;
+  localparam logic [15:0] NO_CLIPPED_ENTRY = 16'hFFFF;   // bits 7:1 are zero in every file entry
   localparam int ERROR_PRINT_LIMIT = 40;
   localparam int ERROR_STOP_LIMIT = 400;
 
@@ -138,6 +143,20 @@
   int expected_count = 0;
   int expected_blocks = 0;
 
+  // Clipped flag and layout revision of each case capture: bits 15:8 byte 11, bit 0 byte 1 bit 5
+  logic [15:0]  clipped_value [STATUS_DEPTH];
+  logic [15:0]  clipped_mask [STATUS_DEPTH];
+
+  // Directed phase after the case commands, with its own captures
+  logic [191:0] directed_status_value [STATUS_DEPTH];
+  logic [191:0] directed_status_mask [STATUS_DEPTH];
+  string eco_cases = "eco/cases";
+  int sections = 1;                          // the case, then the directed phase if the run hosts one
+  int section = 0;
+  int section_end [2] = '{0, 0};             // expected beats up to the end of each section
+  int section_first_beat = 0;
+  int section_first_block = 0;
+
   // SCOREBOARD
   int errors = 0;
   int current_command = 0;
@@ -169,6 +188,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("ready=%s", ready_mode));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("eco_cases=%s", eco_cases));
     verbose = $test$plusargs("verbose");
     if ($value$plusargs("period_ns=%f", period_ns))
       clk_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
@@ -189,6 +209,10 @@
     for (int i = 0; i < STATUS_DEPTH; i++) begin
       status_value[i] = '0;
       status_mask[i] = '0;
+      clipped_value[i] = NO_CLIPPED_ENTRY;
+      clipped_mask[i] = NO_CLIPPED_ENTRY;
+      directed_status_value[i] = '0;
+      directed_status_mask[i] = '0;
     end
 
     if (!file_exists({folder, "commands.hex"})) begin
@@ -209,21 +233,82 @@
         command_count = i + 1;
         break;
       end
-    expected_count = EXPECT_DEPTH;
-    for (int i = 0; i < EXPECT_DEPTH; i++)
-      if (expected[i][143:136] == 8'hFF) begin
-        expected_count = i;
-        break;
-      end
+    expected_count = expected_end(0);
+    section_end[0] = expected_count;
+    load_clipped();
+    load_directed_phase();
+
     for (int i = 0; i < expected_count; i++)
       if (expected[i][132])
         expected_blocks++;
-    if (expected_count % BLOCK_BEATS != 0 || expected_blocks * BLOCK_BEATS != expected_count)
-      fail($sformatf("expect file holds %0d beats in %0d blocks", expected_count, expected_blocks));
+    if (expected_count % BLOCK_BEATS != 0 || expected_blocks * BLOCK_BEATS != expected_count ||
+        section_end[0] % BLOCK_BEATS != 0)
+      fail($sformatf("expect files hold %0d beats in %0d blocks, %0d of them in the case", expected_count,
+                     expected_blocks, section_end[0]));
     $display("test %s: %0d commands, %0d expected beats in %0d blocks, ready %s, seed %0d, clk %0d ps",
              test_name, command_count, expected_count, expected_blocks, ready_mode, seed, clk_period_ps);
+    if (sections > 1)
+      $display("directed phase %s/%s_eco: %0d commands, %0d expected beats", eco_cases, test_name,
+               command_count - case_command_count, expected_count - section_end[0]);
   endtask
 
+  function automatic int expected_end(int first);
+    for (int i = first; i < EXPECT_DEPTH; i++)
+      if (expected[i][143:136] == 8'hFF)
+        return i;
+    return EXPECT_DEPTH;
+  endfunction
+
+  // Both files are needed, since the locked status files expect 0 in byte 11 and in byte 1 bit 5
+  task automatic load_clipped();
+    string folder;
+    folder = {eco_cases, "/", test_name, "/"};
+    if (!file_exists({folder, "clipped.hex"}) || !file_exists({folder, "clipped_mask.hex"})) begin
+      fail($sformatf("no clipped.hex or clipped_mask.hex in %s", folder));
+      finish_run();
+    end
+    $readmemh({folder, "clipped.hex"}, clipped_value);
+    $readmemh({folder, "clipped_mask.hex"}, clipped_mask);
+  endtask
+
+  // Appended behind the case's end command, with its expected beats behind the case's
+  int case_command_count = 0;
+
+  task automatic load_directed_phase();
+    string folder;
+    folder = {eco_cases, "/", test_name, "_eco/"};
+    case_command_count = command_count;
+    section_end[1] = expected_count;
+    if (!file_exists({folder, "commands.hex"})) begin
+      if (test_name inside {"pivot", "invalid", "ring"})
+        fail($sformatf("no directed phase %scommands.hex", folder));
+      return;
+    end
+    sections = 2;
+    $readmemh({folder, "commands.hex"}, commands, command_count);
+    if (file_exists({folder, "expect.hex"}))
+      $readmemh({folder, "expect.hex"}, expected, expected_count);
+    if (file_exists({folder, "status.hex"}))
+      $readmemh({folder, "status.hex"}, directed_status_value);
+    if (file_exists({folder, "status_mask.hex"}))
+      $readmemh({folder, "status_mask.hex"}, directed_status_mask);
+
+    for (int i = case_command_count; i < COMMAND_DEPTH; i++)
+      if (commands[i][95:88] == OP_END) begin
+        command_count = i + 1;
+        break;
+      end
+    if (command_count == case_command_count)
+      fail($sformatf("%scommands.hex has no end within %0d commands", folder, COMMAND_DEPTH));
+    expected_count = expected_end(expected_count);
+    section_end[1] = expected_count;
+  endtask
+
+  // Expected beats of the running section
+  function automatic int section_limit();
+    return section < sections ? section_end[section] : expected_count;
+  endfunction
+
   // BENCH PHASES
   // Appended to the case commands, with a set and reports of their own
   localparam int PHASE_SLOT = 24;
@@ -237,6 +322,7 @@
   localparam int STALE_RESET_FIRST = 241;    // core cycles from the solve beat, 17 before the fill's last operation
   localparam int STALE_RESET_STEPS = 24;
 
+
   int case_commands = 0;
 
   function automatic void add_command(logic [7:0] op, logic [87:0] argument = '0);
@@ -761,21 +847,105 @@
     captures_checked++;
     check_output_wait(taken_before, got, label);
     if (index < 0) begin
-      if (snapshots_taken != taken_before && (got[7:0] !== 8'h5A || got[191:88] !== '0))
-        fail($sformatf("%s: byte 0 %02h, bytes 23-11 %026h, expected 5a and 0", label, got[7:0], got[191:88]));
+      if (snapshots_taken != taken_before)
+        check_bench_capture(got, label);
+      return;
+    end
+    if (index >= STATUS_DEPTH || section >= sections) begin
+      fail($sformatf("capture index %0d beyond the status file, or after the directed phase", index));
       return;
     end
-    if (index >= STATUS_DEPTH) begin
-      fail($sformatf("capture index %0d beyond the status file", index));
+    if (section == 0)
+      check_case_capture(index, got);
+    else
+      check_directed_capture(index, got);
+  endtask
+
+  // CLIPPED FLAG AND LAYOUT REVISION
+  int  clipped_compared = 0;               // captures whose clipped bit is compared with the model
+  int  clipped_set = 0;
+  int  clipped_open = 0;                   // the model leaves the bit open
+  int  revisions_checked = 0;
+  int  directed_compared = 0;
+  int  directed_set = 0;
+  bit  clip_settled = 1'b0;                // no saturation can be waiting for a bench capture
+  int  bench_clipped_zero = 0;
+  int  bench_clipped_open = 0;
+
+  // Bytes 9 and 10 are checked against the waits seen, byte 11 and byte 1 bit 5 against the clipped files
+  task automatic check_case_capture(int index, logic [191:0] got);
+    logic [7:0] mask;
+    for (int k = 0; k < SEGMENT_BYTES; k++) begin
+      mask = status_mask[index][8 * k +: 8];
+      if (k == FLAGS_BYTE)
+        mask[CLIPPED_BIT % 8] = 1'b0;
+      if (k != OUTPUT_WAIT_BYTE && k != OUTPUT_WAIT_BYTE + 1 && k != REVISION_BYTE &&
+          ((got[8 * k +: 8] ^ status_value[index][8 * k +: 8]) & mask) !== 8'h00)
+        fail($sformatf("capture %0d byte %0d: got %02h, expected %02h under mask %02h", index, k,
+                       got[8 * k +: 8], status_value[index][8 * k +: 8], mask));
+    end
+    check_clipped(index, got);
+  endtask
+
+  task automatic check_clipped(int index, logic [191:0] got);
+    logic [15:0] value;
+    logic [15:0] mask;
+    logic [15:0] seen;
+    value = clipped_value[index];
+    mask = clipped_mask[index];
+    if ($isunknown({value, mask}) || value[7:1] != 7'd0 || mask[7:1] != 7'd0) begin
+      fail($sformatf("capture %0d has no entry in clipped.hex and clipped_mask.hex", index));
       return;
     end
+    seen = {got[8 * REVISION_BYTE +: 8], 7'd0, got[CLIPPED_BIT]};
+    if (((seen ^ value) & mask) !== 16'h0000)
+      fail($sformatf("capture %0d: byte 11 %02h and clipped bit %b, expected %02h and %b under mask %04h", index,
+                     seen[15:8], seen[0], value[15:8], value[0], mask));
+    if (mask[15:8] != 8'h00)
+      revisions_checked++;
+    if (mask[0]) begin
+      clipped_compared++;
+      clipped_set += int'(got[CLIPPED_BIT] === 1'b1);
+    end else begin
+      clipped_open++;
+    end
+  endtask
 
-    // Bytes 9 and 10 are checked against the waits seen, not against the file
+  task automatic check_directed_capture(int index, logic [191:0] got);
+    logic [191:0] value;
+    logic [191:0] mask;
+    value = directed_status_value[index];
+    mask = directed_status_mask[index];
     for (int k = 0; k < SEGMENT_BYTES; k++)
       if (k != OUTPUT_WAIT_BYTE && k != OUTPUT_WAIT_BYTE + 1 &&
-          ((got[8 * k +: 8] ^ status_value[index][8 * k +: 8]) & status_mask[index][8 * k +: 8]) !== 8'h00)
-        fail($sformatf("capture %0d byte %0d: got %02h, expected %02h under mask %02h", index, k,
-                       got[8 * k +: 8], status_value[index][8 * k +: 8], status_mask[index][8 * k +: 8]));
+          ((got[8 * k +: 8] ^ value[8 * k +: 8]) & mask[8 * k +: 8]) !== 8'h00)
+        fail($sformatf("directed capture %0d byte %0d: got %02h, expected %02h under mask %02h", index, k,
+                       got[8 * k +: 8], value[8 * k +: 8], mask[8 * k +: 8]));
+    if (mask[8 * REVISION_BYTE +: 8] != 8'h00)
+      revisions_checked++;
+    if (mask[CLIPPED_BIT]) begin
+      directed_compared++;
+      directed_set += int'(got[CLIPPED_BIT] === 1'b1);
+    end
+  endtask
+
+  // The bench's own solves never saturate, so once a capture has been answered
+  // after the last case or directed solve, or a core reset has cleared the flag,
+  // every later bench capture must read 0 in byte 1 bit 5.
+  task automatic check_bench_capture(logic [191:0] got, string label);
+    if (got[7:0] !== 8'h5A || got[8 * REVISION_BYTE +: 8] !== LAYOUT_REVISION || got[191:96] !== '0)
+      fail($sformatf("%s: byte 0 %02h, byte 11 %02h, bytes 23-12 %024h, expected 5a, %02h and 0", label,
+                     got[7:0], got[8 * REVISION_BYTE +: 8], got[191:96], LAYOUT_REVISION));
+    revisions_checked++;
+    if (clip_settled) begin
+      if (got[CLIPPED_BIT] !== 1'b0)
+        fail($sformatf("%s: byte 1 bit 5 is %b, and no bench solve saturates", label, got[CLIPPED_BIT]));
+      bench_clipped_zero++;
+    end else begin
+      bench_clipped_open++;
+    end
+    if (phase_running && snapshot_reset_edge < 0 && !snapshot_ring_reset)
+      clip_settled = 1'b1;
   endtask
 
   function automatic int output_wait_status();
@@ -857,8 +1027,8 @@
     if (phase_running) begin
       check_phase_beat();
       phase_beats++;
-    end else if (expect_index >= expected_count) begin
-      fail($sformatf("precoder beat %0d beyond the %0d expected", pc_beats, expected_count));
+    end else if (expect_index >= section_limit()) begin
+      fail($sformatf("precoder beat %0d beyond the %0d expected", pc_beats, section_limit()));
     end else begin
       entry = expected[expect_index];
       if ({pc_out_last, pc_out_exp, pc_out_data} !== entry[132:0]) begin
@@ -902,7 +1072,7 @@
 
   // Expected beats of solves up to the tag are dropped, and so is the rest of a partly received block
   task automatic drop_expected();
-    while (expect_index < expected_count &&
+    while (expect_index < section_limit() &&
            (expected[expect_index][143:136] <= drop_tag || expect_index % BLOCK_BEATS != 0)) begin
       if (expected[expect_index][132]) begin
         blocks_consumed++;
@@ -1064,6 +1234,8 @@
       repeat_queue.delete();
       repeat_position = 0;
       phase_beats = 0;
+      if (phase_running)
+        clip_settled = 1'b1;
       if (drop_pending)
         drop_expected();
     end
@@ -1262,11 +1434,16 @@
     for (current_command = 0; current_command < command_count; current_command++) begin
       command = commands[current_command];
       case (command[95:88])
+        // The directed phase counts beats, blocks and captures from its own start
         OP_END: begin
           idle_clk(1);
-          while (expect_index < expected_count)
+          while (expect_index < section_limit())
             next_clk();
-          if (current_command + 1 < command_count)
+          if (section < sections)
+            section++;
+          section_first_beat = expect_index;
+          section_first_block = blocks_consumed;
+          if (section == sections && current_command + 1 < command_count)
             phase_running = 1'b1;
         end
         OP_BEAT:
@@ -1284,7 +1461,7 @@
           idle_clk(command[31:0]);
         OP_WAIT_BLOCKS: begin
           idle_clk(1);
-          while (blocks_consumed < int'(command[31:0]))
+          while (blocks_consumed < section_first_block + int'(command[31:0]))
             next_clk();
         end
         OP_CORE_RESET:
@@ -1305,7 +1482,7 @@
         end
         OP_WAIT_BEATS: begin
           idle_clk(1);
-          while (expect_index < int'(command[31:0]))
+          while (expect_index < section_first_beat + int'(command[31:0]))
             next_clk();
         end
         OP_SCAN_MODE: begin
@@ -1386,6 +1563,9 @@
              output_waits, output_captures, output_saturated, command_count - case_commands);
     if (reference_compare)
       $display("SUMMARY recorded block: %0d phase beats compared with it, %0d wrong", reference_beats, reference_wrong);
+    $display("SUMMARY clipped flag: %0d case captures compared with the model (%0d set, %0d left open), %0d directed captures compared (%0d set), %0d bench captures at 0 (%0d left open); layout revision in %0d captures",
+             clipped_compared, clipped_set, clipped_open, directed_compared, directed_set, bench_clipped_zero,
+             bench_clipped_open, revisions_checked);
     if (errors == 0)
       $display("BENCH PASS");
     else
