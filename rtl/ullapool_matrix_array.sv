// Matrix array: Gram matrix, LDL^H factors and per-port substitution of one subband.
module ullapool_matrix_array #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cb_read_ready,
  input  logic [15:0]  cb_read_lambda,
  input  logic         cb_read_last,
  output logic         cb_read_enable,
  output logic [5:0]   cb_read_address,
  input  logic [127:0] cb_read_data,
  output logic         cb_release,

  output logic         st_row_valid,
  input  logic         st_row_ready,
  output logic [4:0]   st_row_index,
  output logic [383:0] st_row_data,
  input  logic         st_subband_ready,
  output logic         st_subband_done,
  output logic         st_subband_last,

  input  logic         idft_busy,
  input  logic [1:0]   queue_count,
  output logic         flag_pivot,
  output logic         solver_wait
);

  localparam int PASSES  = (16 + LANES - 1) / LANES;
  localparam int BATCHES = 36 / LANES;
  localparam int STEPS   = 8 * BATCHES;

  localparam logic [1:0] MODE_GRAM    = 2'd0;
  localparam logic [1:0] MODE_FORWARD = 2'd1;
  localparam logic [1:0] MODE_SCALE   = 2'd2;
  localparam logic [1:0] MODE_BACK    = 2'd3;

  // GRAM BATCHES
  // Each batch pairs one common layer with one layer per lane, so that every step reads
  // the common word once. A diagonal pair, when present, sits in the last lane.
  // Entry: [15] diagonal, [14:12] common layer, [3k+2:3k] layer of lane k.
  function automatic logic [15:0] batch_entry(input logic [4:0] index);
    logic [15:0] entry;
    entry = '0;
    if (LANES == 2) begin
      case (index)
        5'd0:  entry = 16'h8004;
        5'd1:  entry = 16'h0035;
        5'd2:  entry = 16'h9008;
        5'd3:  entry = 16'h101A;
        5'd4:  entry = 16'h1034;
        5'd5:  entry = 16'hA010;
        5'd6:  entry = 16'h202B;
        5'd7:  entry = 16'hB018;
        5'd8:  entry = 16'h303D;
        5'd9:  entry = 16'hC022;
        5'd10: entry = 16'h4033;
        5'd11: entry = 16'hD029;
        5'd12: entry = 16'h503C;
        5'd13: entry = 16'hE032;
        5'd14: entry = 16'h602B;
        5'd15: entry = 16'hF038;
        5'd16: entry = 16'h7011;
        5'd17: entry = 16'h7034;
        default: entry = '0;
      endcase
    end else if (LANES == 3) begin
      case (index)
        5'd0:  entry = 16'h801A;
        5'd1:  entry = 16'h01F5;
        5'd2:  entry = 16'h9050;
        5'd3:  entry = 16'h11A3;
        5'd4:  entry = 16'hA0A3;
        5'd5:  entry = 16'h21F5;
        5'd6:  entry = 16'hB0EC;
        5'd7:  entry = 16'hC128;
        5'd8:  entry = 16'hD171;
        5'd9:  entry = 16'hE1A3;
        5'd10: entry = 16'hF1D9;
        5'd11: entry = 16'h71AC;
        default: entry = '0;
      endcase
    end else begin
      case (index)
        5'd0:  entry = 16'h80D1;
        5'd1:  entry = 16'h931A;
        5'd2:  entry = 16'hA563;
        5'd3:  entry = 16'hB7AC;
        5'd4:  entry = 16'hC835;
        5'd5:  entry = 16'hDA46;
        5'd6:  entry = 16'hEC88;
        5'd7:  entry = 16'hFFAC;
        5'd8:  entry = 16'h7688;
        default: entry = '0;
      endcase
    end
    return entry;
  endfunction

  // PHASES
  typedef enum logic [1:0] {IDLE, GRAM, FACTOR, SOLVE} phase_t;

  phase_t      phase;
  logic [27:0] loading;
  logic        subband_last;
  logic        finished;       // a subband was finished since reset
  logic        gram_done;
  logic        ldl_done;
  logic        solve_done;
  logic        gram_start;

  assign gram_start = (phase == IDLE) && cb_read_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase    <= IDLE;
      finished <= 1'b0;
    end else begin
      case (phase)
        IDLE:   if (gram_start) phase <= GRAM;
        GRAM:   if (gram_done) phase <= FACTOR;
        FACTOR: if (ldl_done) phase <= SOLVE;
        SOLVE:  if (solve_done) begin
          phase    <= IDLE;
          finished <= 1'b1;
        end
        default: phase <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (gram_start) begin
      loading      <= {cb_read_lambda, 12'd0};
      subband_last <= cb_read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) solver_wait <= 1'b0;
    else solver_wait <= finished && phase == IDLE && !cb_read_ready
                        && (!subband_last || queue_count != 2'd0 || idft_busy);
  end

  // GRAM FETCH
  // Fetch step s reads the words of step s while the lanes work on step s - 1, three
  // cycles behind. A step lasts four cycles, or five when it reads five words.
  logic [7:0]  gram_step;
  logic [2:0]  gram_cycle;
  logic        gram_fetching;
  logic [15:0] fetch_entry;
  logic [15:0] compute_entry;
  logic [7:0]  compute_step;
  logic [2:0]  fetch_reads;
  logic [2:0]  fetch_length;

  assign fetch_entry   = batch_entry(gram_step[7:3]);
  assign compute_step  = gram_step - 8'd1;
  assign compute_entry = batch_entry(compute_step[7:3]);
  assign fetch_reads   = (gram_step < 8'(STEPS)) ? (fetch_entry[15] ? 3'(LANES) : 3'(LANES + 1)) : 3'd0;
  assign fetch_length  = (fetch_reads > 3'd4) ? 3'd5 : 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_fetching <= 1'b0;
      gram_step     <= '0;
      gram_cycle    <= '0;
    end else if (gram_start) begin
      gram_fetching <= 1'b1;
      gram_step     <= '0;
      gram_cycle    <= '0;
    end else if (gram_fetching) begin
      if (gram_cycle == fetch_length - 3'd1) begin
        gram_cycle <= '0;
        gram_step  <= gram_step + 8'd1;
        if (gram_step == 8'(STEPS)) gram_fetching <= 1'b0;
      end else begin
        gram_cycle <= gram_cycle + 3'd1;
      end
    end
  end

  logic             gram_read;
  logic [5:0]       gram_read_address;
  logic             gram_capture_a;
  logic [LANES-1:0] gram_capture_b;

  always_comb begin
    gram_read         = gram_fetching && gram_cycle < fetch_reads;
    gram_capture_a    = gram_read && gram_cycle == 3'd0;
    gram_capture_b    = '0;
    gram_read_address = {fetch_entry[14:12], gram_step[2:0]};
    for (int lane = 0; lane < LANES; lane++) begin
      if (gram_cycle == 3'(lane + 1)) begin
        gram_read_address    = {fetch_entry[3*lane +: 3], gram_step[2:0]};
        gram_capture_b[lane] = gram_read;
      end
    end
  end

  typedef struct packed {
    logic             valid;
    logic [1:0]       source;
    logic             first;
    logic             last;
    logic [LANES-1:0] conjugate_a;
    logic [LANES-1:0] loading;
    logic             load;
    logic             load_diagonal;
  } gram_control_t;

  gram_control_t gram_now;
  gram_control_t gram_delay [2];

  always_comb begin
    gram_now.valid         = gram_fetching && gram_step != 8'd0 && gram_cycle < 3'd4;
    gram_now.source        = gram_cycle[1:0];
    gram_now.first         = compute_step[2:0] == 3'd0 && gram_cycle == 3'd0;
    gram_now.last          = compute_step[2:0] == 3'd7 && gram_cycle == 3'd3;
    gram_now.load          = gram_fetching && gram_step < 8'(STEPS) && gram_cycle == fetch_length - 3'd1;
    gram_now.load_diagonal = fetch_entry[15];
    for (int lane = 0; lane < LANES; lane++) begin
      // a lane whose layer is above the common one forms conj(H_c) H_o
      gram_now.conjugate_a[lane] = compute_entry[3*lane +: 3] > compute_entry[14:12];
      gram_now.loading[lane]     = compute_entry[15] && lane == LANES - 1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_delay[0] <= '0;
      gram_delay[1] <= '0;
    end else begin
      gram_delay[0] <= gram_now;
      gram_delay[1] <= gram_delay[0];
    end
  end

  // GRAM WRITE-BACK
  logic [15:0]      result_entry;
  logic [4:0]       result_batch;
  logic             gram_writing;
  logic [1:0]       write_lane;
  logic             lane_gram_valid [LANES];
  logic [63:0]      lane_gram_value [LANES];
  logic             gram_write;
  logic [5:0]       gram_write_address;
  logic [63:0]      gram_write_data;
  logic [2:0]       write_layer;

  always_ff @(posedge clk) begin
    if (gram_now.valid && gram_now.last) begin
      result_entry <= compute_entry;
      result_batch <= compute_step[7:3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_writing <= 1'b0;
      write_lane   <= '0;
    end else begin
      if (lane_gram_valid[0]) begin
        gram_writing <= 1'b1;
        write_lane   <= '0;
      end else if (gram_writing) begin
        if (write_lane == 2'(LANES - 1)) gram_writing <= 1'b0;
        write_lane <= write_lane + 2'd1;
      end
    end
  end

  always_comb begin
    gram_write         = gram_writing;
    write_layer        = result_entry[3*write_lane +: 3];
    gram_write_data    = lane_gram_value[0];
    for (int lane = 1; lane < LANES; lane++)
      if (write_lane == 2'(lane)) gram_write_data = lane_gram_value[lane];
    if (write_layer > result_entry[14:12]) gram_write_address = {write_layer, result_entry[14:12]};
    else gram_write_address = {result_entry[14:12], write_layer};
  end

  assign gram_done = gram_writing && write_lane == 2'(LANES - 1) && result_batch == 5'(BATCHES - 1);

  // LDL
  logic        ldl_start;
  logic        ldl_read_enable;
  logic [5:0]  ldl_read_address;
  logic        ldl_write_enable;
  logic [5:0]  ldl_write_address;
  logic [63:0] ldl_write_data;
  logic [63:0] store_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) ldl_start <= 1'b0;
    else ldl_start <= (phase == GRAM) && gram_done;
  end

  ullapool_ldl u_ldl (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (ldl_start),
    .done          (ldl_done),
    .read_enable   (ldl_read_enable),
    .read_address  (ldl_read_address),
    .read_data     (store_read_data),
    .write_enable  (ldl_write_enable),
    .write_address (ldl_write_address),
    .write_data    (ldl_write_data),
    .flag_pivot    (flag_pivot)
  );

  // SUBSTITUTION PASSES
  // A pass takes LANES pairs of rows through 64 two-cycle slots: 28 forward, 8 scale and
  // 28 back. Ticks 123 to 127 of a pass also start the next one, whose first words and
  // first factor are read ahead.
  logic [6:0] tick;
  logic       ops_on;
  logic [2:0] ops_pass;
  logic       pre_on;
  logic [2:0] pre_pass;
  logic       hold;
  logic       results_full;
  logic [4:0] finish_delay;
  logic [4:0] end_delay;
  logic [2:0] end_pass [5];

  // The scale slots write the first y of the pass, so they wait for the drain of the last one.
  assign hold = ops_on && tick == 7'd54 && results_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick     <= '0;
      ops_on   <= 1'b0;
      ops_pass <= '0;
      pre_on   <= 1'b0;
      pre_pass <= '0;
    end else if (phase == FACTOR && ldl_done) begin
      tick     <= 7'd123;
      pre_on   <= 1'b1;
      pre_pass <= '0;
    end else if ((ops_on || pre_on) && !hold) begin
      tick <= tick + 7'd1;
      if (tick == 7'd122 && ops_on && 32'(ops_pass) + 1 < PASSES) begin
        pre_on   <= 1'b1;
        pre_pass <= ops_pass + 3'd1;
      end
      if (tick == 7'd127) begin
        ops_on   <= pre_on;
        ops_pass <= pre_pass;
        pre_on   <= 1'b0;
      end
    end
  end

  // pass end, once its last results are in the row store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_delay    <= '0;
      finish_delay <= '0;
    end else begin
      end_delay    <= {end_delay[3:0], ops_on && tick == 7'd127};
      finish_delay <= {finish_delay[3:0], ops_on && tick == 7'd127 && 32'(ops_pass) == PASSES - 1};
    end
    end_pass[0] <= ops_pass;
    for (int index = 1; index < 5; index++) end_pass[index] <= end_pass[index - 1];
  end

  assign solve_done = finish_delay[4];

  always_ff @(posedge clk) begin
    if (!rst_n) cb_release <= 1'b0;
    else cb_release <= ops_on && tick == 7'd43 && 32'(ops_pass) == PASSES - 1;
  end

  // SLOTS
  logic [1:0] slot_mode;
  logic [2:0] slot_layer;   // i, the row entry being formed
  logic [2:0] slot_term;    // k, or the position in the scale order
  logic       slot_read;
  logic       slot_zero;

  assign slot_zero = pre_on && tick == 7'd126;
  assign slot_read = slot_zero || (ops_on && !hold && !tick[0] && tick <= 7'd124);

  typedef struct packed {
    logic       valid;
    logic [1:0] mode;
    logic [2:0] source;
    logic [2:0] target;
    logic       first;
    logic       last;
  } slot_t;

  slot_t      slot_now;
  slot_t      slot_held;
  logic [5:0] slot_address;

  function automatic logic [2:0] scale_layer(input logic [2:0] position);
    case (position)
      3'd0:    return 3'd6;
      3'd1:    return 3'd7;
      3'd2:    return 3'd5;
      3'd3:    return 3'd4;
      3'd4:    return 3'd3;
      3'd5:    return 3'd2;
      3'd6:    return 3'd1;
      default: return 3'd0;
    endcase
  endfunction

  always_comb begin
    slot_now       = '0;
    slot_address   = '0;
    slot_now.valid = slot_read;
    if (slot_zero) begin
      slot_now.mode    = MODE_FORWARD;
      slot_address     = 6'o10;
      slot_now.source  = 3'd0;
      slot_now.target  = 3'd1;
      slot_now.first   = 1'b1;
      slot_now.last    = 1'b1;
    end else begin
      slot_now.mode = slot_mode;
      case (slot_mode)
        MODE_FORWARD: begin
          slot_address     = {slot_layer, slot_term};
          slot_now.source  = slot_term;
          slot_now.target  = slot_layer;
          slot_now.first   = slot_term == 3'd0;
          slot_now.last    = slot_term == slot_layer - 3'd1;
        end
        MODE_SCALE: begin
          slot_address     = {scale_layer(slot_term), scale_layer(slot_term)};
          slot_now.source  = scale_layer(slot_term);
          slot_now.target  = scale_layer(slot_term);
          slot_now.first   = 1'b1;
          slot_now.last    = 1'b1;
        end
        default: begin
          slot_address     = {slot_term, slot_layer};
          slot_now.source  = slot_term;
          slot_now.target  = slot_layer;
          slot_now.first   = slot_term == 3'd7;
          slot_now.last    = slot_term == slot_layer + 3'd1;
        end
      endcase
    end
  end

  // slot counters name the slot read next; slot 0 is fixed, so they restart at slot 1
  always_ff @(posedge clk) begin
    if (slot_zero) begin
      slot_mode  <= MODE_FORWARD;
      slot_layer <= 3'd2;
      slot_term  <= 3'd0;
    end else if (slot_read) begin
      case (slot_mode)
        MODE_FORWARD: begin
          if (slot_term == slot_layer - 3'd1) begin
            slot_term <= '0;
            if (slot_layer == 3'd7) slot_mode <= MODE_SCALE;
            else slot_layer <= slot_layer + 3'd1;
          end else begin
            slot_term <= slot_term + 3'd1;
          end
        end
        MODE_SCALE: begin
          if (slot_term == 3'd7) begin
            slot_mode  <= MODE_BACK;
            slot_layer <= 3'd6;
            slot_term  <= 3'd7;
          end else begin
            slot_term <= slot_term + 3'd1;
          end
        end
        default: begin
          if (slot_term == slot_layer + 3'd1) begin
            slot_layer <= slot_layer - 3'd1;
            slot_term  <= 3'd7;
          end else begin
            slot_term <= slot_term - 3'd1;
          end
        end
      endcase
    end
  end

  logic slot_fresh;
  logic slot_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_held   <= '0;
      slot_fresh  <= 1'b0;
      slot_second <= 1'b0;
    end else begin
      if (slot_read) slot_held <= slot_now;
      slot_fresh  <= slot_read;
      slot_second <= slot_fresh;
    end
  end

  // factor read for the slot, held for both rows
  logic [15:0] factor_real;
  logic [15:0] factor_imag;
  logic [4:0]  factor_exponent;

  always_ff @(posedge clk) begin
    if (slot_fresh) begin
      factor_real     <= store_read_data[15:0];
      factor_imag     <= store_read_data[47:32];
      factor_exponent <= store_read_data[20:16];
    end
  end

  // CHANNEL-BUFFER WORDS OF A PASS
  logic       word_read;
  logic       word_pre;
  logic [2:0] word_layer;
  logic       word_high;

  always_comb begin
    word_read  = 1'b0;
    word_pre   = 1'b0;
    word_layer = '0;
    word_high  = 1'b0;
    if (pre_on) begin
      case (tick)
        7'd123: begin word_read = 1'b1; word_pre = 1'b1; word_layer = 3'd0; word_high = 1'b0; end
        7'd124: begin word_read = 1'b1; word_pre = 1'b1; word_layer = 3'd0; word_high = 1'b1; end
        7'd125: begin word_read = 1'b1; word_pre = 1'b1; word_layer = 3'd1; word_high = 1'b0; end
        7'd126: begin word_read = 1'b1; word_pre = 1'b1; word_layer = 3'd1; word_high = 1'b1; end
        7'd127: begin word_read = 1'b1; word_pre = 1'b1; word_layer = 3'd2; word_high = 1'b0; end
        default: ;
      endcase
    end
    if (ops_on) begin
      case (tick)
        7'd0:  begin word_read = 1'b1; word_layer = 3'd2; word_high = 1'b1; end
        7'd3:  begin word_read = 1'b1; word_layer = 3'd3; word_high = 1'b0; end
        7'd4:  begin word_read = 1'b1; word_layer = 3'd3; word_high = 1'b1; end
        7'd9:  begin word_read = 1'b1; word_layer = 3'd4; word_high = 1'b0; end
        7'd10: begin word_read = 1'b1; word_layer = 3'd4; word_high = 1'b1; end
        7'd17: begin word_read = 1'b1; word_layer = 3'd5; word_high = 1'b0; end
        7'd18: begin word_read = 1'b1; word_layer = 3'd5; word_high = 1'b1; end
        7'd27: begin word_read = 1'b1; word_layer = 3'd6; word_high = 1'b0; end
        7'd28: begin word_read = 1'b1; word_layer = 3'd6; word_high = 1'b1; end
        7'd39: begin word_read = 1'b1; word_layer = 3'd7; word_high = 1'b0; end
        7'd40: begin word_read = 1'b1; word_layer = 3'd7; word_high = 1'b1; end
        default: ;
      endcase
    end
  end

  // lane k of pass p takes rows 2t and 2t + 1 with t = LANES p + k
  logic [2:0]       word_pass;
  logic [4:0]       word_base;
  logic [2:0]       word_group;
  logic [LANES-1:0] word_capture;

  assign word_pass  = word_pre ? pre_pass : ops_pass;
  assign word_base  = 5'(LANES) * {2'd0, word_pass};
  assign word_group = (word_high && word_base[4:1] != 4'd7) ? word_base[3:1] + 3'd1 : word_base[3:1];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [4:0] task_index;
      task_index         = word_base + 5'(lane);
      word_capture[lane] = word_read && task_index < 5'd16
                           && (task_index[4:1] == word_base[4:1] + {3'd0, word_high});
    end
  end

  // row pair start, z_0 from the layer 0 word
  logic             first_load;
  logic [LANES-1:0] first_half;

  always_ff @(posedge clk) begin
    if (!rst_n) first_load <= 1'b0;
    else first_load <= pre_on && tick == 7'd126;
    for (int lane = 0; lane < LANES; lane++)
      first_half[lane] <= (LANES % 2 == 1 && pre_pass[0]) ^ (lane % 2 == 1);
  end

  // CHANNEL-BUFFER READ PORT
  // Words are on cb_read_data two cycles after the request, and each lane captures its own.
  // Odd layers of a pass go to word a and even ones to word b.
  logic [LANES-1:0] capture_request_a;
  logic [LANES-1:0] capture_request_b;
  logic [LANES-1:0] capture_delay_a;
  logic [LANES-1:0] capture_delay_b;
  logic [LANES-1:0] capture_a;
  logic [LANES-1:0] capture_b;

  assign cb_read_enable  = gram_read || word_read;
  assign cb_read_address = gram_read ? gram_read_address : {word_layer, word_group};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (gram_read) begin
        capture_request_a[lane] = gram_capture_a;
        capture_request_b[lane] = gram_capture_b[lane];
      end else begin
        capture_request_a[lane] = word_capture[lane] && word_layer[0];
        capture_request_b[lane] = word_capture[lane] && !word_layer[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_delay_a <= '0;
      capture_delay_b <= '0;
      capture_a       <= '0;
      capture_b       <= '0;
    end else begin
      capture_delay_a <= capture_request_a;
      capture_delay_b <= capture_request_b;
      capture_a       <= capture_delay_a;
      capture_b       <= capture_delay_b;
    end
  end

  // LANE CONTROL
  typedef struct packed {
    logic             valid;
    logic [1:0]       mode;
    logic             row;
    logic [2:0]       source;
    logic [2:0]       target;
    logic             first;
    logic             last;
    logic [LANES-1:0] conjugate_a;
    logic [LANES-1:0] conjugate_b;
    logic [LANES-1:0] loading;
    logic             load;
    logic             load_diagonal;
  } lane_control_t;

  lane_control_t lane_control;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_control <= '0;
    end else if (phase == SOLVE) begin
      lane_control.valid         <= (slot_fresh || slot_second) && slot_held.valid;
      lane_control.mode          <= slot_held.mode;
      lane_control.row           <= slot_second;
      lane_control.source        <= slot_held.source;
      lane_control.target        <= slot_held.target;
      lane_control.first         <= slot_held.first;
      lane_control.last          <= slot_held.last;
      lane_control.conjugate_a   <= (slot_held.mode == MODE_BACK) ? '1 : '0;
      lane_control.conjugate_b   <= '0;
      lane_control.loading       <= '0;
      lane_control.load          <= 1'b0;
      lane_control.load_diagonal <= 1'b0;
    end else begin
      lane_control.valid         <= gram_delay[1].valid;
      lane_control.mode          <= MODE_GRAM;
      lane_control.row           <= 1'b0;
      lane_control.source        <= {1'b0, gram_delay[1].source};
      lane_control.target        <= '0;
      lane_control.first         <= gram_delay[1].first;
      lane_control.last          <= gram_delay[1].last;
      lane_control.conjugate_a   <= gram_delay[1].conjugate_a;
      lane_control.conjugate_b   <= ~gram_delay[1].conjugate_a;
      lane_control.loading       <= gram_delay[1].loading;
      lane_control.load          <= gram_delay[1].load;
      lane_control.load_diagonal <= gram_delay[1].load_diagonal;
    end
  end

  // ROW DRAIN
  logic [2:0] result_pass;
  logic       result_last;
  logic       drain_active;
  logic [1:0] drain_lane;
  logic       drain_row;
  logic [4:0] drain_task;
  logic       drain_more;

  assign drain_task = 5'(LANES) * {2'd0, result_pass} + {3'd0, drain_lane};
  assign drain_more = !drain_row || (32'(drain_lane) + 1 < LANES && drain_task + 5'd1 < 5'd16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results_full    <= 1'b0;
      drain_active    <= 1'b0;
      drain_lane      <= '0;
      drain_row       <= 1'b0;
      st_row_valid    <= 1'b0;
      st_subband_done <= 1'b0;
      st_subband_last <= 1'b0;
    end else begin
      st_subband_done <= 1'b0;
      if (!drain_active) begin
        if (results_full && (result_pass != 3'd0 || st_subband_ready)) begin
          drain_active <= 1'b1;
          drain_lane   <= '0;
          drain_row    <= 1'b0;
          st_row_valid <= 1'b1;
          st_row_index <= {4'(result_pass) * 4'(LANES), 1'b0};
        end
      end else if (st_row_valid && st_row_ready) begin
        if (st_row_index == 5'd31) begin
          st_subband_done <= 1'b1;
          st_subband_last <= result_last;
        end
        if (drain_more) begin
          st_row_index <= st_row_index + 5'd1;
          if (drain_row) drain_lane <= drain_lane + 2'd1;
          drain_row <= !drain_row;
        end else begin
          st_row_valid <= 1'b0;
          drain_active <= 1'b0;
          results_full <= 1'b0;
        end
      end
      if (end_delay[4]) begin
        results_full <= 1'b1;
        result_pass  <= end_pass[4];
        result_last  <= subband_last;
      end
    end
  end

  // LANES
  logic [383:0] lane_row_data [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ullapool_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .word           (cb_read_data),
      .capture_a      (capture_a[lane]),
      .capture_b      (capture_b[lane]),
      .load_gram      (lane_control.load),
      .load_diagonal  (lane_control.load_diagonal && lane == LANES - 1),
      .load_first     (first_load),
      .load_half      (first_half[lane]),
      .op_valid       (lane_control.valid),
      .op_mode        (lane_control.mode),
      .op_row         (lane_control.row),
      .op_source      (lane_control.source),
      .op_target      (lane_control.target),
      .op_first       (lane_control.first),
      .op_last        (lane_control.last),
      .op_conjugate_a (lane_control.conjugate_a[lane]),
      .op_conjugate_b (lane_control.conjugate_b[lane]),
      .op_loading     (lane_control.loading[lane]),
      .factor_real    (factor_real),
      .factor_imag    (factor_imag),
      .factor_exponent(factor_exponent),
      .loading        (loading),
      .gram_valid     (lane_gram_valid[lane]),
      .gram_value     (lane_gram_value[lane]),
      .read_row       (drain_row),
      .row_data       (lane_row_data[lane])
    );
  end

  always_comb begin
    st_row_data = lane_row_data[0];
    for (int lane = 1; lane < LANES; lane++)
      if (drain_lane == 2'(lane)) st_row_data = lane_row_data[lane];
  end

  // FACTOR STORE
  ullapool_factor_store u_factor_store (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .ldl_active          (phase == FACTOR),
    .array_read_enable   (slot_read),
    .array_read_address  (slot_address),
    .array_write_enable  (gram_write),
    .array_write_address (gram_write_address),
    .array_write_data    (gram_write_data),
    .ldl_read_enable     (ldl_read_enable),
    .ldl_read_address    (ldl_read_address),
    .ldl_write_enable    (ldl_write_enable),
    .ldl_write_address   (ldl_write_address),
    .ldl_write_data      (ldl_write_data),
    .read_data           (store_read_data)
  );

endmodule
