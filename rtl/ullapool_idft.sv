// Weighted channel rebuild from port-selection coefficients, one complex multiply-accumulate a cycle.
module ullapool_idft (
  input  logic         clk,
  input  logic         rst_n,

  // SHADOW SET
  input  logic [5:0]   cfg_f0,
  input  logic [1:0]   cfg_step,
  input  logic [15:0]  cfg_lambda,
  input  logic [127:0] cfg_weights,

  // SOLVE QUEUE
  input  logic         solve_valid,
  output logic         solve_ready,
  input  logic [39:0]  solve_slots,
  input  logic [5:0]   solve_count,
  output logic         solve_done,
  output logic         idft_busy,

  // COEFFICIENT STORE
  output logic         cs_read_enable,
  output logic [8:0]   cs_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  cs_read_data,          // bits 63:61 are zero
  /* verilator lint_on UNUSEDSIGNAL */

  // CHANNEL BUFFER
  input  logic         cb_fill_ready,
  output logic         cb_write_enable,
  output logic [5:0]   cb_write_address,
  output logic [127:0] cb_write_data,
  output logic         cb_fill_done,
  output logic [15:0]  cb_fill_lambda,
  output logic         cb_fill_last
);

  // SOLVE AND SUBBAND CONTROL
  logic         filling;               // a subband is between its start and its fill done
  logic         start;
  logic         start_new;
  logic         subband_written;
  logic         written_delay;
  logic [5:0]   subbands_left;
  logic         subband_last;
  logic [39:0]  active_slots;
  logic [1:0]   active_step;
  logic [15:0]  active_lambda;
  logic [127:0] active_weights;
  logic [5:0]   frequency;

  assign start     = !filling && cb_fill_ready && (idft_busy ? subbands_left != 6'd0 : solve_valid);
  assign start_new = start && !idft_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling        <= 1'b0;
      idft_busy      <= 1'b0;
      solve_ready    <= 1'b0;
      solve_done     <= 1'b0;
      cb_fill_done   <= 1'b0;
      written_delay  <= 1'b0;
      subbands_left  <= 6'd0;
    end else begin
      solve_ready   <= start_new;
      written_delay <= subband_written;
      solve_done    <= written_delay && subband_last;
      cb_fill_done  <= written_delay;

      // The buffer's fill ready is one cycle stale after fill done, so the
      // next start waits until fill done has passed.
      if (start)
        filling <= 1'b1;
      else if (cb_fill_done)
        filling <= 1'b0;

      if (start_new) begin
        idft_busy     <= 1'b1;
        subbands_left <= solve_count - 6'd1;
      end else begin
        if (start)
          subbands_left <= subbands_left - 6'd1;
        if (written_delay && subband_last)
          idft_busy <= 1'b0;
      end
    end
  end

  // ACTIVE SET
  always_ff @(posedge clk) begin
    if (start_new) begin
      active_slots   <= solve_slots;
      active_step    <= cfg_step;
      active_lambda  <= cfg_lambda;
      active_weights <= cfg_weights;
      frequency      <= cfg_f0;
      subband_last   <= solve_count == 6'd1;
    end else if (start) begin
      frequency    <= frequency + {4'd0, active_step} + 6'd1;
      subband_last <= subbands_left == 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (subband_written) begin
      cb_fill_lambda <= active_lambda;
      cb_fill_last   <= subband_last;
    end
  end

  // SEQUENCER
  // Four cycles per local port, one basis vector each. The even word of a
  // port is read in phase 0 and the odd word in phase 3, when the even word's
  // basis count is known.
  logic       sequence_active;
  logic [2:0] sequence_layer;
  logic [2:0] sequence_port;
  logic [1:0] sequence_phase;
  logic [4:0] sequence_slot;
  logic [60:0] coefficient_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_layer  <= 3'd0;
      sequence_port   <= 3'd0;
      sequence_phase  <= 2'd0;
    end else if (start) begin
      sequence_active <= 1'b1;
      sequence_layer  <= 3'd0;
      sequence_port   <= 3'd0;
      sequence_phase  <= 2'd0;
    end else if (sequence_active) begin
      sequence_phase <= sequence_phase + 2'd1;
      if (sequence_phase == 2'd3) begin
        sequence_port <= sequence_port + 3'd1;
        if (sequence_port == 3'd7) begin
          sequence_layer <= sequence_layer + 3'd1;
          if (sequence_layer == 3'd7)
            sequence_active <= 1'b0;
        end
      end
    end
  end

  assign sequence_slot = active_slots[5 * sequence_layer +: 5];

  // COEFFICIENT READS
  logic read_returning;
  logic word_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cs_read_enable <= 1'b0;
      read_returning <= 1'b0;
      word_valid     <= 1'b0;
    end else begin
      cs_read_enable <= sequence_active && (sequence_phase == 2'd0 || (sequence_phase == 2'd3 && coefficient_word[60]));
      read_returning <= cs_read_enable;
      word_valid     <= read_returning;
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_active && (sequence_phase == 2'd0 || sequence_phase == 2'd3))
      cs_read_address <= {sequence_slot, sequence_port, sequence_phase[0]};
    if (read_returning)
      coefficient_word <= cs_read_data[60:0];
  end

  // OPERATION TAGS
  logic [6:0] tag_valid;
  logic [1:0] tag_phase [7];
  logic [2:0] tag_layer [7];
  logic [2:0] tag_port  [7];

  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_valid <= 7'd0;
    else
      tag_valid <= {tag_valid[5:0], sequence_active};
  end

  always_ff @(posedge clk) begin
    tag_phase[0] <= sequence_phase;
    tag_layer[0] <= sequence_layer;
    tag_port[0]  <= sequence_port;
    for (int stage = 1; stage < 7; stage++) begin
      tag_phase[stage] <= tag_phase[stage - 1];
      tag_layer[stage] <= tag_layer[stage - 1];
      tag_port[stage]  <= tag_port[stage - 1];
    end
  end

  // PORT WORDS
  // The even word is held for three cycles until the odd word arrives, and
  // both then stay for the four operations of the port.
  logic [60:0] even_hold;
  logic [60:0] port_even;
  logic [47:0] port_odd;

  always_ff @(posedge clk) begin
    if (tag_valid[2] && tag_phase[2] == 2'd0)
      even_hold <= coefficient_word[60:0];
    if (tag_valid[5] && tag_phase[5] == 2'd0) begin
      port_even <= even_hold;
      port_odd  <= word_valid ? coefficient_word[47:0] : 48'd0;
    end
  end

  // OPERATION SELECT
  logic [1:0]  basis;
  logic [23:0] basis_field;
  logic [5:0]  delay;
  logic [5:0]  product_index;

  logic        op_valid;
  logic        op_first;
  logic        op_last;
  logic        op_layer_end;
  logic [2:0]  op_layer;
  logic [4:0]  op_index;
  logic [11:0] op_coef_i;
  logic [11:0] op_coef_q;
  logic [5:0]  op_twiddle;

  assign basis         = tag_phase[6];
  assign basis_field   = basis[1] ? (basis[0] ? port_odd[47:24] : port_odd[23:0])
                                  : (basis[0] ? port_even[47:24] : port_even[23:0]);
  assign delay         = port_even[58:53] + {4'd0, basis};
  assign product_index = frequency * delay;

  always_ff @(posedge clk) begin
    if (!rst_n)
      op_valid <= 1'b0;
    else
      op_valid <= tag_valid[6];
  end

  always_ff @(posedge clk) begin
    op_first     <= basis == 2'd0;
    op_last      <= basis == 2'd3;
    op_layer_end <= tag_port[6] == 3'd7;
    op_layer     <= tag_layer[6];
    op_index     <= port_even[52:48];
    op_twiddle   <= product_index;
    if (basis <= port_even[60:59]) begin
      op_coef_i <= basis_field[11:0];
      op_coef_q <= basis_field[23:12];
    end else begin
      op_coef_i <= 12'd0;
      op_coef_q <= 12'd0;
    end
  end

  // TWIDDLE
  logic [15:0] cosine;
  logic [15:0] sine;

  ullapool_cos_rom u_cos_real (
    .index (op_twiddle),
    .cosine(cosine)
  );

  ullapool_cos_rom u_cos_imaginary (
    .index (op_twiddle - 6'd16),
    .cosine(sine)
  );

  logic               tw_valid;
  logic               tw_first;
  logic               tw_last;
  logic               tw_layer_end;
  logic [2:0]         tw_layer;
  logic [4:0]         tw_index;
  logic signed [11:0] tw_coef_i;
  logic signed [11:0] tw_coef_q;
  logic signed [15:0] tw_real;
  logic signed [15:0] tw_imaginary;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tw_valid <= 1'b0;
    else
      tw_valid <= op_valid;
  end

  always_ff @(posedge clk) begin
    tw_first     <= op_first;
    tw_last      <= op_last;
    tw_layer_end <= op_layer_end;
    tw_layer     <= op_layer;
    tw_index     <= op_index;
    tw_coef_i    <= op_coef_i;
    tw_coef_q    <= op_coef_q;
    tw_real      <= cosine;
    tw_imaginary <= 16'd0 - sine;
  end

  // COMPLEX PRODUCT
  // Each 12 x 16 product is split at coefficient bit 6 and summed in the next stage.
  logic signed [6:0]  coef_i_low;
  logic signed [6:0]  coef_q_low;
  logic signed [5:0]  coef_i_high;
  logic signed [5:0]  coef_q_high;

  assign coef_i_low  = {1'b0, tw_coef_i[5:0]};
  assign coef_q_low  = {1'b0, tw_coef_q[5:0]};
  assign coef_i_high = tw_coef_i[11:6];
  assign coef_q_high = tw_coef_q[11:6];

  logic               pp_valid;
  logic               pp_first;
  logic               pp_last;
  logic               pp_layer_end;
  logic [2:0]         pp_layer;
  logic [4:0]         pp_index;
  logic signed [21:0] pp_ir_low;
  logic signed [21:0] pp_ir_high;
  logic signed [21:0] pp_qi_low;
  logic signed [21:0] pp_qi_high;
  logic signed [21:0] pp_ii_low;
  logic signed [21:0] pp_ii_high;
  logic signed [21:0] pp_qr_low;
  logic signed [21:0] pp_qr_high;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pp_valid <= 1'b0;
    else
      pp_valid <= tw_valid;
  end

  always_ff @(posedge clk) begin
    pp_first     <= tw_first;
    pp_last      <= tw_last;
    pp_layer_end <= tw_layer_end;
    pp_layer     <= tw_layer;
    pp_index     <= tw_index;
    pp_ir_low    <= 22'(coef_i_low * tw_real);
    pp_ir_high   <= 22'(coef_i_high * tw_real);
    pp_qi_low    <= 22'(coef_q_low * tw_imaginary);
    pp_qi_high   <= 22'(coef_q_high * tw_imaginary);
    pp_ii_low    <= 22'(coef_i_low * tw_imaginary);
    pp_ii_high   <= 22'(coef_i_high * tw_imaginary);
    pp_qr_low    <= 22'(coef_q_low * tw_real);
    pp_qr_high   <= 22'(coef_q_high * tw_real);
  end

  logic               term_valid;
  logic               term_first;
  logic               term_last;
  logic               term_layer_end;
  logic [2:0]         term_layer;
  logic [4:0]         term_index;
  logic signed [27:0] term_real;
  logic signed [27:0] term_imaginary;

  always_ff @(posedge clk) begin
    if (!rst_n)
      term_valid <= 1'b0;
    else
      term_valid <= pp_valid;
  end

  always_ff @(posedge clk) begin
    term_first     <= pp_first;
    term_last      <= pp_last;
    term_layer_end <= pp_layer_end;
    term_layer     <= pp_layer;
    term_index     <= pp_index;
    term_real      <= ((28'(pp_ir_high) - 28'(pp_qi_high)) <<< 6) + 28'(pp_ir_low) - 28'(pp_qi_low);
    term_imaginary <= ((28'(pp_ii_high) + 28'(pp_qr_high)) <<< 6) + 28'(pp_ii_low) + 28'(pp_qr_low);
  end

  // BASIS SUM
  logic               sum_done;
  logic               sum_layer_end;
  logic [2:0]         sum_layer;
  logic [4:0]         sum_index;
  logic [15:0]        sum_weight;
  logic signed [29:0] sum_real;
  logic signed [29:0] sum_imaginary;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_done <= 1'b0;
    else
      sum_done <= term_valid && term_last;
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      sum_real      <= (term_first ? 30'sd0 : sum_real) + 30'(term_real);
      sum_imaginary <= (term_first ? 30'sd0 : sum_imaginary) + 30'(term_imaginary);
    end
    sum_layer_end <= term_layer_end;
    sum_layer     <= term_layer;
    sum_index     <= term_index;
    sum_weight    <= active_weights[16 * term_layer +: 16];
  end

  // LAYER WEIGHT
  // The 30 x 16 product is split into the weight's two bytes.
  logic               weight_valid;
  logic               weight_layer_end;
  logic [2:0]         weight_layer;
  logic [4:0]         weight_index;
  logic signed [37:0] weight_real_low;
  logic signed [37:0] weight_real_high;
  logic signed [37:0] weight_imaginary_low;
  logic signed [37:0] weight_imaginary_high;
  logic signed [8:0]  weight_low;
  logic signed [8:0]  weight_high;

  assign weight_low  = {1'b0, sum_weight[7:0]};
  assign weight_high = {1'b0, sum_weight[15:8]};

  always_ff @(posedge clk) begin
    if (!rst_n)
      weight_valid <= 1'b0;
    else
      weight_valid <= sum_done;
  end

  always_ff @(posedge clk) begin
    weight_layer_end      <= sum_layer_end;
    weight_layer          <= sum_layer;
    weight_index          <= sum_index;
    weight_real_low       <= 38'(sum_real * weight_low);
    weight_real_high      <= 38'(sum_real * weight_high);
    weight_imaginary_low  <= 38'(sum_imaginary * weight_low);
    weight_imaginary_high <= 38'(sum_imaginary * weight_high);
  end

  logic               weighted_valid;
  logic               weighted_layer_end;
  logic [2:0]         weighted_layer;
  logic [4:0]         weighted_index;
  logic signed [45:0] weighted_real;
  logic signed [45:0] weighted_imaginary;

  always_ff @(posedge clk) begin
    if (!rst_n)
      weighted_valid <= 1'b0;
    else
      weighted_valid <= weight_valid;
  end

  always_ff @(posedge clk) begin
    weighted_layer_end <= weight_layer_end;
    weighted_layer     <= weight_layer;
    weighted_index     <= weight_index;
    weighted_real      <= (46'(weight_real_high) <<< 8) + 46'(weight_real_low);
    weighted_imaginary <= (46'(weight_imaginary_high) <<< 8) + 46'(weight_imaginary_low);
  end

  // ROUND TO Q3.12
  function automatic logic [15:0] round_element(input logic signed [45:0] value);
    logic signed [20:0] rounded;
    logic               increment;
    increment = value[25] && ((|value[24:0]) || value[26]);
    rounded   = 21'($signed(value[45:26])) + 21'(increment);
    if (rounded > 21'sd32767)
      return 16'h7fff;
    else if (rounded < -21'sd32768)
      return 16'h8000;
    else
      return rounded[15:0];
  endfunction

  // ELEMENT QUEUE
  // The deepest backlog is three elements, at a layer change where the
  // flush of one layer and the leading zero groups of the next add up to
  // thirteen writes. Four entries leave one spare.
  localparam int QUEUE_DEPTH = 4;

  logic [31:0] queue_element   [QUEUE_DEPTH];
  logic [4:0]  queue_index     [QUEUE_DEPTH];
  logic [2:0]  queue_layer     [QUEUE_DEPTH];
  logic        queue_layer_end [QUEUE_DEPTH];
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_read_pointer;
  logic [2:0]  queue_count;
  logic        queue_pop;

  always_ff @(posedge clk) begin
    if (weighted_valid) begin
      queue_element[queue_write_pointer]   <= {round_element(weighted_imaginary), round_element(weighted_real)};
      queue_index[queue_write_pointer]     <= weighted_index;
      queue_layer[queue_write_pointer]     <= weighted_layer;
      queue_layer_end[queue_write_pointer] <= weighted_layer_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= 2'd0;
      queue_read_pointer  <= 2'd0;
      queue_count         <= 3'd0;
    end else begin
      if (weighted_valid)
        queue_write_pointer <= queue_write_pointer + 2'd1;
      if (queue_pop)
        queue_read_pointer <= queue_read_pointer + 2'd1;
      queue_count <= queue_count + {2'd0, weighted_valid} - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(weighted_valid && !queue_pop && queue_count == 3'(QUEUE_DEPTH)));
  end

  // GROUP WRITER
  // Elements arrive in ascending port order within a layer. Each group of
  // four ports is written once the next element lies beyond it, and the rest
  // of the layer is flushed after its last element.
  logic [2:0]   group;
  logic [2:0]   group_layer;
  logic         flushing;
  logic [127:0] assembly;
  logic [4:0]   head_index;
  logic [2:0]   head_layer;
  logic         head_layer_end;
  logic         head_place;
  logic         head_write;

  assign head_index     = queue_index[queue_read_pointer];
  assign head_layer     = queue_layer[queue_read_pointer];
  assign head_layer_end = queue_layer_end[queue_read_pointer];
  assign head_place     = !flushing && queue_count != 3'd0 && head_index[4:2] == group;
  assign head_write     = !flushing && queue_count != 3'd0 && head_index[4:2] != group;
  assign queue_pop      = head_place;
  assign subband_written = flushing && group == 3'd7 && group_layer == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group           <= 3'd0;
      flushing        <= 1'b0;
      cb_write_enable <= 1'b0;
    end else begin
      cb_write_enable <= flushing || head_write;
      if (flushing) begin
        group <= group + 3'd1;
        if (group == 3'd7)
          flushing <= 1'b0;
      end else if (head_place) begin
        if (head_layer_end)
          flushing <= 1'b1;
      end else if (head_write) begin
        group <= group + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flushing || head_write) begin
      cb_write_address <= {flushing ? group_layer : head_layer, group};
      cb_write_data    <= assembly;
      assembly         <= 128'd0;
    end else if (head_place) begin
      // One constant slice per element, since a computed slice start reads
      // differently in the mutation reader
      for (int element = 0; element < 4; element++) begin
        if (head_index[1:0] == 2'(element))
          assembly[32 * element +: 32] <= queue_element[queue_read_pointer];
      end
      group_layer <= head_layer;
    end
    if (!rst_n)
      assembly <= 128'd0;
  end

  always_ff @(posedge clk) begin
    if (rst_n && head_write)
      assert (head_index[4:2] > group);
  end

endmodule
