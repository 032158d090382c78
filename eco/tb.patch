diff -ruN a/tb/ullapool_tb.sv b/tb/ullapool_tb.sv
--- a/tb/ullapool_tb.sv
+++ b/tb/ullapool_tb.sv
@@ -30,6 +30,7 @@
   localparam logic [7:0] OP_CAPTURE_ONLY = 8'h13;
   localparam logic [7:0] OP_RECORD_BLOCK = 8'h14;
   localparam logic [7:0] OP_REPEAT_BLOCK = 8'h15;
+  localparam logic [7:0] OP_STOP_ON_WRONG = 8'h16;
   localparam logic [7:0] OP_HOLD_REPEAT = 8'h17;       // rpt_out_ready held low while the argument is 1
   localparam logic [15:0] BENCH_CAPTURE = 16'hFFFF;      // capture index with no entry in the status file
   localparam int AT_RELEASE = 16;                      // argument bit of a capture driven as rst_n rises
@@ -42,6 +43,11 @@
   localparam int OUTPUT_WAIT_MAX = 65535;
   localparam int STATUS_LANES_BYTE = 8;
   localparam int CAPTURE_EXPIRY_EDGE = 7;    // ring_clk edges after the capture edge
+  localparam int FLAGS_BYTE = 1;
+  localparam int CLIPPED_BIT = 8 * FLAGS_BYTE + 5;
+  localparam int REVISION_BYTE = 11;
+  localparam logic [7:0] LAYOUT_REVISION = 8'h14;
+  localparam logic [15:0] NO_CLIPPED_ENTRY = 16'hFFFF;   // bits 7:1 are zero in every file entry
   localparam int ERROR_PRINT_LIMIT = 40;
   localparam int ERROR_STOP_LIMIT = 400;
 
@@ -156,6 +162,16 @@
   int section_first_beat = 0;
   int section_first_block = 0;
 
+  // Clipped flag and layout revision of each case capture: bits 15:8 byte 11, bit 0 byte 1 bit 5
+  logic [15:0]  clipped_value [STATUS_DEPTH];
+  logic [15:0]  clipped_mask [STATUS_DEPTH];
+
+  // Directed phase after the case sections, with its own captures
+  logic [191:0] directed_status_value [STATUS_DEPTH];
+  logic [191:0] directed_status_mask [STATUS_DEPTH];
+  string eco_cases = "eco/cases";
+  int directed_section = -1;                 // the last section, if the run hosts a directed phase
+
   // SCOREBOARD
   int errors = 0;
   int current_command = 0;
@@ -187,6 +203,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("ready=%s", ready_mode));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("eco_cases=%s", eco_cases));
     verbose = $test$plusargs("verbose");
     if ($value$plusargs("period_ns=%f", period_ns))
       clk_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
@@ -204,12 +221,19 @@
     for (int i = 0; i < STATUS_DEPTH; i++) begin
       status_value[i] = '0;
       status_mask[i] = '0;
+      clipped_value[i] = NO_CLIPPED_ENTRY;
+      clipped_mask[i] = NO_CLIPPED_ENTRY;
+      directed_status_value[i] = '0;
+      directed_status_mask[i] = '0;
     end
 
     section_name[0] = test_name;
     host_sections();
-    for (int index = 0; index < sections; index++)
+    for (int index = 0; index < sections; index++) begin
       load_section(index);
+      load_clipped(index);
+    end
+    load_directed_phase();
 
     for (int i = 0; i < expected_count; i++)
       if (expected[i][132])
@@ -218,6 +242,9 @@
       fail($sformatf("expect files hold %0d beats in %0d blocks", expected_count, expected_blocks));
     $display("test %s: %0d commands, %0d expected beats in %0d blocks, ready %s, seed %0d, clk %0d ps",
              test_name, command_count, expected_count, expected_blocks, ready_mode, seed, clk_period_ps);
+    if (directed_section >= 0)
+      $display("directed phase %s/%s_eco: %0d commands, %0d expected beats", eco_cases, test_name,
+               command_count - case_command_count, expected_count - section_end[directed_section - 1]);
   endtask
 
   // Cases that a run replays after its own
