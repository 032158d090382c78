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
  localparam logic [7:0] OP_WAIT_BEATS = 8'h0C;
  localparam logic [7:0] OP_RESET_LATER = 8'h0D;
  localparam logic [7:0] OP_BEAT_AT_RELEASE = 8'h0E;
  localparam logic [7:0] OP_SCAN_MODE = 8'h0F;
  localparam logic [7:0] OP_HOLD_OUTPUT = 8'h10;       // pc_out_ready held low while the argument is 1

  // Bench phases only, never in a case file
  localparam logic [7:0] OP_WAIT_PHASE_BEATS = 8'h11;
  localparam logic [7:0] OP_EXPECT_OUTPUT_WAIT = 8'h12;
  localparam logic [7:0] OP_CAPTURE_ONLY = 8'h13;
  localparam logic [7:0] OP_RECORD_BLOCK = 8'h14;
  localparam logic [7:0] OP_REPEAT_BLOCK = 8'h15;
  localparam logic [7:0] OP_HOLD_REPEAT = 8'h17;       // rpt_out_ready held low while the argument is 1
  localparam logic [15:0] BENCH_CAPTURE = 16'hFFFF;      // capture index with no entry in the status file
  localparam int AT_RELEASE = 16;                      // argument bit of a capture driven as rst_n rises
  localparam int AT_HALF_PERIOD = 40;                  // argument bit of a core reset that falls half a period before the edge
  localparam int ON_RING_CLK = 41;                     // argument bit of a later core reset timed in ring_clk cycles

  localparam int BLOCK_BEATS = 64;
  localparam int SEGMENT_BYTES = 24;
  localparam int OUTPUT_WAIT_BYTE = 9;       // bytes 9 and 10, low byte first
  localparam int OUTPUT_WAIT_MAX = 65535;
  localparam int STATUS_LANES_BYTE = 8;
  localparam int CAPTURE_EXPIRY_EDGE = 7;    // ring_clk edges after the capture edge
  localparam int ERROR_PRINT_LIMIT = 40;
  localparam int ERROR_STOP_LIMIT = 400;

  // TIMING
  localparam int RING_PERIOD_PS = 8000;
  localparam int RING_OFFSET_PS = 1313;    // odd phase against clk
  localparam int RING_HOLD_PS = 1000;
  localparam int PORT_RUN_EDGE = 4;          // clk edges after rst_n rises
  localparam int CORE_RUN_EDGE = 3;          // the same for the core logic
  localparam int SNAPSHOT_EARLY_EDGE = 3;    // clk edges after the ring_clk edge that takes ring_in_capture
  localparam int SNAPSHOT_LATE_EDGE = 4;
  localparam int RING_RUN_EDGE = 3;          // ring_clk edges after ring_rst_n rises
  localparam int SCAN_RUN_EDGE = 1;          // either domain, synchronizers bypassed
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

  // SECTIONS
  // A host run replays further cases after its own, each from both resets, with its
  // beats, blocks and captures counted from its own start
  localparam int SECTION_LIMIT = 8;
  localparam int SECTION_CAPTURES = 64;      // status entries that one section may use
  string section_name [SECTION_LIMIT];
  int sections = 1;
  int section = 0;
  int section_end [SECTION_LIMIT];           // expected beats up to the end of each section
  int section_status [SECTION_LIMIT];        // first status entry of each section
  int section_first_beat = 0;
  int section_first_block = 0;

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
    // Unread entries are cleared first, because a random start state fills them otherwise
    for (int i = 0; i < COMMAND_DEPTH; i++)
      commands[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expected[i] = {8'hFF, 136'd0};
    for (int i = 0; i < STATUS_DEPTH; i++) begin
      status_value[i] = '0;
      status_mask[i] = '0;
    end

    section_name[0] = test_name;
    host_sections();
    for (int index = 0; index < sections; index++)
      load_section(index);

    for (int i = 0; i < expected_count; i++)
      if (expected[i][132])
        expected_blocks++;
    if (expected_count % BLOCK_BEATS != 0 || expected_blocks * BLOCK_BEATS != expected_count)
      fail($sformatf("expect files hold %0d beats in %0d blocks", expected_count, expected_blocks));
    $display("test %s: %0d commands, %0d expected beats in %0d blocks, ready %s, seed %0d, clk %0d ps",
             test_name, command_count, expected_count, expected_blocks, ready_mode, seed, clk_period_ps);
  endtask

  // Cases that a run replays after its own
  function automatic void host_sections();
    case (test_name)
      "exponents": begin
        add_section("saturate_rows");
        add_section("saturate_factors");
      end
      "invalid":
        add_section("stray_entries");
      "ring": begin
        add_section("drain");
        add_section("carrier_change");
      end
      default: ;
    endcase
  endfunction

  function automatic void add_section(string name);
    if (sections == SECTION_LIMIT)
      $fatal(1, "more than %0d sections in run %s", SECTION_LIMIT, test_name);
    section_name[sections] = name;
    sections++;
  endfunction

  function automatic int expected_end(int first);
    for (int i = first; i < EXPECT_DEPTH; i++)
      if (expected[i][143:136] == 8'hFF)
        return i;
    return EXPECT_DEPTH;
  endfunction

  // Each section's commands, beats and status entries go behind those of the one before
  task automatic load_section(int index);
    string folder;
    int first_command;
    folder = {"tests/cases/", section_name[index], "/"};
    if (!file_exists({folder, "commands.hex"})) begin
      fail($sformatf("no command file %scommands.hex", folder));
      finish_run();
    end
    first_command = command_count;
    section_status[index] = index * SECTION_CAPTURES;
    $readmemh({folder, "commands.hex"}, commands, first_command);
    if (file_exists({folder, "expect.hex"}))
      $readmemh({folder, "expect.hex"}, expected, expected_count);
    if (file_exists({folder, "status.hex"}))
      $readmemh({folder, "status.hex"}, status_value, section_status[index]);
    if (file_exists({folder, "status_mask.hex"}))
      $readmemh({folder, "status_mask.hex"}, status_mask, section_status[index]);

    command_count = COMMAND_DEPTH;
    for (int i = first_command; i < COMMAND_DEPTH; i++)
      if (commands[i][95:88] == OP_END) begin
        command_count = i + 1;
        break;
      end
    if (command_count == COMMAND_DEPTH && commands[COMMAND_DEPTH - 1][95:88] != OP_END)
      fail($sformatf("%scommands.hex has no end within %0d commands", folder, COMMAND_DEPTH));
    for (int i = first_command; i < command_count; i++)
      if (commands[i][95:88] == OP_RING_CAPTURE && commands[i][15:0] != BENCH_CAPTURE &&
          int'(commands[i][15:0]) >= SECTION_CAPTURES)
        fail($sformatf("%scommands.hex captures into entry %0d, beyond the %0d of a section", folder,
                       commands[i][15:0], SECTION_CAPTURES));
    expected_count = expected_end(expected_count);
    section_end[index] = expected_count;
    if (expected_count % BLOCK_BEATS != 0)
      fail($sformatf("%sexpect.hex ends within a block", folder));
    if (index > 0)
      $display("section %0d %s: %0d commands, %0d expected beats", index, section_name[index],
               command_count - first_command, section_end[index] - section_end[index - 1]);
  endtask

  // Expected beats of the running section
  function automatic int section_limit();
    return section < sections ? section_end[section] : expected_count;
  endfunction

  // BENCH PHASES
  // Appended to the case commands, with a set and reports of their own
  localparam int PHASE_SLOT = 24;
  localparam logic [2:0] PHASE_CARRIER = 3'd5;
  localparam int HOLD_CYCLES = 1000;
  localparam int CORE_HOLD_CYCLES = 400;     // longer than a whole capture
  localparam logic [23:0] LAYER_ORDER = 24'o76543210;   // slot offset of each layer, three bits a layer

  // Stale operation sweep: layer 0 on ports 24 to 31 and layer 7 on ports 0 to 7
  localparam logic [23:0] STALE_ORDER = 24'o07543216;
  localparam int STALE_RESET_FIRST = 241;    // core cycles from the solve beat, 17 before the fill's last operation
  localparam int STALE_RESET_STEPS = 24;

  // Repeat slice through a core reset: solves for the instance three carriers east
  localparam logic [2:0] EAST_CARRIER = PHASE_CARRIER + 3'd3;
  localparam int SLICE_RESET_CYCLES = 6;
  localparam int EXPIRY_RESET_RING_CYCLES = 12;   // from the capture edge, past the expiry at the seventh

  int case_commands = 0;

  function automatic void add_command(logic [7:0] op, logic [87:0] argument = '0);
    commands[command_count] = {op, argument};
    command_count++;
  endfunction

  function automatic void add_set();
    logic [7:0] set [SEGMENT_BYTES];

    for (int k = 0; k < SEGMENT_BYTES; k++)
      set[k] = 8'h00;
    set[0] = 8'hA5;
    set[1] = {5'd0, PHASE_CARRIER};
    set[2] = 8'd9;
    set[3] = 8'd1;
    set[5] = 8'h08;                        // loading 0.5
    for (int layer = 0; layer < 8; layer++)
      set[7 + 2 * layer] = 8'h40;          // weight 1.0
    for (int k = SEGMENT_BYTES - 1; k >= 0; k--)
      add_command(OP_RING_BYTE, 88'(set[k]));
    add_command(OP_RING_LOAD);
    add_command(OP_WAIT_RING_SETTLE);
  endfunction

  // M = 1, slot PHASE_SLOT + r on ports 4r to 4r + 7
  function automatic void add_reports();
    logic [63:0] ports;
    logic [63:0] header;
    logic [63:0] coefficients;

    for (int layer = 0; layer < 8; layer++) begin
      ports = 64'hFF << (4 * layer);
      header = {ports[31:0] | ports[63:32], 2'd0, 4'd0, 5'd0, 6'(5 * layer), 2'd0, 3'd2, 5'(PHASE_SLOT + layer),
                PHASE_CARRIER, 2'd0};
      coefficients = '0;
      for (int k = 0; k < 8; k++)
        coefficients[7 * k +: 7] = {4'((3 * layer + 5 * k) % 16), 3'((layer + k) % 8)};
      add_command(OP_BEAT, {22'd0, 2'b10, header});
      add_command(OP_BEAT, {22'd0, 2'b01, coefficients});
    end
  endfunction

  // Layer l takes slot PHASE_SLOT + order[3l +: 3]
  function automatic void add_solve(int subbands, logic [23:0] order = LAYER_ORDER);
    logic [63:0] solve_word;

    solve_word = {13'd0, 40'd0, 6'(subbands), PHASE_CARRIER, 2'd1};
    for (int layer = 0; layer < 8; layer++)
      solve_word[11 + 5 * layer +: 5] = 5'(PHASE_SLOT) + 5'(order[3 * layer +: 3]);
    add_command(OP_BEAT, {22'd0, 2'b11, solve_word});
  endfunction

  function automatic void add_east_solve(int first_slot, logic [7:0] op = OP_BEAT);
    logic [63:0] solve_word;

    solve_word = {13'd0, 40'd0, 6'd1, EAST_CARRIER, 2'd1};
    for (int layer = 0; layer < 8; layer++)
      solve_word[11 + 5 * layer +: 5] = 5'(first_slot + layer);
    add_command(op, {22'd0, 2'b11, solve_word});
  endfunction

  function automatic void add_setup(int subbands);
    add_set();
    add_reports();
    add_solve(subbands);
  endfunction

  function automatic void add_capture();
    add_command(OP_RING_CAPTURE, 88'(BENCH_CAPTURE));
  endfunction

  function automatic void add_expect(int low, int high);
    add_command(OP_EXPECT_OUTPUT_WAIT, {24'd0, 32'(high), 32'(low)});
  endfunction

  function automatic void add_phase();
    case_commands = command_count;
    case (test_name)
      // Every snapshot edge here falls in a held-off cycle, and the third after more than 65,535 of them
      "stall": begin
        add_setup(2);
        add_command(OP_WAIT_PHASE_BEATS, 6);
        add_command(OP_HOLD_OUTPUT, 1);
        add_capture();
        add_command(OP_IDLE, HOLD_CYCLES);
        add_capture();
        add_expect(HOLD_CYCLES, OUTPUT_WAIT_MAX);
        add_command(OP_IDLE, OUTPUT_WAIT_MAX + 1);
        add_capture();
        add_expect(OUTPUT_WAIT_MAX, OUTPUT_WAIT_MAX);
        add_capture();
        add_command(OP_HOLD_OUTPUT, 0);
        add_command(OP_WAIT_PHASE_BEATS, 2 * BLOCK_BEATS);
        add_command(OP_IDLE, BLOCK_BEATS);
        add_capture();
      end

      // A capture while the core is held in reset expires, and the count starts again from zero
      "core_reset": begin
        add_setup(2);
        add_command(OP_WAIT_PHASE_BEATS, 20);
        add_command(OP_HOLD_OUTPUT, 1);
        add_command(OP_IDLE, 40);
        add_capture();
        add_expect(1, OUTPUT_WAIT_MAX);
        add_command(OP_HOLD_OUTPUT, 0);
        add_command(OP_WAIT_PHASE_BEATS, BLOCK_BEATS + 20);
        add_command(OP_HOLD_OUTPUT, 1);
        add_command(OP_IDLE, 40);
        add_command(OP_RESET_LATER, {24'd0, 16'd1, 16'd0, 32'(CORE_HOLD_CYCLES)});
        add_capture();
        add_command(OP_RING_CAPTURE, 88'(1 << AT_RELEASE) | 88'(BENCH_CAPTURE));
        add_command(OP_HOLD_OUTPUT, 0);
        add_command(OP_WAIT_RING_SETTLE);
        add_setup(1);
        add_command(OP_WAIT_PHASE_BEATS, BLOCK_BEATS);
        add_command(OP_IDLE, BLOCK_BEATS);
        add_capture();

        // A beat offered as rst_n falls half a period before an edge is taken there and leaves east
        add_east_solve(0, OP_BEAT_AT_RESET);
        add_command(OP_CORE_RESET, 88'(1) << AT_HALF_PERIOD | 88'(SLICE_RESET_CYCLES));
        add_command(OP_WAIT_RING_SETTLE);

        // Two beats held in the slice by rpt_out_ready leave after a core reset. The hold outlasts
        // the port run edge, so rpt_in_ready must stay low there on the full slice.
        add_command(OP_HOLD_REPEAT, 1);
        add_east_solve(8);
        add_east_solve(16);
        add_command(OP_CORE_RESET, SLICE_RESET_CYCLES);
        add_command(OP_IDLE, PORT_RUN_EDGE + 4);
        add_command(OP_HOLD_REPEAT, 0);
        add_command(OP_WAIT_RING_SETTLE);

        // A capture taken half a ring cycle after rst_n falls expires, and the next one is answered
        add_command(OP_IDLE, 1);
        add_command(OP_RESET_LATER, {24'd0, 16'd1, 6'd0, 1'b1, 1'b0, 8'd0, 32'(EXPIRY_RESET_RING_CYCLES)});
        add_capture();
        add_command(OP_WAIT_RING_SETTLE);
        add_capture();

        // Both domains in reset clear the slice
        add_command(OP_HOLD_REPEAT, 1);
        add_east_solve(0);
        add_east_solve(8);
        add_command(OP_RESET_LATER, {24'd0, 16'd0, 6'd0, 1'b0, 1'b1, 8'd0, 32'd4});
        add_command(OP_CORE_RESET, SLICE_RESET_CYCLES);
        add_command(OP_HOLD_REPEAT, 0);
        add_command(OP_WAIT_RING_SETTLE);
      end

      // The ring reset drops an answer after the core has taken its snapshot
      "ring_reset": begin
        add_setup(1);
        add_command(OP_WAIT_PHASE_BEATS, 6);
        add_command(OP_HOLD_OUTPUT, 1);
        add_command(OP_IDLE, HOLD_CYCLES / 4);
        add_command(OP_CAPTURE_ONLY);
        add_command(OP_RING_RESET, {55'd0, 1'b1, 32'd2});
        add_capture();
        add_command(OP_IDLE, HOLD_CYCLES / 4);
        add_command(OP_HOLD_OUTPUT, 0);
        add_command(OP_WAIT_PHASE_BEATS, BLOCK_BEATS);
        add_command(OP_IDLE, BLOCK_BEATS);
        add_capture();
      end

      // Captures in the stream under random ready, every other one while it is held off
      "random": begin
        add_setup(4);
        for (int block = 0; block < 4; block++) begin
          add_command(OP_WAIT_PHASE_BEATS, 88'(block * BLOCK_BEATS + 8 + 12 * block));
          add_command(OP_HOLD_OUTPUT, 88'(block % 2));
          add_capture();
          add_command(OP_HOLD_OUTPUT, 0);
        end
        add_command(OP_WAIT_PHASE_BEATS, 4 * BLOCK_BEATS);
        add_command(OP_IDLE, BLOCK_BEATS);
        add_capture();
      end

      // One-cycle core resets stepped a cycle at a time across the end of a fill.
      // An operation left in the IDFT by the reset either fills a buffer of its own
      // or stays in the group writer, which then writes it into a group of layer 0
      // that the next fill does not rewrite. Either way the next block differs from
      // the one recorded before the sweep.
      "mid_reset": begin
        add_set();
        add_reports();
        add_command(OP_RECORD_BLOCK);
        add_solve(1, STALE_ORDER);
        add_command(OP_WAIT_PHASE_BEATS, BLOCK_BEATS);
        add_command(OP_REPEAT_BLOCK);
        for (int step = 0; step < STALE_RESET_STEPS; step++) begin
          add_solve(1, STALE_ORDER);
          add_command(OP_IDLE, 88'(STALE_RESET_FIRST + step));
          add_command(OP_CORE_RESET, 1);
          add_command(OP_WAIT_RING_SETTLE);
          add_reports();
          add_solve(1, STALE_ORDER);
          add_command(OP_WAIT_PHASE_BEATS, BLOCK_BEATS);
        end
        add_command(OP_IDLE, BLOCK_BEATS);
      end
      default: ;
    endcase
    if (command_count != case_commands)
      add_command(OP_END);
  endfunction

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
  bit        release_beat_pending = 1'b0;
  logic [95:0] release_beat = '0;
  bit        drop_pending = 1'b0;
  logic [7:0] drop_tag = '0;
  int        core_resets = 0;

  task automatic pull_rst_n(logic [7:0] tag);
    drop_tag = tag;
    drop_pending = 1'b1;
    rst_n = 1'b0;
    core_resets++;
  endtask

  // Reset edges fall between clock edges: assertion at 30% of the period, or at 50% with
  // at_half_period, release at 70%. A reset of zero cycles is a pulse that holds no clk edge.
  task automatic core_reset(int unsigned cycles, logic [7:0] tag, bit at_half_period = 1'b0);
    longint unsigned taken;
    enter_clk_domain();
    if (reset_beat_pending) begin
      rpt_in_valid = 1'b1;
      rpt_in_first = reset_beat[65];
      rpt_in_last = reset_beat[64];
      rpt_in_data = reset_beat[63:0];
    end else begin
      rpt_in_valid = 1'b0;
    end
    if (at_half_period)
      #((clk_period_ps / 2 - clk_hold_ps) * 1ps);
    else
      #((clk_period_ps * 3 / 10 - clk_hold_ps) * 1ps);
    pull_rst_n(tag);

    if (cycles == 0) begin
      #((clk_period_ps * 4 / 10) * 1ps);
      rst_n = 1'b1;
      next_clk();
      rpt_in_valid = 1'b0;
      reset_beat_pending = 1'b0;
      // Scan mode samples rst_n at the edges alone, so a pulse between them drops nothing
      if (scan_mode)
        drop_pending = 1'b0;
      return;
    end

    next_clk();
    rpt_in_valid = 1'b0;
    reset_beat_pending = 1'b0;
    repeat (cycles - 1)
      next_clk();
    #((clk_period_ps * 7 / 10 - clk_hold_ps) * 1ps);
    rst_n = 1'b1;
    clk_aligned = 1'b0;

    // Offered from the release on, so the first edge after it already sees the beat
    if (release_beat_pending) begin
      release_beat_pending = 1'b0;
      rpt_in_valid = 1'b1;
      rpt_in_first = release_beat[65];
      rpt_in_last = release_beat[64];
      rpt_in_data = release_beat[63:0];
      taken = rpt_in_taken;
      do
        next_clk();
      while (rpt_in_taken == taken);
    end
  endtask

  // A reset of either domain that runs beside the commands
  task automatic reset_later(logic [95:0] command);
    int unsigned cycles;
    int unsigned delay;
    cycles = command[31:0];
    delay = command[63:48];
    if (command[40]) begin
      repeat (delay)
        @(posedge ring_clk);
      #(RING_PERIOD_PS * 3 / 10 * 1ps);
      ring_rst_n = 1'b0;
      if (cycles == 0) begin
        #(RING_PERIOD_PS * 4 / 10 * 1ps);
      end else begin
        repeat (cycles)
          @(posedge ring_clk);
        #(RING_PERIOD_PS * 7 / 10 * 1ps);
      end
      ring_rst_n = 1'b1;
    end else if (command[ON_RING_CLK]) begin
      // Falls half a ring cycle before the next ring_clk edge and rises the given cycles after that edge
      repeat (delay)
        @(posedge ring_clk);
      #(RING_PERIOD_PS / 2 * 1ps);
      pull_rst_n(command[39:32]);
      #((cycles * RING_PERIOD_PS + RING_PERIOD_PS / 2) * 1ps);
      rst_n = 1'b1;
    end else begin
      repeat (delay)
        @(posedge clk);
      #(clk_period_ps * 3 / 10 * 1ps);
      pull_rst_n(command[39:32]);
      if (cycles == 0) begin
        #(clk_period_ps * 4 / 10 * 1ps);
      end else begin
        repeat (cycles)
          @(posedge clk);
        #(clk_period_ps * 7 / 10 * 1ps);
      end
      rst_n = 1'b1;
    end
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

  // With access_at_release the next ring command is driven at once, so the first edge after the release samples it
  task automatic ring_reset(int unsigned cycles, bit access_at_release);
    enter_ring_domain();
    #((RING_PERIOD_PS * 3 / 10 - RING_HOLD_PS) * 1ps);
    ring_rst_n = 1'b0;
    if (cycles == 0) begin
      #(RING_PERIOD_PS * 4 / 10 * 1ps);
    end else begin
      repeat (cycles)
        @(posedge ring_clk);
      #(RING_PERIOD_PS * 7 / 10 * 1ps);
    end
    ring_rst_n = 1'b1;
    if (access_at_release) begin
      ring_aligned = 1'b1;
      clk_aligned = 1'b0;
    end else begin
      repeat (RING_RUN_EDGE + 1)
        next_ring_clk();
    end
  endtask

  // OUTPUT WAIT COUNT
  // The bench counts wait cycles at the ports and tracks the range that their
  // total held at the core's last snapshot or reset. A capture must return the
  // waits from that range up to its earliest or latest possible snapshot edge.
  longint unsigned output_waits = 0;        // wait cycles that the core counts, since power-on
  longint unsigned wait_base_low = 0;       // output_waits at the last snapshot or core reset
  longint unsigned wait_base_high = 0;
  int   core_held_edges = 0;
  real  last_clk_time = 0.0;
  real  ring_edge_time = 0.0;
  bit   output_hold = 1'b0;                 // pc_out_ready held low by a phase
  bit   repeat_hold = 1'b0;                 // rpt_out_ready held low by a phase

  int   snapshots_taken = 0;
  bit   snapshot_open = 1'b0;               // the snapshot edge is still to come
  bit   snapshot_unchecked = 1'b0;
  real  snapshot_ring_time = 0.0;
  int   snapshot_edge = 0;                  // clk edges after the capture edge
  bit   snapshot_close = 1'b0;              // a clk edge fell on the capture edge
  bit   snapshot_ring_reset = 1'b0;         // the request may have been dropped before the core saw it
  int   snapshot_reset_edge = -1;           // first edge in core reset, -1 for none
  int   snapshot_held_edges = 0;
  longint unsigned snapshot_early = 0;      // output_waits before the earliest and the latest snapshot edge
  longint unsigned snapshot_late = 0;
  longint unsigned snapshot_reset_waits = 0;
  longint unsigned snapshot_base_low = 0;
  longint unsigned snapshot_base_high = 0;
  int   output_captures = 0;
  int   output_saturated = 0;

  // The core answers a capture unless it is in reset at a clk edge after the first ring cycle of
  // the timeout, and cannot answer one that finds it in reset at every edge up to the expiry
  localparam int ANSWERED = 0;
  localparam int EXPIRED = 1;
  localparam int EITHER = 2;
  int   capture_ring_edges = CAPTURE_EXPIRY_EDGE;   // ring_clk edges since the capture edge
  bit   capture_held_late = 1'b0;
  bit   capture_held_always = 1'b0;

  function automatic longint unsigned clamp_count(longint unsigned later, longint unsigned earlier);
    if (later <= earlier)
      return 0;
    return later - earlier > OUTPUT_WAIT_MAX ? OUTPUT_WAIT_MAX : later - earlier;
  endfunction

  task automatic start_snapshot();
    snapshots_taken++;
    snapshot_open = 1'b1;
    snapshot_unchecked = 1'b1;
    snapshot_ring_time = $realtime;
    snapshot_edge = 0;
    snapshot_close = last_clk_time == $realtime;
    snapshot_ring_reset = 1'b0;
    snapshot_reset_edge = -1;
    snapshot_held_edges = core_held_edges;
    snapshot_base_low = wait_base_low;
    snapshot_base_high = wait_base_high;
    capture_ring_edges = 0;
    capture_held_late = 1'b0;
    capture_held_always = 1'b1;
  endtask

  function automatic int capture_outcome();
    if (capture_held_always)
      return EXPIRED;
    return capture_held_late ? EITHER : ANSWERED;
  endfunction

  task automatic check_output_wait(int taken_before, logic [191:0] got, string label);
    longint unsigned value;
    longint unsigned low;
    longint unsigned high;
    if (snapshots_taken == taken_before)
      return;
    snapshot_unchecked = 1'b0;
    output_captures++;
    value = 64'(got[8 * OUTPUT_WAIT_BYTE +: 16]);
    if (value == OUTPUT_WAIT_MAX)
      output_saturated++;
    low = clamp_count(snapshot_early, snapshot_base_high);
    high = clamp_count(snapshot_late, snapshot_base_low);

    // A core reset can drop the answer, and before the snapshot edge it also leaves only the waits after it
    if (snapshot_reset_edge >= 0) begin
      low = 0;
      if (snapshot_reset_edge <= SNAPSHOT_EARLY_EDGE - int'(snapshot_close))
        high = clamp_count(output_waits, snapshot_reset_waits);
    end
    if (verbose)
      $display("%s: output wait count %0d, %0d to %0d", label, value, low, high);
    if (value < low || value > high) begin
      fail($sformatf("%s: output wait count %0d, expected %0d to %0d from %0d wait cycles seen", label, value,
                     low, high, output_waits));
      return;
    end

    // Below saturation the answer fixes the total at the snapshot, unless a core reset has restarted it since
    if (value < OUTPUT_WAIT_MAX && core_held_edges == snapshot_held_edges) begin
      if (snapshot_base_low + value > wait_base_low)
        wait_base_low = snapshot_base_low + value;
      if (snapshot_base_high + value < wait_base_high)
        wait_base_high = snapshot_base_high + value;
    end
  endtask

  // STATUS CAPTURE
  logic [7:0] capture_bytes [SEGMENT_BYTES];
  logic [7:0] last_status [SEGMENT_BYTES];
  int  capture_count = 0;
  bit  capture_collecting = 1'b0;
  int  captures_checked = 0;
  bit  status_seen = 1'b0;

  // LANES FIELD
  // The case files hold LANES in byte 8 of every capture that the core takes, so byte 8 of one
  // that it may not have answered is taken out of their comparison and judged here. An answered
  // bench capture must read what the answered case captures of the run read.
  int  lanes_seen = -1;
  int  lanes_answered = 0;
  int  lanes_expired = 0;
  int  lanes_either = 0;

  task automatic check_lanes(int outcome, logic [191:0] got, string label);
    logic [7:0] lanes;
    logic [63:0] core_fields;
    lanes = got[8 * STATUS_LANES_BYTE +: 8];
    core_fields = {got[87:72], got[63:24], got[15:8]};     // bytes 9-10, 3-7 and 1
    if (outcome == EXPIRED) begin
      lanes_expired++;
      if (lanes !== 8'h00 || core_fields !== '0)
        fail($sformatf("%s: expired with the core in reset, byte 8 %02h and bytes 1, 3-7, 9-10 %016h, expected 0",
                       label, lanes, core_fields));
      return;
    end
    if (lanes_seen < 0) begin
      fail($sformatf("%s: byte 8 %02h cannot be judged, since no answered case capture came before it", label, lanes));
      return;
    end
    if (outcome == ANSWERED) begin
      lanes_answered++;
      if (lanes !== 8'(lanes_seen))
        fail($sformatf("%s: byte 8 %02h, expected %02h in an answered capture", label, lanes, lanes_seen));
    end else begin
      lanes_either++;
      if (lanes !== 8'h00 && lanes !== 8'(lanes_seen))
        fail($sformatf("%s: byte 8 %02h, expected 0 or %02h, since the core was in reset during the capture", label,
                       lanes, lanes_seen));
      else if (lanes === 8'h00 && core_fields !== '0)
        fail($sformatf("%s: byte 8 is 0 as in an expired capture, but bytes 1, 3-7, 9-10 read %016h", label,
                       core_fields));
    end
  endtask

  // An index below 0 has no entry in the status file
  task automatic capture_status(int index, bit at_once = 1'b0);
    logic [191:0] got;
    int taken_before;
    string label;
    bit taken;
    int outcome;
    int entry;
    taken_before = snapshots_taken;
    label = index < 0 ? "bench capture" : $sformatf("capture %0d", index);
    if (at_once) begin
      // Driven at once, so that the next ring_clk edge takes it, unless that edge is now
      if ($realtime == ring_edge_time || $realtime - ring_edge_time >= (RING_PERIOD_PS - 1) * 1ps)
        #(RING_HOLD_PS * 1ps);
      rpt_in_valid = 1'b0;
      ring_in_capture = 1'b1;
      next_ring_clk();
      ring_in_capture = 1'b0;
    end else begin
      ring_cycle(1'b0, 1'b0, 1'b1, 8'h00);
    end
    idle_ring(10);
    capture_count = 0;
    capture_collecting = 1'b1;
    repeat (SEGMENT_BYTES)
      ring_cycle(1'b1, 1'b0, 1'b0, 8'h00);
    idle_ring(2);
    capture_collecting = 1'b0;
    if (capture_count != SEGMENT_BYTES) begin
      fail($sformatf("%s: %0d bytes left the segment, not %0d", label, capture_count, SEGMENT_BYTES));
      return;
    end

    // Byte 23 leaves first
    for (int k = 0; k < SEGMENT_BYTES; k++) begin
      got[8 * k +: 8] = capture_bytes[SEGMENT_BYTES - 1 - k];
      last_status[k] = capture_bytes[SEGMENT_BYTES - 1 - k];
    end
    status_seen = 1'b1;
    captures_checked++;
    check_output_wait(taken_before, got, label);
    taken = snapshots_taken != taken_before && !snapshot_ring_reset;
    outcome = capture_outcome();
    if (taken && (index < 0 || outcome != ANSWERED))
      check_lanes(outcome, got, label);
    if (index < 0) begin
      if (snapshots_taken != taken_before && (got[7:0] !== 8'h5A || got[191:88] !== '0))
        fail($sformatf("%s: byte 0 %02h, bytes 23-11 %026h, expected 5a and 0", label, got[7:0], got[191:88]));
      return;
    end
    if (index >= SECTION_CAPTURES || section >= sections) begin
      fail($sformatf("capture index %0d beyond the status entries of a section, or after the last section", index));
      return;
    end
    entry = section_status[section] + index;
    if (taken && outcome != ANSWERED)
      status_mask[entry][8 * STATUS_LANES_BYTE +: 8] = 8'h00;
    check_case_capture(entry, got);
    if (taken && outcome == ANSWERED && status_mask[entry][8 * STATUS_LANES_BYTE +: 8] == 8'hFF)
      lanes_seen = int'(got[8 * STATUS_LANES_BYTE +: 8]);
  endtask

  // Bytes 9 and 10 are checked against the waits seen, not against the file
  task automatic check_case_capture(int index, logic [191:0] got);
    for (int k = 0; k < SEGMENT_BYTES; k++)
      if (k != OUTPUT_WAIT_BYTE && k != OUTPUT_WAIT_BYTE + 1 &&
          ((got[8 * k +: 8] ^ status_value[index][8 * k +: 8]) & status_mask[index][8 * k +: 8]) !== 8'h00)
        fail($sformatf("capture %0d byte %0d: got %02h, expected %02h under mask %02h", index, k,
                       got[8 * k +: 8], status_value[index][8 * k +: 8], status_mask[index][8 * k +: 8]));
  endtask

  function automatic int output_wait_status();
    return int'({last_status[OUTPUT_WAIT_BYTE + 1], last_status[OUTPUT_WAIT_BYTE]});
  endfunction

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
  bit  phase_running = 1'b0;               // beats after the case are counted, not compared
  int  phase_beats = 0;

  // Phase blocks are compared only with a block recorded earlier in the run
  logic [132:0] reference_block [BLOCK_BEATS];
  int  reference_first = -1;               // phase beat that starts the recorded block
  int  reference_recorded = 0;
  bit  reference_compare = 1'b0;           // one block after each core reset must repeat it
  int  reference_beats = 0;
  int  reference_wrong = 0;

  function automatic int max_magnitude(int peak, logic signed [15:0] part);
    int magnitude;
    magnitude = part < 0 ? -int'(part) : int'(part);
    return magnitude > peak ? magnitude : peak;
  endfunction

  task automatic check_phase_beat();
    logic [132:0] beat;
    beat = {pc_out_last, pc_out_exp, pc_out_data};
    if (reference_first >= 0 && phase_beats >= reference_first && phase_beats - reference_first < BLOCK_BEATS) begin
      reference_block[phase_beats - reference_first] = beat;
      reference_recorded++;
    end
    if (!reference_compare)
      return;
    reference_beats++;
    if (phase_beats >= BLOCK_BEATS) begin
      if (phase_beats == BLOCK_BEATS)
        fail("phase block beyond the one solved since the last core reset");
    end else if (beat !== reference_block[phase_beats]) begin
      if (!block_failed)
        fail($sformatf("phase beat %0d: got last %0b exp %0d data %032h, expected last %0b exp %0d data %032h from the recorded block",
                       phase_beats, pc_out_last, pc_out_exp, pc_out_data, reference_block[phase_beats][132],
                       reference_block[phase_beats][131:128], reference_block[phase_beats][127:0]));
      block_failed = 1'b1;
      reference_wrong++;
    end
  endtask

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

    if (phase_running) begin
      check_phase_beat();
      phase_beats++;
    end else if (expect_index >= section_limit()) begin
      fail($sformatf("precoder beat %0d beyond the %0d expected", pc_beats, section_limit()));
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
    while (expect_index < section_limit() &&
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
  // Reset state of this edge, as the design's synchronizer sees it. A fall of
  // rst_n clears the synchronizer at once, so a pulse between two edges counts.
  bit   core_fell = 1'b0;                 // rst_n fell since the last edge
  bit   core_reset_edge = 1'b0;           // the core is cleared at this edge
  bit   port_reset_edge = 1'b0;           // the handshake flops are cleared at this edge
  bit   port_was_reset = 1'b0;            // the same for the previous edge
  int   release_edge = -1;                // k at the k-th edge after rst_n rose, 0 in reset, -1 long after

  bit   rpt_hold = 1'b0;
  int   rpt_refused = 0;                  // cycles with a refused beat
  int   pc_refused = 0;
  logic [65:0] rpt_held = '0;
  bit   pc_hold = 1'b0;
  logic [132:0] pc_held = '0;
  int   exact_releases = 0;
  int   port_run_edge = PORT_RUN_EDGE;

  // The repeat slice is cleared only with both domains in reset, one edge after the core's
  // reset and the ring domain's, passed through two clk flops, are both seen low
  bit   ring_domain_first = 1'b1;         // the ring reset synchronizer, as the design has it
  bit   ring_domain_second = 1'b1;
  bit   ring_seen_first = 1'b1;           // its level through two clk flops
  bit   ring_seen_second = 1'b1;
  bit   stream_was_held = 1'b0;           // both domains in reset at the previous edge
  bit   slice_clear_edge = 1'b0;          // the slice's entries are cleared at this edge
  bit   slice_was_full = 1'b0;            // two beats refused at the previous edge
  bit   stream_ready_for_checks = 1'b0;   // the power-on reset has cleared the slice
  int   reset_edge_beats = 0;             // beats taken at the first edge of a core reset
  int   slice_carried = 0;                // beats in the slice after the first edge of a core reset
  int   slice_cleared = 0;
  int   repeat_lost = 0;                  // beats dropped by the slice, each one an error

  always @(negedge rst_n)
    core_fell = 1'b1;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_domain_first <= 1'b0;
      ring_domain_second <= 1'b0;
    end else begin
      ring_domain_first <= 1'b1;
      ring_domain_second <= ring_domain_first;
    end
  end

  // Scan mode takes the ring reset straight from the pin
  always @(posedge clk) begin
    ring_seen_first <= scan_mode ? ring_rst_n : ring_domain_second;
    ring_seen_second <= ring_seen_first;
  end

  task automatic track_core_reset();
    port_was_reset = port_reset_edge;
    if (scan_mode)
      core_fell = 1'b0;
    core_reset_edge = !rst_n || core_fell;
    if (!rst_n)
      release_edge = 0;
    else if (core_fell)
      release_edge = 1;
    else if (release_edge >= 0 && release_edge <= port_run_edge)
      release_edge++;
    else
      release_edge = -1;
    core_fell = 1'b0;
    port_reset_edge = core_reset_edge || (release_edge >= 1 && release_edge < port_run_edge);
    track_stream_reset();
  endtask

  // Called before this edge's updates, so ring_seen_second is the level after the last edge
  task automatic track_stream_reset();
    bit ring_held;
    ring_held = !ring_seen_second;
    slice_clear_edge = stream_was_held;
    stream_was_held = ring_held && core_held();
  endtask

  function automatic bit core_held();
    return core_reset_edge || (release_edge >= 1 && release_edge < (scan_mode ? SCAN_RUN_EDGE : CORE_RUN_EDGE));
  endfunction

  // Before the wait cycle of this edge is counted, so that a snapshot here leaves it to the next capture
  task automatic track_output_wait();
    bit held;
    held = core_held();
    if (capture_ring_edges < CAPTURE_EXPIRY_EDGE) begin
      if (!held)
        capture_held_always = 1'b0;
      else if (capture_ring_edges >= 1)
        capture_held_late = 1'b1;
    end
    if (snapshot_unchecked) begin
      if ($realtime == snapshot_ring_time)
        snapshot_close = 1'b1;
      else
        snapshot_edge++;
      if (held && snapshot_reset_edge < 0) begin
        snapshot_reset_edge = snapshot_edge;
        snapshot_reset_waits = output_waits;
      end
      if (snapshot_open && snapshot_edge == SNAPSHOT_EARLY_EDGE - int'(snapshot_close))
        snapshot_early = output_waits;
      if (snapshot_open && snapshot_edge == SNAPSHOT_LATE_EDGE) begin
        snapshot_late = output_waits;
        snapshot_open = 1'b0;
        if (snapshot_reset_edge < 0) begin
          wait_base_low = snapshot_ring_reset ? snapshot_base_low : snapshot_early;
          wait_base_high = snapshot_late;
        end
      end
    end

    if (held) begin
      core_held_edges++;
      wait_base_low = output_waits;
      wait_base_high = output_waits;
    end else if (pc_out_valid === 1'b1 && pc_out_ready === 1'b0) begin
      output_waits++;
    end
    last_clk_time = $realtime;
  endtask

  // Beats that the slice has dropped are reported once, so that the beats after them are still compared
  task automatic lose_repeat_beats();
    if (rpt_out_valid === 1'b0 && repeat_queue.size() != 0) begin
      repeat_lost += repeat_queue.size();
      repeat_queue.delete();
    end
  endtask

  task automatic check_clk_edge();
    bit slice_beats;
    bit slice_full;

    // X on the outputs; rpt_out only once the power-on reset has cleared the slice
    if ($isunknown({rpt_in_ready, pc_out_valid}) || (stream_ready_for_checks && $isunknown(rpt_out_valid)))
      fail("X on rpt_in_ready, rpt_out_valid or pc_out_valid");
    if (stream_ready_for_checks && rpt_out_valid && $isunknown({rpt_out_first, rpt_out_last, rpt_out_data}))
      fail("X on a valid rpt_out beat");
    if (pc_out_valid && $isunknown({pc_out_last, pc_out_exp, pc_out_data}))
      fail("X on a valid pc_out beat");

    // No beat taken and no subband offered while the flops behind the ports are in reset, and rpt_in_ready
    // back at an exact edge unless the slice is full. The slice keeps its beats through a core reset
    // alone, so rpt_out_valid is high there exactly while it holds one.
    slice_beats = repeat_queue.size() != 0;
    slice_full = repeat_queue.size() >= 2 && rpt_out_ready !== 1'b1;
    if (port_was_reset && (rpt_in_ready !== 1'b0 || pc_out_valid !== 1'b0 ||
                           (stream_ready_for_checks && rpt_out_valid !== slice_beats))) begin
      fail($sformatf("core reset, edge %0d after release: rpt_in_ready %b rpt_out_valid %b pc_out_valid %b, expected 0 %b 0 with %0d beats in the repeat slice",
                     release_edge, rpt_in_ready, rpt_out_valid, pc_out_valid, slice_beats, repeat_queue.size()));
      lose_repeat_beats();
    end
    if (release_edge == port_run_edge + 1) begin
      exact_releases++;
      if (rpt_in_ready !== !slice_was_full || rpt_out_valid !== slice_beats || pc_out_valid !== 1'b0) begin
        fail($sformatf("core reset, edge %0d after release: rpt_in_ready %b rpt_out_valid %b pc_out_valid %b, expected %b %b 0 with %0d beats in the repeat slice",
                       release_edge, rpt_in_ready, rpt_out_valid, pc_out_valid, !slice_was_full, slice_beats,
                       repeat_queue.size()));
        lose_repeat_beats();
      end
    end
    slice_was_full = slice_full;

    // Refused beats are held
    if (rpt_hold && (rpt_out_valid !== 1'b1 || {rpt_out_first, rpt_out_last, rpt_out_data} !== rpt_held))
      fail("rpt_out changed while refused");
    if (pc_hold && (pc_out_valid !== 1'b1 || {pc_out_last, pc_out_exp, pc_out_data} !== pc_held))
      fail("pc_out changed while refused");
    rpt_hold = stream_ready_for_checks && !slice_clear_edge && rpt_out_valid && !rpt_out_ready;
    rpt_refused += rpt_hold;
    rpt_held = {rpt_out_first, rpt_out_last, rpt_out_data};
    pc_hold = !port_reset_edge && pc_out_valid && !pc_out_ready;
    pc_refused += pc_hold;
    pc_held = {pc_out_last, pc_out_exp, pc_out_data};

    // Transfers, a beat taken at the first edge of a core reset included
    if (stream_ready_for_checks && rpt_out_valid === 1'b1 && rpt_out_ready)
      check_repeat_beat();
    if (pc_out_valid === 1'b1 && pc_out_ready)
      check_pc_beat();
    if (rpt_in_valid && rpt_in_ready === 1'b1) begin
      rpt_in_taken++;
      repeat_queue.push_back({rpt_in_first, rpt_in_last, rpt_in_data});
      if (core_reset_edge)
        reset_edge_beats++;
    end
    if (core_reset_edge && !port_was_reset)
      slice_carried += repeat_queue.size();

    // The slice's entries are lost only with both domains in reset
    if (slice_clear_edge) begin
      slice_cleared += repeat_queue.size();
      repeat_queue.delete();
      repeat_position = 0;
      stream_ready_for_checks = 1'b1;
    end

    // Beats in the core are lost at a core reset
    if (core_reset_edge) begin
      phase_beats = 0;
      if (drop_pending)
        drop_expected();
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    track_core_reset();
    // Nothing is judged before the power-on reset has acted
    if (core_ready_for_checks) begin
      check_clk_edge();
      track_output_wait();
    end
  end

  // RING DOMAIN MONITOR
  logic [7:0] segment [SEGMENT_BYTES];     // expected segment contents
  bit   segment_known [SEGMENT_BYTES];
  logic [7:0] out_byte = '0;
  bit   out_byte_known = 1'b0;
  logic previous_valid = 1'b0;
  logic previous_load = 1'b0;
  logic previous_capture = 1'b0;
  bit   ring_fell = 1'b0;
  int   ring_release_edge = -1;            // as release_edge, for ring_rst_n
  int   ring_inputs_ignored = 0;

  always @(negedge ring_rst_n) begin
    ring_fell = 1'b1;
    if (snapshot_open)
      snapshot_ring_reset = 1'b1;
  end

  always @(posedge ring_clk) begin
    bit ring_reset_edge;
    int run_edge;
    run_edge = scan_mode ? SCAN_RUN_EDGE : RING_RUN_EDGE;
    if (scan_mode)
      ring_fell = 1'b0;
    if (!ring_rst_n)
      ring_release_edge = 0;
    else if (ring_fell)
      ring_release_edge = 1;
    else if (ring_release_edge >= 0 && ring_release_edge < run_edge)
      ring_release_edge++;
    else
      ring_release_edge = -1;
    ring_reset_edge = !ring_rst_n || ring_fell || (ring_release_edge >= 1 && ring_release_edge < run_edge);
    ring_fell = 1'b0;
    ring_edge_time = $realtime;
    if (capture_ring_edges < CAPTURE_EXPIRY_EDGE)
      capture_ring_edges++;
    if (ring_ready_for_checks && !ring_reset_edge && ring_in_capture)
      start_snapshot();

    // ring_out follows ring_in by one cycle, and is low after an edge in reset
    if (ring_ready_for_checks) begin
      if ($isunknown({ring_out_valid, ring_out_load, ring_out_capture}))
        fail("X on ring_out_valid, ring_out_load or ring_out_capture");
      else if ({ring_out_valid, ring_out_load, ring_out_capture} !== {previous_valid, previous_load, previous_capture})
        fail($sformatf("ring_out valid/load/capture %b%b%b, expected %b%b%b (ring reset edge %0d)",
                       ring_out_valid, ring_out_load, ring_out_capture, previous_valid, previous_load, previous_capture,
                       ring_release_edge));
      if (ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_data))
          fail("X on a valid ring_out byte");
        if (out_byte_known && ring_out_data !== out_byte)
          fail($sformatf("ring_out_data %02h, expected %02h from the segment", ring_out_data, out_byte));
        if (capture_collecting && capture_count < SEGMENT_BYTES)
          capture_bytes[capture_count++] = ring_out_data;
      end
    end

    // In reset the segment is cleared and every ring input is ignored
    if (ring_reset_edge) begin
      if (ring_in_valid || ring_in_load || ring_in_capture)
        ring_inputs_ignored++;
      for (int k = 0; k < SEGMENT_BYTES; k++) begin
        segment[k] = 8'h00;
        segment_known[k] = 1'b1;
      end
      previous_valid = 1'b0;
      previous_load = 1'b0;
      previous_capture = 1'b0;
    end else begin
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
      if (output_hold)
        pc_out_ready = 1'b0;
      if (repeat_hold)
        rpt_out_ready = 1'b0;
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
        OP_BEAT, OP_BEAT_AT_RESET, OP_BEAT_AT_RELEASE, OP_CUT: clk_cycles += 20;
        OP_IDLE: clk_cycles += 64'(command[31:0]);
        OP_CORE_RESET: clk_cycles += 64'(command[31:0]) + 40;
        OP_RING_BYTE, OP_RING_LOAD: ring_cycles += 2;
        OP_RING_RESET: ring_cycles += 64'(command[31:0]) + 10;
        OP_RESET_LATER: clk_cycles += 64'(command[31:0]) * (command[ON_RING_CLK] ? 9 : 1) +
                                      64'(command[63:48]) * (command[40] || command[ON_RING_CLK] ? 9 : 1) + 40;
        OP_RING_CAPTURE, OP_WAIT_RING_SETTLE, OP_CAPTURE_ONLY: ring_cycles += 50;
        OP_WAIT_PHASE_BEATS: clk_cycles += CYCLES_PER_BLOCK;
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
          while (expect_index < section_limit())
            next_clk();
          if (section < sections)
            section++;
          section_first_beat = expect_index;
          section_first_block = blocks_consumed;
          if (section < sections && verbose)
            $display("section %0d %s starts at cycle %0d", section, section_name[section], cycle);
          if (section == sections && current_command + 1 < command_count)
            phase_running = 1'b1;
        end
        OP_BEAT:
          offer_beat(command);
        OP_RING_BYTE:
          ring_cycle(1'b1, 1'b0, 1'b0, command[7:0]);
        OP_RING_LOAD:
          ring_cycle(1'b0, 1'b1, 1'b0, 8'h00);
        OP_RING_CAPTURE: begin
          if (command[AT_RELEASE])
            wait (rst_n === 1'b1);
          capture_status(command[15:0] == BENCH_CAPTURE ? -1 : int'(command[15:0]), command[AT_RELEASE]);
        end
        OP_IDLE:
          idle_clk(command[31:0]);
        OP_WAIT_BLOCKS: begin
          idle_clk(1);
          while (blocks_consumed < section_first_block + int'(command[31:0]))
            next_clk();
        end
        OP_CORE_RESET:
          core_reset(command[31:0], command[39:32], command[AT_HALF_PERIOD]);
        OP_RING_RESET:
          ring_reset(command[31:0], command[32]);
        OP_WAIT_RING_SETTLE:
          idle_ring(40);
        OP_CUT:
          idle_clk(1);
        OP_BEAT_AT_RESET: begin
          reset_beat = command;
          reset_beat_pending = 1'b1;
        end
        OP_BEAT_AT_RELEASE: begin
          release_beat = command;
          release_beat_pending = 1'b1;
        end
        OP_WAIT_BEATS: begin
          idle_clk(1);
          while (expect_index < section_first_beat + int'(command[31:0]))
            next_clk();
        end
        OP_SCAN_MODE: begin
          enter_clk_domain();
          scan_mode = command[0];
          port_run_edge = scan_mode ? SCAN_RUN_EDGE : PORT_RUN_EDGE;
        end
        OP_RESET_LATER: begin
          automatic logic [95:0] later = command;
          fork
            reset_later(later);
          join_none
        end
        OP_HOLD_OUTPUT: begin
          idle_clk(0);
          output_hold = command[0];
          pc_out_ready = !command[0];
        end
        OP_HOLD_REPEAT: begin
          idle_clk(0);
          repeat_hold = command[0];
          rpt_out_ready = !command[0];
        end
        OP_WAIT_PHASE_BEATS: begin
          idle_clk(1);
          while (phase_beats < int'(command[31:0]))
            next_clk();
        end
        OP_EXPECT_OUTPUT_WAIT:
          if (output_wait_status() < int'(command[31:0]) || output_wait_status() > int'(command[63:32]))
            fail($sformatf("output wait count %0d, expected %0d to %0d after the output was held off",
                           output_wait_status(), command[31:0], command[63:32]));
        OP_CAPTURE_ONLY: begin
          ring_cycle(1'b0, 1'b0, 1'b1, 8'h00);
          idle_ring(1);
        end
        OP_RECORD_BLOCK: begin
          reference_first = phase_beats;
          reference_recorded = 0;
        end
        OP_REPEAT_BLOCK: begin
          if (reference_recorded != BLOCK_BEATS)
            fail($sformatf("recorded block holds %0d beats, not %0d", reference_recorded, BLOCK_BEATS));
          reference_first = -1;
          reference_compare = 1'b1;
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
    if (reset_beat_pending || release_beat_pending)
      fail("BEAT_AT_RESET or BEAT_AT_RELEASE with no CORE_RESET after it");

    if (test_name == "workload") begin
      if (last_beats > 1)
        $display("FIGURE subband_cycles %0.1f", real'(final_last_cycle - first_last_cycle) / (last_beats - 1));
      if (status_seen) begin
        $display("FIGURE lanes %0d", last_status[8]);
        $display("FIGURE solver_wait_cycles %0d", {last_status[7], last_status[6]});
      end
    end

    $display("SUMMARY test %s: %0d commands, %0d beats accepted, %0d repeated, %0d precoder beats (%0d wrong), %0d blocks received, %0d dropped, %0d captures, %0d core resets",
             test_name, case_commands, rpt_in_taken, beats_repeated, pc_beats, wrong_beats, blocks_received,
             blocks_dropped, captures_checked, core_resets);
    $display("SUMMARY refused cycles: rpt_out %0d, pc_out %0d; %0d releases timed; %0d ring inputs in reset; %0d errors",
             rpt_refused, pc_refused, exact_releases, ring_inputs_ignored, errors);
    $display("SUMMARY output waits: %0d cycles seen, %0d captures checked against them, %0d saturated; %0d phase commands",
             output_waits, output_captures, output_saturated, command_count - case_commands);
    if (sections > 1)
      $display("SUMMARY %0d sections, the case and %0d replayed after it; the last one started was %0d",
               sections, sections - 1, section < sections ? section : sections - 1);
    if (reference_compare)
      $display("SUMMARY recorded block: %0d phase beats compared with it, %0d wrong", reference_beats, reference_wrong);
    $display("SUMMARY repeat slice: %0d beats taken at the first edge of a core reset, %0d held in the slice through one, %0d cleared with both domains in reset, %0d lost",
             reset_edge_beats, slice_carried, slice_cleared, repeat_lost);
    $display("SUMMARY lanes field: %0d answered captures checked, %0d expired at 0, %0d met a core reset",
             lanes_answered, lanes_expired, lanes_either);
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
    add_phase();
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
