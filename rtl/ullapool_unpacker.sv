// Report unpacker: message framing, acceptance checks, coefficient conversion and solve commands.
module ullapool_unpacker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BEATS FROM THE SLICE
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [63:0] beat_data,
  output logic        unpacker_hold,

  // CONFIGURATION
  input  logic        cfg_valid,
  input  logic [2:0]  cfg_carrier,

  // COEFFICIENT STORE
  output logic        cs_write_valid,
  output logic [8:0]  cs_write_address,
  output logic [63:0] cs_write_data,
  input  logic        cs_write_ready,

  // SLOTS AND QUEUE
  output logic        slot_clear,
  output logic [4:0]  slot_clear_index,
  output logic        slot_set,
  output logic [4:0]  slot_set_index,
  input  logic [31:0] slot_valid,
  input  logic [31:0] slot_locked,
  input  logic [1:0]  queue_count,
  output logic        solve_push,
  output logic [39:0] solve_push_slots,
  output logic [5:0]  solve_push_count,

  // FLAG PULSES
  output logic        flag_framing,
  output logic        flag_format,
  output logic        flag_locked,
  output logic        flag_solve
);

  // The hold rises at three beats, counting the arriving beat but not a
  // leaving one. Two more can arrive after a low hold (one the slice has
  // taken, one on the ready it gives next), so four entries never overflow,
  // and discarded beats pass at one a cycle with the hold low.
  localparam int BUFFER_DEPTH = 4;

  // A word is issued only while fewer than WRITE_DEPTH words are in the
  // conversion pipeline and the write buffer, so the pipeline never stalls
  // when the IDFT takes the SRAM. The count does not see the word leaving in
  // the same cycle, so a word a cycle needs two more than the pipeline stages.
  localparam int CONVERT_STAGES = 3;
  localparam int WRITE_DEPTH    = CONVERT_STAGES + 2;

  typedef enum logic [2:0] {
    STATE_SEEK,         // after reset, until a first beat
    STATE_IDLE,         // no open message
    STATE_OPEN,         // open message that is not converted
    STATE_CONVERT,      // clean report, words being issued
    STATE_FINISH        // last word issued, waiting for the store
  } state_t;

  // HEADER CHECKS ON ARRIVAL
  // Checks that depend on the beat alone are made as it enters the buffer
  logic [5:0] bitmap_count;
  logic       report_format_ok;
  logic       solve_format_ok;
  logic       slots_repeated;
  logic       arriving_header_ok;

  always_comb begin
    logic [2:0] nibble_count [8];
    for (int n = 0; n < 8; n++) begin
      nibble_count[n] = 3'(beat_data[32+4*n]) + 3'(beat_data[33+4*n])
                      + 3'(beat_data[34+4*n]) + 3'(beat_data[35+4*n]);
    end
    bitmap_count = '0;
    for (int n = 0; n < 8; n++)
      bitmap_count = bitmap_count + 6'(nibble_count[n]);
  end

  always_comb begin
    slots_repeated = 1'b0;
    for (int l = 0; l < 8; l++) begin
      for (int m = l + 1; m < 8; m++) begin
        if (beat_data[11+5*l +: 5] == beat_data[11+5*m +: 5])
          slots_repeated = 1'b1;
      end
    end
  end

  assign report_format_ok = beat_data[12:10] == 3'(beat_data[14:13]) + 3'd2
                         && bitmap_count == 6'd8
                         && beat_data[25:24] <= beat_data[14:13];

  assign solve_format_ok = beat_data[10:5] != 6'd0
                        && beat_data[10:5] <= 6'd38
                        && !slots_repeated;

  always_comb begin
    case (beat_data[1:0])
      2'd0:    arriving_header_ok = report_format_ok;
      2'd1:    arriving_header_ok = solve_format_ok;
      default: arriving_header_ok = 1'b0;
    endcase
  end

  // CARRIER MATCH ON ARRIVAL
  // A beat can wait in the buffer for as long as the output stalls, across a change of the
  // shadow set, so it keeps the match with the set that stood when it arrived.
  logic arriving_acting;

  assign arriving_acting = cfg_valid && beat_data[4:2] == cfg_carrier;

  // BEAT BUFFER
  logic [63:0] entry_data       [BUFFER_DEPTH];
  logic        entry_first      [BUFFER_DEPTH];
  logic        entry_last       [BUFFER_DEPTH];
  logic        entry_header_ok  [BUFFER_DEPTH];
  logic        entry_configured [BUFFER_DEPTH];
  logic        entry_acting     [BUFFER_DEPTH];
  logic [1:0]  buffer_write_pointer;
  logic [1:0]  buffer_read_pointer;
  logic [2:0]  buffer_count;
  logic        pop;

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_entry
    logic entry_clk;

    ullapool_clock_gate u_gate (
      .clk      (clk),
      .enable   (beat_valid && buffer_write_pointer == 2'(e)),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [63:0] stored_data;
    logic        stored_first;
    logic        stored_last;
    logic        stored_header_ok;
    logic        stored_configured;
    logic        stored_acting;

    always_ff @(posedge entry_clk) begin
      stored_data       <= beat_data;
      stored_first      <= beat_first;
      stored_last       <= beat_last;
      stored_header_ok  <= arriving_header_ok;
      stored_configured <= cfg_valid;
      stored_acting     <= arriving_acting;
    end

    assign entry_data[e]       = stored_data;
    assign entry_first[e]      = stored_first;
    assign entry_last[e]       = stored_last;
    assign entry_header_ok[e]  = stored_header_ok;
    assign entry_configured[e] = stored_configured;
    assign entry_acting[e]     = stored_acting;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer  <= '0;
      buffer_count         <= '0;
    end else begin
      buffer_write_pointer <= buffer_write_pointer + 2'(beat_valid);
      buffer_read_pointer  <= buffer_read_pointer + 2'(pop);
      buffer_count         <= buffer_count + 3'(beat_valid) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(beat_valid && buffer_count == 3'(BUFFER_DEPTH)));
  end

  // HOLD
  // Two waiting solves hold the stream as well as a full buffer
  assign unpacker_hold = 3'(buffer_count) + 3'(beat_valid) > 3'd2 || queue_count == 2'd2;

  // HEAD OF THE BUFFER
  logic        head_valid;
  logic        head_first;
  logic        head_last;
  logic        head_header_ok;
  logic        head_configured;
  logic [63:0] head_data;
  logic        next_valid;
  logic [6:0]  next_field;

  assign head_valid      = buffer_count != 3'd0;
  assign head_first      = entry_first[buffer_read_pointer];
  assign head_last       = entry_last[buffer_read_pointer];
  assign head_header_ok  = entry_header_ok[buffer_read_pointer];
  assign head_configured = entry_configured[buffer_read_pointer];
  assign head_data       = entry_data[buffer_read_pointer];
  assign next_valid      = buffer_count >= 3'd2;
  assign next_field      = entry_data[buffer_read_pointer + 2'd1][6:0];

  // HEADER FIELDS
  logic [1:0]  header_type;
  logic [4:0]  header_slot;
  logic        header_acting;
  logic        header_expected_known;
  logic [2:0]  header_expected;
  logic        header_closes;
  logic        header_framing;
  logic        header_slots_valid;

  assign header_type   = head_data[1:0];
  assign header_slot   = head_data[9:5];
  assign header_acting = entry_acting[buffer_read_pointer];

  // Types 2 and 3 have no beat count, a solve command has one beat
  assign header_expected_known = !header_type[1];
  assign header_expected       = header_type[0] ? 3'd1 : head_data[12:10];

  // The header alone can close its message, by its last flag or its count
  assign header_closes  = head_last || (header_expected_known && header_expected <= 3'd1);
  assign header_framing = header_expected_known
                       && (head_last ? header_expected != 3'd1 : header_expected <= 3'd1);

  always_comb begin
    header_slots_valid = 1'b1;
    for (int l = 0; l < 8; l++) begin
      if (!slot_valid[head_data[11+5*l +: 5]])
        header_slots_valid = 1'b0;
    end
  end

  assign slot_clear_index = header_slot;
  assign solve_push_slots = head_data[50:11];
  assign solve_push_count = head_data[10:5];

  // MESSAGE AND REPORT REGISTERS
  state_t      state;
  state_t      state_next;
  logic        message_acting;
  logic        message_expected_known;
  logic [2:0]  message_expected;
  logic [2:0]  message_count;      // beats taken, header included
  logic [2:0]  beat_number;        // the head's place in the message
  logic        message_start;
  logic        report_start;

  logic [4:0]  report_slot;
  logic [1:0]  report_basis;       // M - 1
  logic [5:0]  report_window;
  logic [4:0]  report_sci;
  logic [3:0]  report_reference;
  logic [31:0] port_mask;          // ports not yet written
  logic [3:0]  field_index;        // next field in the head beat
  logic [3:0]  word_index;
  logic [5:0]  coef_index;         // k of the next coefficient

  assign beat_number = message_count + 3'd1;

  // WORD ISSUE
  // Word 2p + h holds basis vectors 2h and 2h + 1 of local port p
  logic        word_high;
  logic        uses_a;
  logic        uses_b;
  logic [1:0]  field_step;
  logic [4:0]  field_sum;
  logic        field_wrap;
  logic        straddle;
  logic [6:0]  field_a;
  logic [6:0]  field_b;
  logic [4:0]  port_index;
  logic [2:0]  outstanding;        // issued words not yet in the store
  logic        can_issue;
  logic        issue;
  logic        last_word;

  function automatic logic [6:0] field_at(input logic [63:0] data, input logic [3:0] index);
    field_at = data[6:0];
    for (int f = 1; f < 9; f++) begin
      if (index == 4'(f))
        field_at = data[7*f +: 7];
    end
  endfunction

  function automatic logic [4:0] lowest_port(input logic [31:0] mask);
    lowest_port = '0;
    for (int p = 31; p >= 0; p--) begin
      if (mask[p])
        lowest_port = 5'(p);
    end
  endfunction

  assign word_high  = word_index[0];
  assign uses_a     = !word_high || report_basis >= 2'd2;
  assign uses_b     = word_high ? report_basis == 2'd3 : report_basis != 2'd0;
  assign field_step = 2'(uses_a) + 2'(uses_b);
  assign field_sum  = 5'(field_index) + 5'(field_step);
  assign field_wrap = field_sum >= 5'd9;
  assign straddle   = uses_b && field_index == 4'd8;
  assign field_a    = field_at(head_data, field_index);
  assign field_b    = straddle ? next_field : field_at(head_data, field_index + 4'd1);
  assign port_index = lowest_port(port_mask);
  assign last_word  = word_index == 4'd15;
  assign can_issue  = (!straddle || next_valid) && outstanding != 3'(WRITE_DEPTH);

  // CONTROL
  logic framing_event;
  logic format_event;
  logic locked_event;
  logic solve_event;

  always_comb begin
    state_next    = state;
    pop           = 1'b0;
    issue         = 1'b0;
    message_start = 1'b0;
    report_start  = 1'b0;
    slot_clear    = 1'b0;
    slot_set      = 1'b0;
    solve_push    = 1'b0;
    framing_event = 1'b0;
    format_event  = 1'b0;
    locked_event  = 1'b0;
    solve_event   = 1'b0;

    case (state)
      STATE_SEEK, STATE_IDLE: begin
        if (head_valid && !head_first) begin
          // A beat outside a message, silent until the first message after reset
          pop           = 1'b1;
          framing_event = state == STATE_IDLE && head_configured;
        end else if (head_valid) begin
          message_start = 1'b1;
          state_next    = header_closes ? STATE_IDLE : STATE_OPEN;
          if (header_acting) begin
            framing_event = header_framing;
            case (header_type)
              2'd0: begin
                if (!head_header_ok) begin
                  format_event = 1'b1;
                end else if (slot_locked[header_slot]) begin
                  locked_event = 1'b1;
                end else begin
                  slot_clear   = 1'b1;
                  report_start = 1'b1;
                  if (!header_closes)
                    state_next = STATE_CONVERT;
                end
              end
              2'd1: begin
                // A full queue holds the command at the head
                if (head_last && queue_count == 2'd2) begin
                  message_start = 1'b0;
                  state_next    = state;
                end else if (head_last && head_header_ok && header_slots_valid) begin
                  solve_push = 1'b1;
                end else if (head_last) begin
                  solve_event = 1'b1;
                end
              end
              default: begin
                format_event = 1'b1;
              end
            endcase
          end
          pop = message_start;
        end
      end

      STATE_OPEN: begin
        if (head_valid && head_first) begin
          framing_event = message_acting;
          state_next    = STATE_IDLE;
        end else if (head_valid) begin
          pop = 1'b1;
          if (head_last) begin
            framing_event = message_acting && message_expected_known && beat_number != message_expected;
            state_next    = STATE_IDLE;
          end else if (message_expected_known && beat_number >= message_expected) begin
            framing_event = message_acting;
            state_next    = STATE_IDLE;
          end
        end
      end

      STATE_CONVERT: begin
        if (head_valid && head_first) begin
          framing_event = 1'b1;
          state_next    = STATE_IDLE;
        end else if (head_valid && (head_last ? beat_number != message_expected
                                              : beat_number >= message_expected)) begin
          pop           = 1'b1;
          framing_event = 1'b1;
          state_next    = STATE_IDLE;
        end else if (head_valid && can_issue) begin
          // The last beat always keeps unused fields, so word 15 pops it
          issue = 1'b1;
          pop   = field_wrap || last_word;
          if (last_word)
            state_next = STATE_FINISH;
        end
      end

      STATE_FINISH: begin
        if (outstanding == 3'd0) begin
          slot_set   = 1'b1;
          state_next = STATE_IDLE;
        end
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= STATE_SEEK;
    else
      state <= state_next;
  end

  always_ff @(posedge clk) begin
    if (message_start) begin
      message_acting         <= header_acting;
      message_expected_known <= header_expected_known;
      message_expected       <= header_expected;
      message_count          <= 3'd1;
    end else if (pop) begin
      message_count <= beat_number;
    end
  end

  always_ff @(posedge clk) begin
    if (report_start) begin
      report_slot      <= header_slot;
      report_basis     <= head_data[14:13];
      report_window    <= head_data[20:15];
      report_sci       <= head_data[25:21];
      report_reference <= head_data[29:26];
      port_mask        <= head_data[63:32];
      field_index      <= '0;
      word_index       <= '0;
      coef_index       <= '0;
    end else if (issue) begin
      field_index <= field_wrap ? 4'(field_sum - 5'd9) : 4'(field_sum);
      word_index  <= word_index + 4'd1;
      coef_index  <= coef_index + 6'(field_step);
      if (word_high)
        port_mask <= port_mask & (port_mask - 32'd1);
    end
  end

  assign slot_set_index = report_slot;

  // FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_framing <= 1'b0;
      flag_format  <= 1'b0;
      flag_locked  <= 1'b0;
      flag_solve   <= 1'b0;
    end else begin
      flag_framing <= framing_event;
      flag_format  <= format_event;
      flag_locked  <= locked_event;
      flag_solve   <= solve_event;
    end
  end

  // CONVERSION PIPELINE
  typedef struct packed {
    logic       valid;
    logic [8:0] address;
    logic [4:0] port;
    logic [5:0] window;
    logic [1:0] basis;
    logic       zero_a;
    logic       zero_b;
    logic       strongest_a;
    logic       strongest_b;
  } word_info_t;

  word_info_t  issued;
  word_info_t  info [CONVERT_STAGES];
  logic [11:0] coef_a_i;
  logic [11:0] coef_a_q;
  logic [11:0] coef_b_i;
  logic [11:0] coef_b_q;

  assign issued.valid       = issue;
  assign issued.address     = {report_slot, word_index};
  assign issued.port        = port_index;
  assign issued.window      = report_window;
  assign issued.basis       = report_basis;
  assign issued.zero_a      = !uses_a;
  assign issued.zero_b      = !uses_b;
  assign issued.strongest_a = uses_a && coef_index == 6'(report_sci);
  assign issued.strongest_b = uses_b && coef_index + 6'd1 == 6'(report_sci);

  ullapool_coef_convert u_convert_a (
    .clk      (clk),
    .reference_index(report_reference),
    .field    (field_a),
    .coef_i   (coef_a_i),
    .coef_q   (coef_a_q)
  );

  ullapool_coef_convert u_convert_b (
    .clk      (clk),
    .reference_index(report_reference),
    .field    (field_b),
    .coef_i   (coef_b_i),
    .coef_q   (coef_b_q)
  );

  always_ff @(posedge clk) begin
    info[0] <= issued;
    for (int s = 1; s < CONVERT_STAGES; s++)
      info[s] <= info[s-1];
    if (!rst_n) begin
      for (int s = 0; s < CONVERT_STAGES; s++)
        info[s].valid <= 1'b0;
    end
  end

  // WORD ASSEMBLY
  // The strongest coefficient is 1024 + j0 whatever its field holds
  word_info_t  finished;
  logic [23:0] coef_a;
  logic [23:0] coef_b;
  logic [63:0] finished_word;

  assign finished = info[CONVERT_STAGES-1];

  always_comb begin
    if (finished.strongest_a)
      coef_a = {12'd0, 12'd1024};
    else if (finished.zero_a)
      coef_a = '0;
    else
      coef_a = {coef_a_q, coef_a_i};

    if (finished.strongest_b)
      coef_b = {12'd0, 12'd1024};
    else if (finished.zero_b)
      coef_b = '0;
    else
      coef_b = {coef_b_q, coef_b_i};
  end

  assign finished_word = {3'd0, finished.basis, finished.window, finished.port, coef_b, coef_a};

  // WRITE BUFFER
  logic [72:0] write_entry [WRITE_DEPTH];
  logic [2:0]  write_in_pointer;
  logic [2:0]  write_out_pointer;
  logic [2:0]  write_count;
  logic        write_taken;

  for (genvar w = 0; w < WRITE_DEPTH; w++) begin : g_write
    logic write_clk;

    ullapool_clock_gate u_gate (
      .clk      (clk),
      .enable   (finished.valid && write_in_pointer == 3'(w)),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .gated_clk(write_clk)
    );

    logic [72:0] stored_word;

    always_ff @(posedge write_clk) begin
      stored_word <= {finished.address, finished_word};
    end

    assign write_entry[w] = stored_word;
  end

  function automatic logic [2:0] write_step(input logic [2:0] pointer);
    write_step = pointer == 3'(WRITE_DEPTH - 1) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_comb begin
    {cs_write_address, cs_write_data} = write_entry[0];
    for (int w = 1; w < WRITE_DEPTH; w++) begin
      if (write_out_pointer == 3'(w))
        {cs_write_address, cs_write_data} = write_entry[w];
    end
  end

  assign cs_write_valid = write_count != 3'd0;
  assign write_taken      = cs_write_valid && cs_write_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_in_pointer  <= '0;
      write_out_pointer <= '0;
      write_count       <= '0;
      outstanding       <= '0;
    end else begin
      if (finished.valid)
        write_in_pointer <= write_step(write_in_pointer);
      if (write_taken)
        write_out_pointer <= write_step(write_out_pointer);
      write_count <= write_count + 3'(finished.valid) - 3'(write_taken);
      outstanding <= outstanding + 3'(issue) - 3'(write_taken);
    end
  end

endmodule