@@ -287,6 +314,58 @@
                command_count - first_command, section_end[index] - section_end[index - 1]);
   endtask
 
+  // Both files are needed, since the locked status files expect 0 in byte 11 and in byte 1 bit 5
+  task automatic load_clipped(int index);
+    string folder;
+    folder = {eco_cases, "/", section_name[index], "/"};
+    if (!file_exists({folder, "clipped.hex"}) || !file_exists({folder, "clipped_mask.hex"})) begin
+      fail($sformatf("no clipped.hex or clipped_mask.hex in %s", folder));
+      finish_run();
+    end
+    $readmemh({folder, "clipped.hex"}, clipped_value, section_status[index]);
+    $readmemh({folder, "clipped_mask.hex"}, clipped_mask, section_status[index]);
+  endtask
+
+  // Appended behind the last case section's end command, with its expected beats behind that section's
+  int case_command_count = 0;
+
+  task automatic load_directed_phase();
+    string folder;
+    folder = {eco_cases, "/", test_name, "_eco/"};
+    case_command_count = command_count;
+    if (!file_exists({folder, "commands.hex"})) begin
+      if (test_name inside {"pivot", "invalid", "ring"})
+        fail($sformatf("no directed phase %scommands.hex", folder));
+      return;
+    end
+    if (sections == SECTION_LIMIT) begin
+      fail($sformatf("no section left for the directed phase of run %s", test_name));
+      return;
+    end
+    directed_section = sections;
+    section_name[sections] = {test_name, "_eco"};
+    sections++;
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
+    section_end[directed_section] = expected_count;
+    if (expected_count % BLOCK_BEATS != 0)
+      fail($sformatf("%sexpect.hex ends within a block", folder));
+  endtask
+
   // Expected beats of the running section
   function automatic int section_limit();
     return section < sections ? section_end[section] : expected_count;
@@ -310,6 +389,11 @@
   localparam int SLICE_RESET_CYCLES = 6;
   localparam int EXPIRY_RESET_RING_CYCLES = 12;   // from the capture edge, past the expiry at the seventh
 
