/* verilator lint_off ZERODLY */
module ullapool_tb;

  // COMMAND FILE FORMAT
  localparam int COMMAND_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 16384;
  localparam int STATUS_DEPTH = 1024;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_RING_BYTE = 8'h02;
  localparam logic [7:0] OP_RING_LOAD = 8'h03;
  localparam logic [7:0] OP_RING_CAPTURE = 8'h04;
  localparam logic [7:0] OP_IDLE = 8'h05;
  localparam logic [7:0] OP_WAIT_BLOCKS = 8'h06;
  localparam logic [7:0] OP_CORE_RESET = 8'h07;
  localparam logic [7:0] OP_RING_RESET = 8'h08;
  localparam logic [7:0] OP_WAIT_RING_SETTLE = 8'h09;
  localparam logic [7:0] OP_CUT = 8'h0A;
  localparam logic [7:0] OP_BEAT_AT_RESET = 8'h0B;

  localparam int BLOCK_BEATS = 64;
  localparam int SEGMENT_BYTES = 24;
  localparam int ERROR_PRINT_LIMIT = 40;
  localparam int ERROR_STOP_LIMIT = 400;

  // TIMING
  localparam int RING_PERIOD_PS = 8000;
  localparam int RING_OFFSET_PS = 1313;    // odd phase against clk
  localparam int RING_HOLD_PS = 1000;
  localparam int RELEASE_READY_CYCLES = 16;
  localparam int REPEAT_DRAIN_CYCLES = 2000;
  localparam int CYCLES_PER_BLOCK = 8000;   // four subbands at two lanes

  // DUT PORTS
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         rpt_in_valid = 1'b0;
  logic         rpt_in_first = 1'b0;
  logic         rpt_in_last = 1'b0;
  logic [63:0]  rpt_in_data = '0;
  logic         rpt_in_ready;
  logic         rpt_out_valid;
  logic         rpt_out_first;
  logic         rpt_out_last;
  logic [63:0]  rpt_out_data;
  logic         rpt_out_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_load = 1'b0;
  logic         ring_in_capture = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_load;
  logic         ring_out_capture;
  logic [7:0]   ring_out_data;
  logic         pc_out_valid;
  logic         pc_out_last;
  logic [3:0]   pc_out_exp;
  logic [127:0] pc_out_data;
  logic         pc_out_ready = 1'b1;

  ullapool dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .rpt_in_valid     (rpt_in_valid),
    .rpt_in_first     (rpt_in_first),
    .rpt_in_last      (rpt_in_last),
    .rpt_in_data      (rpt_in_data),
    .rpt_in_ready     (rpt_in_ready),
    .rpt_out_valid    (rpt_out_valid),
    .rpt_out_first    (rpt_out_first),
    .rpt_out_last     (rpt_out_last),
    .rpt_out_data     (rpt_out_data),
    .rpt_out_ready    (rpt_out_ready),
    .ring_in_valid    (ring_in_valid),
    .ring_in_load     (ring_in_load),
    .ring_in_capture  (ring_in_capture),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_load    (ring_out_load),
    .ring_out_capture (ring_out_capture),
    .ring_out_data    (ring_out_data),
    .pc_out_valid     (pc_out_valid),
    .pc_out_last      (pc_out_last),
    .pc_out_exp       (pc_out_exp),
    .pc_out_data      (pc_out_data),
    .pc_out_ready     (pc_out_ready)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string ready_mode = "always";
  int    seed = 1;
  bit    verbose = 1'b0;
  real   period_ns = 0.941;
  int    clk_period_ps = 941;
  int    clk_hold_ps = 117;

  // CASE FILES
  logic [95:0]  commands [COMMAND_DEPTH];
  logic [143:0] expected [EXPECT_DEPTH];
  logic [191:0] status_value [STATUS_DEPTH];
  logic [191:0] status_mask [STATUS_DEPTH];
  int command_count = 0;
  int expected_count = 0;
  int expected_blocks = 0;

  // SCOREBOARD
  int errors = 0;
  int current_command = 0;
  longint unsigned cycle = 0;
  bit core_ready_for_checks = 1'b0;
  bit ring_ready_for_checks = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR %0.3f ns cycle %0d command %0d: %s", $realtime / 1ns, cycle, current_command, message);
    if (errors == ERROR_STOP_LIMIT) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  // PLUSARGS AND FILES
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_plusargs();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("ready=%s", ready_mode));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_hold_ps = clk_period_ps / 8;
    if (ready_mode != "always" && ready_mode != "random" && ready_mode != "sweep" && ready_mode != "stall")
      fail($sformatf("unknown ready mode %s", ready_mode));
  endtask

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", test_name, "/"};

    // Unread entries are cleared first, because a random start state fills them otherwise
    for (int i = 0; i < COMMAND_DEPTH; i++)
      commands[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expected[i] = {8'hFF, 136'd0};
    for (int i = 0; i < STATUS_DEPTH; i++) begin
      status_value[i] = '0;
      status_mask[i] = '0;
    end

    if (!file_exists({folder, "commands.hex"})) begin
      fail($sformatf("no command file %scommands.hex", folder));
      finish_run();
    end
    $readmemh({folder, "commands.hex"}, commands);
    if (file_exists({folder, "expect.hex"}))
      $readmemh({folder, "expect.hex"}, expected);
    if (file_exists({folder, "status.hex"}))
      $readmemh({folder, "status.hex"}, status_value);
    if (file_exists({folder, "status_mask.hex"}))
      $readmemh({folder, "status_mask.hex"}, status_mask);

    command_count = COMMAND_DEPTH;
    for (int i = 0; i < COMMAND_DEPTH; i++)
      if (commands[i][95:88] == OP_END) begin
        command_count = i + 1;
        break;
      end
    expected_count = EXPECT_DEPTH;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      if (expected[i][143:136] == 8'hFF) begin
        expected_count = i;
        break;
      end
    for (int i = 0; i < expected_count; i++)
      if (expected[i][132])
        expected_blocks++;
    if (expected_count % BLOCK_BEATS != 0 || expected_blocks * BLOCK_BEATS != expected_count)
      fail($sformatf("expect file holds %0d beats in %0d blocks", expected_count, expected_blocks));
    $display("test %s: %0d commands, %0d expected beats in %0d blocks, ready %s, seed %0d, clk %0d ps",
             test_name, command_count, expected_count, expected_blocks, ready_mode, seed, clk_period_ps);
  endtask

  // CLOCKS
  // Every delay carries its unit, so the bench keeps its timing under any timescale
  task automatic drive_clk();
    int high_ps;
    int low_ps;
    high_ps = clk_period_ps / 2;
    low_ps = clk_period_ps - high_ps;
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  endtask

  task automatic drive_ring_clk();
    #(RING_OFFSET_PS * 1ps);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_PS / 2 * 1ps) ring_clk = 1'b0;
      #(RING_PERIOD_PS / 2 * 1ps);
    end
  endtask

  // Drivers change inputs a hold time after the edge, so that gated clocks inside the design see stable inputs
  bit clk_aligned = 1'b0;
  bit ring_aligned = 1'b0;

  task automatic next_clk();
    @(posedge clk);
    #(clk_hold_ps * 1ps);
    clk_aligned = 1'b1;
    ring_aligned = 1'b0;
  endtask

  task automatic next_ring_clk();
    @(posedge ring_clk);
    #(RING_HOLD_PS * 1ps);
    ring_aligned = 1'b1;
    clk_aligned = 1'b0;
  endtask

  task automatic enter_clk_domain();
    if (!clk_aligned)
      next_clk();
  endtask

  // Drop a held report beat before leaving the clk domain
  task automatic enter_ring_domain();
    if (clk_aligned)
      rpt_in_valid = 1'b0;
    if (!ring_aligned)
      next_ring_clk();
  endtask

  // REPORT STREAM DRIVER
  longint unsigned rpt_in_taken = 0;      // beats accepted on rpt_in

  task automatic offer_beat(logic [95:0] command);
    longint unsigned taken;
    enter_clk_domain();
    rpt_in_valid = 1'b1;
    rpt_in_first = command[65];
    rpt_in_last = command[64];
    rpt_in_data = command[63:0];
    taken = rpt_in_taken;
    do
      next_clk();
    while (rpt_in_taken == taken);
  endtask

  task automatic idle_clk(int unsigned cycles);
    enter_clk_domain();
    rpt_in_valid = 1'b0;
    repeat (cycles)
      next_clk();
  endtask

  // CORE RESET
  bit        reset_beat_pending = 1'b0;
  logic [95:0] reset_beat = '0;
  bit        drop_pending = 1'b0;
  logic [7:0] drop_tag = '0;
  int        core_resets = 0;

  // Reset edges fall between clock edges: assertion at 30% of the period, release at 70%
  task automatic core_reset(int unsigned cycles, logic [7:0] tag);
    enter_clk_domain();
    if (reset_beat_pending) begin
      rpt_in_valid = 1'b1;
      rpt_in_first = reset_beat[65];
      rpt_in_last = reset_beat[64];
      rpt_in_data = reset_beat[63:0];
    end else begin
      rpt_in_valid = 1'b0;
    end
    #((clk_period_ps * 3 / 10 - clk_hold_ps) * 1ps);
    drop_tag = tag;
    drop_pending = 1'b1;
    rst_n = 1'b0;
    core_resets++;

    next_clk();
    rpt_in_valid = 1'b0;
    reset_beat_pending = 1'b0;
    repeat ((cycles > 1) ? cycles - 1 : 0)
      next_clk();
    #((clk_period_ps * 7 / 10 - clk_hold_ps) * 1ps);
    rst_n = 1'b1;
    clk_aligned = 1'b0;
  endtask

  // RING DRIVER
  task automatic ring_cycle(logic valid, logic load, logic capture, logic [7:0] data);
    enter_ring_domain();
    ring_in_valid = valid;
    ring_in_load = load;
    ring_in_capture = capture;
    ring_in_data = data;
    next_ring_clk();
    ring_in_valid = 1'b0;
    ring_in_load = 1'b0;
    ring_in_capture = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic idle_ring(int unsigned cycles);
    enter_ring_domain();
    repeat (cycles)
      next_ring_clk();
  endtask

  task automatic ring_reset(int unsigned cycles);
    enter_ring_domain();
    #((RING_PERIOD_PS * 3 / 10 - RING_HOLD_PS) * 1ps);
    ring_rst_n = 1'b0;
    repeat (cycles)
      @(posedge ring_clk);
    #(RING_PERIOD_PS * 7 / 10 * 1ps);
    ring_rst_n = 1'b1;

    // Let the ring's own synchronizer release before the next ring command
    repeat (4)
      next_ring_clk();
  endtask

  // STATUS CAPTURE
  logic [7:0] capture_bytes [SEGMENT_BYTES];
  logic [7:0] last_status [SEGMENT_BYTES];
  int  capture_count = 0;
  bit  capture_collecting = 1'b0;
  int  captures_checked = 0;
  bit  status_seen = 1'b0;

  task automatic capture_status(int index);
    logic [191:0] got;
    ring_cycle(1'b0, 1'b0, 1'b1, 8'h00);
    idle_ring(10);
    capture_count = 0;
    capture_collecting = 1'b1;
    repeat (SEGMENT_BYTES)
      ring_cycle(1'b1, 1'b0, 1'b0, 8'h00);
    idle_ring(2);
    capture_collecting = 1'b0;
    if (capture_count != SEGMENT_BYTES) begin
      fail($sformatf("capture %0d: %0d bytes left the segment, not %0d", index, capture_count, SEGMENT_BYTES));
      return;
    end

    // Byte 23 leaves first
    for (int k = 0; k < SEGMENT_BYTES; k++) begin
      got[8 * k +: 8] = capture_bytes[SEGMENT_BYTES - 1 - k];
      last_status[k] = capture_bytes[SEGMENT_BYTES - 1 - k];
    end
    status_seen = 1'b1;
    captures_checked++;
    if (index >= STATUS_DEPTH) begin
      fail($sformatf("capture index %0d beyond the status file", index));
      return;
    end
    for (int k = 0; k < SEGMENT_BYTES; k++)
      if (((got[8 * k +: 8] ^ status_value[index][8 * k +: 8]) & status_mask[index][8 * k +: 8]) !== 8'h00)
        fail($sformatf("capture %0d byte %0d: got %02h, expected %02h under mask %02h", index, k,
                       got[8 * k +: 8], status_value[index][8 * k +: 8], status_mask[index][8 * k +: 8]));
  endtask

  // PRECODER SINK
  int  expect_index = 0;                   // next expected beat
  int  blocks_consumed = 0;                // received or dropped
  int  blocks_received = 0;
  int  blocks_dropped = 0;
  int  pc_beats = 0;
  int  wrong_beats = 0;
  int  pc_position = 0;                    // beat within the block on the port
  int  pc_blocks_out = 0;
  logic [3:0] block_exponent = '0;
  bit  block_exponent_varied = 1'b0;
  bit  block_failed = 1'b0;
  int  block_peak = 0;                     // largest part magnitude in the block
  longint unsigned first_last_cycle = 0;
  longint unsigned final_last_cycle = 0;
  int  last_beats = 0;

  function automatic int max_magnitude(int peak, logic signed [15:0] part);
    int magnitude;
    magnitude = part < 0 ? -int'(part) : int'(part);
    return magnitude > peak ? magnitude : peak;
  endfunction

  task automatic check_pc_beat();
    logic [143:0] entry;
    pc_beats++;
    if (pc_position == 0) begin
      block_exponent = pc_out_exp;
      block_exponent_varied = 1'b0;
      block_failed = 1'b0;
      block_peak = 0;
    end else if (pc_out_exp !== block_exponent) begin
      block_exponent_varied = 1'b1;
    end
    for (int k = 0; k < 8; k++)
      block_peak = max_magnitude(block_peak, pc_out_data[16 * k +: 16]);
    if (pc_out_last !== (pc_position == BLOCK_BEATS - 1))
      fail($sformatf("pc_out_last is %0b on beat %0d of a block", pc_out_last, pc_position));

    if (expect_index >= expected_count) begin
      fail($sformatf("precoder beat %0d beyond the %0d expected", pc_beats, expected_count));
    end else begin
      entry = expected[expect_index];
      if ({pc_out_last, pc_out_exp, pc_out_data} !== entry[132:0]) begin
        // One error a block, with its first wrong beat, or every wrong beat with +verbose
        if (verbose && block_failed)
          $display("  beat %0d: got exp %0d data %032h, expected exp %0d data %032h", expect_index % BLOCK_BEATS,
                   pc_out_exp, pc_out_data, entry[131:128], entry[127:0]);
        if (!block_failed)
          fail($sformatf("solve %0d block %0d beat %0d: got last %0b exp %0d data %032h, expected last %0b exp %0d data %032h",
                         entry[143:136], expect_index / BLOCK_BEATS, expect_index % BLOCK_BEATS,
                         pc_out_last, pc_out_exp, pc_out_data, entry[132], entry[131:128], entry[127:0]));
        block_failed = 1'b1;
        wrong_beats++;
      end
      if (entry[132])
        blocks_consumed++;
      expect_index++;
    end

    if (pc_out_last) begin
      if (block_exponent_varied)
        fail($sformatf("block %0d: pc_out_exp changed within the block", pc_blocks_out));

      // The row that sets the block exponent leaves with a part of magnitude 2^14 or more
      if (block_exponent < 15 && block_peak < 16384)
        fail($sformatf("block %0d: exponent %0d but the largest part is only %0d", pc_blocks_out,
                       block_exponent, block_peak));
      if (last_beats == 0)
        first_last_cycle = cycle;
      final_last_cycle = cycle;
      last_beats++;
      blocks_received++;
    end
    if (pc_position == BLOCK_BEATS - 1) begin
      pc_position = 0;
      pc_blocks_out++;
    end else begin
      pc_position++;
    end
  endtask

  // Expected beats of solves up to the tag are dropped, and so is the rest of a partly received block
  task automatic drop_expected();
    while (expect_index < expected_count &&
           (expected[expect_index][143:136] <= drop_tag || expect_index % BLOCK_BEATS != 0)) begin
      if (expected[expect_index][132]) begin
        blocks_consumed++;
        blocks_dropped++;
      end
      expect_index++;
    end
    pc_position = 0;
    drop_pending = 1'b0;
  endtask

  // REPEAT CHECK
  logic [65:0] repeat_queue [$];
  longint unsigned beats_repeated = 0;
  int  repeat_position = 0;
  int  repeat_messages = 0;

  task automatic check_repeat_beat();
    logic [65:0] head;
    if (repeat_queue.size() == 0) begin
      fail($sformatf("rpt_out beat %016h with no beat offered", rpt_out_data));
      return;
    end
    head = repeat_queue.pop_front();
    if ({rpt_out_first, rpt_out_last, rpt_out_data} !== head)
      fail($sformatf("rpt_out beat %0d: got first %0b last %0b data %016h, offered first %0b last %0b data %016h",
                     beats_repeated, rpt_out_first, rpt_out_last, rpt_out_data, head[65], head[64], head[63:0]));
    beats_repeated++;
    if (rpt_out_first) begin
      repeat_messages++;
      repeat_position = 1;
    end else begin
      repeat_position++;
    end
  endtask

  // CLK DOMAIN MONITOR
  bit   reset_seen = 1'b0;                 // rst_n was low at the previous edge
  int   release_wait = -1;
  bit   rpt_hold = 1'b0;
  int   rpt_refused = 0;                  // cycles with a refused beat
  int   pc_refused = 0;
  logic [65:0] rpt_held = '0;
  bit   pc_hold = 1'b0;
  logic [132:0] pc_held = '0;

  task automatic check_clk_edge();
    // X on the outputs
    if ($isunknown({rpt_in_ready, rpt_out_valid, pc_out_valid}))
      fail("X on rpt_in_ready, rpt_out_valid or pc_out_valid");
    if (rpt_out_valid && $isunknown({rpt_out_first, rpt_out_last, rpt_out_data}))
      fail("X on a valid rpt_out beat");
    if (pc_out_valid && $isunknown({pc_out_last, pc_out_exp, pc_out_data}))
      fail("X on a valid pc_out beat");

    // Handshake outputs low through a core reset
    if (reset_seen && (rpt_in_ready !== 1'b0 || rpt_out_valid !== 1'b0 || pc_out_valid !== 1'b0))
      fail($sformatf("core reset: rpt_in_ready %b rpt_out_valid %b pc_out_valid %b, expected low",
                     rpt_in_ready, rpt_out_valid, pc_out_valid));

    // Refused beats are held
    if (rst_n && rpt_hold && (rpt_out_valid !== 1'b1 || {rpt_out_first, rpt_out_last, rpt_out_data} !== rpt_held))
      fail("rpt_out changed while refused");
    if (rst_n && pc_hold && (pc_out_valid !== 1'b1 || {pc_out_last, pc_out_exp, pc_out_data} !== pc_held))
      fail("pc_out changed while refused");
    rpt_hold = rst_n && rpt_out_valid && !rpt_out_ready;
    rpt_refused += rpt_hold;
    rpt_held = {rpt_out_first, rpt_out_last, rpt_out_data};
    pc_hold = rst_n && pc_out_valid && !pc_out_ready;
    pc_refused += pc_hold;
    pc_held = {pc_out_last, pc_out_exp, pc_out_data};

    // Transfers
    if (rpt_out_valid === 1'b1 && rpt_out_ready)
      check_repeat_beat();
    if (pc_out_valid === 1'b1 && pc_out_ready)
      check_pc_beat();
    if (rpt_in_valid && rpt_in_ready === 1'b1) begin
      rpt_in_taken++;
      if (rst_n)
        repeat_queue.push_back({rpt_in_first, rpt_in_last, rpt_in_data});
    end

    // Beats in the design are lost at a core reset
    if (!rst_n) begin
      repeat_queue.delete();
      repeat_position = 0;
      if (drop_pending)
        drop_expected();
    end

    // rpt_in_ready rises soon after a core reset, so a beat offered then is taken
    if (!rst_n)
      release_wait = 0;
    else if (release_wait >= 0) begin
      if (rpt_in_ready === 1'b1)
        release_wait = -1;
      else if (++release_wait > RELEASE_READY_CYCLES) begin
        fail($sformatf("rpt_in_ready still low %0d cycles after the core reset", RELEASE_READY_CYCLES));
        release_wait = -1;
      end
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    // Nothing is judged before the power-on reset has acted
    if (core_ready_for_checks)
      check_clk_edge();
    reset_seen = !rst_n;
  end

  // RING DOMAIN MONITOR
  logic [7:0] segment [SEGMENT_BYTES];     // expected segment contents
  bit   segment_known [SEGMENT_BYTES];
  logic [7:0] out_byte = '0;
  bit   out_byte_known = 1'b0;
  logic previous_valid = 1'b0;
  logic previous_load = 1'b0;
  logic previous_capture = 1'b0;
  int   ring_reset_edges = 0;
  int   ring_quiet = 0;

  always @(posedge ring_clk) begin
    if (ring_ready_for_checks && $isunknown({ring_out_valid, ring_out_load, ring_out_capture}))
      fail("X on ring_out_valid, ring_out_load or ring_out_capture");
    // The ring may take its reset through its synchronizer, so outputs are judged from the third edge on
    if (ring_reset_edges >= 3 && {ring_out_valid, ring_out_load, ring_out_capture} !== 3'b000)
      fail("ring reset: ring_out_valid, ring_out_load or ring_out_capture high");

    // The segment is cleared by a ring reset, and the ring is left alone while its synchronizer releases
    if (!ring_rst_n || ring_quiet != 0) begin
      ring_quiet = ring_rst_n ? ring_quiet - 1 : 4;
      for (int k = 0; k < SEGMENT_BYTES; k++) begin
        segment[k] = 8'h00;
        segment_known[k] = 1'b1;
      end
      previous_valid = 1'b0;
      previous_load = 1'b0;
      previous_capture = 1'b0;
    end else begin
      if ({ring_out_valid, ring_out_load, ring_out_capture} !== {previous_valid, previous_load, previous_capture})
        fail($sformatf("ring_out valid/load/capture %b%b%b, expected %b%b%b one ring cycle after ring_in",
                       ring_out_valid, ring_out_load, ring_out_capture, previous_valid, previous_load, previous_capture));
      if (ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_data))
          fail("X on a valid ring_out byte");
        if (out_byte_known && ring_out_data !== out_byte)
          fail($sformatf("ring_out_data %02h, expected %02h from the segment", ring_out_data, out_byte));
        if (capture_collecting && capture_count < SEGMENT_BYTES)
          capture_bytes[capture_count++] = ring_out_data;
      end

      previous_valid = ring_in_valid;
      previous_load = ring_in_load;
      previous_capture = ring_in_capture;
      if (ring_in_valid) begin
        out_byte = segment[SEGMENT_BYTES - 1];
        out_byte_known = segment_known[SEGMENT_BYTES - 1];
        for (int k = SEGMENT_BYTES - 1; k > 0; k--) begin
          segment[k] = segment[k - 1];
          segment_known[k] = segment_known[k - 1];
        end
        segment[0] = ring_in_data;
        segment_known[0] = 1'b1;
      end
      if (ring_in_capture)
        for (int k = 0; k < SEGMENT_BYTES; k++)
          segment_known[k] = 1'b0;
    end
    ring_reset_edges = ring_rst_n ? 0 : ring_reset_edges + 1;
  end

  // READY MODES
  logic [31:0] random_state = 32'h1;
  int  rpt_dropped_message = -1;
  int  pc_dropped_beat = -1;
  int  stall_left = 0;
  bit  stall_done = 1'b0;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Ready for the coming edge, set from the beats now on the ports
  task automatic drive_ready();
    int message;
    int position;
    random_state = 32'h9E3779B9 ^ seed;
    if (random_state == 0)
      random_state = 32'h1;
    forever begin
      @(posedge clk);
      #(clk_hold_ps * 1ps);
      case (ready_mode)
        "random": begin
          rpt_out_ready = next_random() % 4 != 0;
          pc_out_ready = next_random() % 4 != 0;
        end
        "sweep": begin
          message = rpt_out_first ? repeat_messages : repeat_messages - 1;
          position = rpt_out_first ? 0 : repeat_position;
          rpt_out_ready = !(rpt_out_valid === 1'b1 && position == message % 5 && message != rpt_dropped_message);
          if (!rpt_out_ready)
            rpt_dropped_message = message;
          // Subband k is refused once at every eighth beat from beat k % 8, so eight subbands meet every position
          pc_out_ready = !(pc_out_valid === 1'b1 && pc_position % 8 == pc_blocks_out % 8 &&
                           pc_blocks_out * BLOCK_BEATS + pc_position != pc_dropped_beat);
          if (!pc_out_ready)
            pc_dropped_beat = pc_blocks_out * BLOCK_BEATS + pc_position;
        end
        "stall": begin
          if (!stall_done && pc_blocks_out == 1 && pc_position == 10) begin
            stall_done = 1'b1;
            stall_left = 1000;
          end
          pc_out_ready = stall_left == 0;
          if (stall_left != 0)
            stall_left--;
        end
        default: ;
      endcase
    end
  endtask

  // WATCHDOG
  real time_limit_ns = 0.0;

  task automatic watchdog();
    longint unsigned clk_cycles;
    longint unsigned ring_cycles;
    logic [95:0] command;
    clk_cycles = 20000 + longint'(expected_blocks) * CYCLES_PER_BLOCK;
    ring_cycles = 100;
    for (int i = 0; i < command_count; i++) begin
      command = commands[i];
      case (command[95:88])
        OP_BEAT, OP_BEAT_AT_RESET, OP_CUT: clk_cycles += 20;
        OP_IDLE: clk_cycles += 64'(command[31:0]);
        OP_CORE_RESET: clk_cycles += 64'(command[31:0]) + 40;
        OP_RING_BYTE, OP_RING_LOAD: ring_cycles += 2;
        OP_RING_RESET: ring_cycles += 64'(command[31:0]) + 10;
        OP_RING_CAPTURE, OP_WAIT_RING_SETTLE: ring_cycles += 50;
        default: clk_cycles += 20;
      endcase
    end
    if (ready_mode == "stall")
      clk_cycles += 1000;
    time_limit_ns = 2.0 * (clk_cycles * clk_period_ps + ring_cycles * RING_PERIOD_PS) / 1000.0;
    #(time_limit_ns * 1ns);
    fail($sformatf("watchdog: %0.0f ns passed at command %0d of %0d (op %02h), %0d of %0d blocks received",
                   time_limit_ns, current_command, command_count, commands[current_command][95:88],
                   blocks_consumed, expected_blocks));
    finish_run();
  endtask

  // COMMAND INTERPRETER
  task automatic run_commands();
    logic [95:0] command;
    for (current_command = 0; current_command < command_count; current_command++) begin
      command = commands[current_command];
      case (command[95:88])
        OP_END: begin
          idle_clk(1);
          while (expect_index < expected_count)
            next_clk();
        end
        OP_BEAT:
          offer_beat(command);
        OP_RING_BYTE:
          ring_cycle(1'b1, 1'b0, 1'b0, command[7:0]);
        OP_RING_LOAD:
          ring_cycle(1'b0, 1'b1, 1'b0, 8'h00);
        OP_RING_CAPTURE:
          capture_status(int'(command[15:0]));
        OP_IDLE:
          idle_clk(command[31:0]);
        OP_WAIT_BLOCKS: begin
          idle_clk(1);
          while (blocks_consumed < int'(command[31:0]))
            next_clk();
        end
        OP_CORE_RESET:
          core_reset(command[31:0], command[39:32]);
        OP_RING_RESET:
          ring_reset(command[31:0]);
        OP_WAIT_RING_SETTLE:
          idle_ring(40);
        OP_CUT:
          idle_clk(1);
        OP_BEAT_AT_RESET: begin
          reset_beat = command;
          reset_beat_pending = 1'b1;
        end
        default:
          fail($sformatf("unknown opcode %02h", command[95:88]));
      endcase
    end
    current_command = command_count - 1;
  endtask

  // FINISH
  bit finishing = 1'b0;

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    if (repeat_queue.size() != 0)
      fail($sformatf("%0d offered beats never left on rpt_out", repeat_queue.size()));
    if (expect_index < expected_count)
      fail($sformatf("%0d expected precoder beats never arrived", expected_count - expect_index));
    if (reset_beat_pending)
      fail("BEAT_AT_RESET with no CORE_RESET after it");

    if (test_name == "workload") begin
      if (last_beats > 1)
        $display("FIGURE subband_cycles %0.1f", real'(final_last_cycle - first_last_cycle) / (last_beats - 1));
      if (status_seen) begin
        $display("FIGURE lanes %0d", last_status[8]);
        $display("FIGURE solver_wait_cycles %0d", {last_status[7], last_status[6]});
      end
    end

    $display("SUMMARY test %s: %0d commands, %0d beats accepted, %0d repeated, %0d precoder beats (%0d wrong), %0d blocks received, %0d dropped, %0d captures, %0d core resets",
             test_name, command_count, rpt_in_taken, beats_repeated, pc_beats, wrong_beats, blocks_received,
             blocks_dropped, captures_checked, core_resets);
    $display("SUMMARY refused cycles: rpt_out %0d, pc_out %0d; %0d errors", rpt_refused, pc_refused, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  endtask

  // MAIN
  initial begin
    read_plusargs();
    load_case();
    fork
      drive_clk();
      drive_ring_clk();
      drive_ready();
      watchdog();
    join_none

    // Both resets fall before the first edge of either clock
    #(200ps);
    if ($realtime == 0) begin
      fail("the time precision is coarser than 1 ps, give the bench a 1ns/1ps timescale");
      finish_run();
    end
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    next_clk();
    core_ready_for_checks = 1'b1;
    repeat (4)
      @(posedge ring_clk);
    #(RING_PERIOD_PS * 7 / 10 * 1ps);
    ring_rst_n = 1'b1;
    ring_ready_for_checks = 1'b1;
    repeat (4)
      next_ring_clk();
    @(posedge clk);
    #(clk_period_ps * 7 / 10 * 1ps);
    rst_n = 1'b1;
    idle_clk(8);

    run_commands();

    // Late beats on either stream
    idle_clk(1);
    for (int i = 0; i < REPEAT_DRAIN_CYCLES && repeat_queue.size() != 0; i++)
      next_clk();
    idle_clk(BLOCK_BEATS);
    finish_run();
  end

endmodule