+  // Group pointer sweep: layer 0 on ports 0 to 7 in the solve that a reset cuts, on ports 24 to 31 after it
+  localparam int POINTER_RESET_FIRST = 60;     // core cycles from the solve beat, late in the fill's first layer
+  localparam int POINTER_RESET_PITCH = 20;
+  localparam int POINTER_RESET_STEPS = 8;
+
   int case_commands = 0;
 
   function automatic void add_command(logic [7:0] op, logic [87:0] argument = '0);
@@ -515,6 +599,33 @@
         end
         add_command(OP_IDLE, BLOCK_BEATS);
       end
+
+      // Core resets stepped through the first five layers of a fill, each
+      // followed by a fill whose layer 0 starts in group 6. A group pointer
+      // that kept its place across the reset skips the groups of layer 0 below
+      // it, and groups 0 and 1 still hold the cut fill's layer 0, so the block
+      // differs from the recorded one. The run ends at the first wrong block,
+      // because the IDFT's own assertion stops the simulation as soon as such a
+      // pointer stands above the first element of a fill.
+      "exponents": begin
+        add_set();
+        add_reports();
+        add_command(OP_RECORD_BLOCK);
+        add_solve(1, STALE_ORDER);
+        add_command(OP_WAIT_PHASE_BEATS, BLOCK_BEATS);
+        add_command(OP_REPEAT_BLOCK);
+        add_command(OP_STOP_ON_WRONG);
+        for (int step = 0; step < POINTER_RESET_STEPS; step++) begin
+          add_solve(1);
+          add_command(OP_IDLE, 88'(POINTER_RESET_FIRST + POINTER_RESET_PITCH * step));
+          add_command(OP_CORE_RESET, 1);
+          add_command(OP_WAIT_RING_SETTLE);
+          add_reports();
+          add_solve(1, STALE_ORDER);
+          add_command(OP_WAIT_PHASE_BEATS, BLOCK_BEATS);
+        end
+        add_capture();
+      end
       default: ;
     endcase
     if (command_count != case_commands)
@@ -951,14 +1062,22 @@
     if (taken && (index < 0 || outcome != ANSWERED))
       check_lanes(outcome, got, label);
     if (index < 0) begin
-      if (snapshots_taken != taken_before && (got[7:0] !== 8'h5A || got[191:88] !== '0))
-        fail($sformatf("%s: byte 0 %02h, bytes 23-11 %026h, expected 5a and 0", label, got[7:0], got[191:88]));
+      if (snapshots_taken != taken_before)
+        check_bench_capture(got, label);
       return;
     end
     if (index >= SECTION_CAPTURES || section >= sections) begin
       fail($sformatf("capture index %0d beyond the status entries of a section, or after the last section", index));
       return;
     end
+    if (section == directed_section) begin
+      if (taken && outcome != ANSWERED)
+        directed_status_mask[index][8 * STATUS_LANES_BYTE +: 8] = 8'h00;
+      check_directed_capture(index, got);
+      if (taken && outcome == ANSWERED && directed_status_mask[index][8 * STATUS_LANES_BYTE +: 8] == 8'hFF)
+        lanes_seen = int'(got[8 * STATUS_LANES_BYTE +: 8]);
+      return;
+    end
     entry = section_status[section] + index;
     if (taken && outcome != ANSWERED)
       status_mask[entry][8 * STATUS_LANES_BYTE +: 8] = 8'h00;
@@ -967,13 +1086,91 @@
       lanes_seen = int'(got[8 * STATUS_LANES_BYTE +: 8]);
   endtask
 
-  // Bytes 9 and 10 are checked against the waits seen, not against the file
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
   task automatic check_case_capture(int index, logic [191:0] got);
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
+      return;
+    end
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
+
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
@@ -1006,6 +1203,7 @@
   bit  reference_compare = 1'b0;           // one block after each core reset must repeat it
   int  reference_beats = 0;
   int  reference_wrong = 0;
+  bit  stop_on_wrong = 1'b0;
 
   function automatic int max_magnitude(int peak, logic signed [15:0] part);
     int magnitude;
@@ -1033,6 +1231,8 @@
                        reference_block[phase_beats][131:128], reference_block[phase_beats][127:0]));
       block_failed = 1'b1;
       reference_wrong++;
+      if (stop_on_wrong)
+        finish_run();
     end
   endtask
 
@@ -1336,6 +1536,8 @@
     // Beats in the core are lost at a core reset
     if (core_reset_edge) begin
       phase_beats = 0;
+      if (phase_running)
+        clip_settled = 1'b1;
       if (drop_pending)
         drop_expected();
     end
@@ -1629,6 +1831,8 @@
           reference_first = phase_beats;
           reference_recorded = 0;
         end
+        OP_STOP_ON_WRONG:
+          stop_on_wrong = 1'b1;
         OP_REPEAT_BLOCK: begin
           if (reference_recorded != BLOCK_BEATS)
             fail($sformatf("recorded block holds %0d beats, not %0d", reference_recorded, BLOCK_BEATS));
@@ -1677,6 +1881,9 @@
                sections, sections - 1, section < sections ? section : sections - 1);
     if (reference_compare)
       $display("SUMMARY recorded block: %0d phase beats compared with it, %0d wrong", reference_beats, reference_wrong);
+    $display("SUMMARY clipped flag: %0d case captures compared with the model (%0d set, %0d left open), %0d directed captures compared (%0d set), %0d bench captures at 0 (%0d left open); layout revision in %0d captures",
+             clipped_compared, clipped_set, clipped_open, directed_compared, directed_set, bench_clipped_zero,
+             bench_clipped_open, revisions_checked);
     $display("SUMMARY repeat slice: %0d beats taken at the first edge of a core reset, %0d held in the slice through one, %0d cleared with both domains in reset, %0d lost",
              reset_edge_beats, slice_carried, slice_cleared, repeat_lost);
     $display("SUMMARY lanes field: %0d answered captures checked, %0d expired at 0, %0d met a core reset",
