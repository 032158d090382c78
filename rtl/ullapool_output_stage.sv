// Precoder row staging with row exponents, and the block-aligned precoder stream.
module ullapool_output_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // ROWS FROM THE MATRIX ARRAY
  input  logic         st_row_valid,
  output logic         st_row_ready,
  input  logic [4:0]   st_row_index,
  input  logic [383:0] st_row_data,
  output logic         st_subband_ready,
  input  logic         st_subband_done,
  input  logic         st_subband_last,

  // PRECODER STREAM
  output logic         pc_out_valid,
  output logic         pc_out_last,
  output logic [3:0]   pc_out_exp,
  output logic [127:0] pc_out_data,
  input  logic         pc_out_ready,
  output logic         solve_complete
);

  // STAGING SRAM STATE
  logic       fill_pointer;
  logic       stream_pointer;
  logic [1:0] full;
  logic [1:0] solve_last;
  logic       done_pending;
  logic       done_last;
  logic       fill_started;           // a row of the current fill is staged
  logic [3:0] row_exponents [2][32];
  logic [3:0] block_exponent [2];

  logic       flip;
  logic       stream_end;
  logic       fill_pointer_next;
  logic       stream_pointer_next;
  logic [1:0] full_next;
  logic       done_pending_next;

  // ROW PIPELINE
  // A row takes one cycle for its exponent and one per 64-bit word, and the
  // next row is taken while the last word is narrowed.
  logic         row_accept;
  logic [2:0]   row_step;
  logic [2:0]   row_step_next;
  logic [383:0] row_data;
  logic [4:0]   row_index;
  logic [3:0]   row_exponent;
  logic [3:0]   exponent_new;
  logic [22:0]  sign_differ;

  assign row_accept = st_row_valid && st_row_ready;

  always_comb begin
    if (row_accept)
      row_step_next = 3'd1;
    else if (row_step == 3'd5)
      row_step_next = 3'd0;
    else if (row_step != 3'd0)
      row_step_next = row_step + 3'd1;
    else
      row_step_next = 3'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_step <= 3'd0;
    else
      row_step <= row_step_next;
  end

  always_ff @(posedge clk) begin
    if (row_accept) begin
      row_data  <= st_row_data;
      row_index <= st_row_index;
    end
  end

  // ROW EXPONENT
  // The least redundant sign count over all parts is the leading zero count
  // of the OR of each part's bits that differ from its sign.
  always_comb begin
    sign_differ = 23'd0;
    for (int part = 0; part < 16; part++)
      sign_differ = sign_differ | (row_data[24 * part +: 23] ^ {23{row_data[24 * part + 23]}});
    exponent_new = 4'd15;
    for (int position = 8; position < 23; position++)
      if (sign_differ[position])
        exponent_new = 4'(22 - position);
  end

  always_ff @(posedge clk) begin
    if (row_step == 3'd1) begin
      row_exponent                            <= exponent_new;
      row_exponents[fill_pointer][row_index]  <= exponent_new;
      if (!fill_started || exponent_new < block_exponent[fill_pointer])
        block_exponent[fill_pointer] <= exponent_new;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_started <= 1'b0;
    else if (flip)
      fill_started <= 1'b0;
    else if (row_step == 3'd1)
      fill_started <= 1'b1;
  end

  // NARROW TO Q1.15
  // staged = sat16(rhe(v, 8 - e)) is taken as rhe(v * 2^7, 15 - e), so a
  // single right shift covers the left shifts of e above 8.
  function automatic logic [16:0] narrow_part(input logic [23:0] value, input logic [3:0] exponent);
    logic [30:0] aligned;
    logic [15:0] shifted;
    logic [30:0] below;
    logic [3:0]  shift;
    logic        round_bit;
    logic        sticky;
    aligned   = {value, 7'd0};
    shift     = ~exponent;
    shifted   = 16'($signed(aligned) >>> shift);
    below     = (31'd1 << shift) - 31'd1;
    round_bit = shift != 4'd0 && aligned[shift - 4'd1];
    sticky    = |(aligned & (below >> 1));
    return {round_bit && (sticky || shifted[0]), shifted};
  endfunction

  logic        narrow_valid;
  logic [6:0]  narrow_address;
  logic [15:0] narrow_quotient  [4];
  logic [3:0]  narrow_increment;
  logic [1:0]  row_word;
  logic [16:0] narrowed [4];

  assign row_word = 2'(row_step - 3'd2);

  always_comb begin
    for (int part = 0; part < 4; part++)
      narrowed[part] = narrow_part(row_data[96 * row_word + 24 * part +: 24], row_exponent);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      narrow_valid <= 1'b0;
    else
      narrow_valid <= row_step >= 3'd2;
  end

  always_ff @(posedge clk) begin
    narrow_address <= {row_index, row_word};
    for (int part = 0; part < 4; part++) begin
      narrow_quotient[part]  <= narrowed[part][15:0];
      narrow_increment[part] <= narrowed[part][16];
    end
  end

  // STAGING WRITE
  logic        stage_write;
  logic [6:0]  stage_address;
  logic [63:0] stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_write <= 1'b0;
    else
      stage_write <= narrow_valid;
  end

  always_ff @(posedge clk) begin
    stage_address <= narrow_address;
    for (int part = 0; part < 4; part++) begin
      if (narrow_increment[part] && narrow_quotient[part] == 16'h7fff)
        stage_data[16 * part +: 16] <= 16'h7fff;
      else
        stage_data[16 * part +: 16] <= narrow_quotient[part] + 16'(narrow_increment[part]);
    end
  end

  // SUBBAND HANDOVER
  // A done waits until its last row is written, and the next rows wait
  // until the other staging SRAM is free.
  assign flip = done_pending && row_step == 3'd0 && !narrow_valid;

  always_comb begin
    full_next           = full;
    fill_pointer_next   = fill_pointer;
    stream_pointer_next = stream_pointer;
    done_pending_next   = (done_pending && !flip) || st_subband_done;
    if (flip) begin
      full_next[fill_pointer] = 1'b1;
      fill_pointer_next       = !fill_pointer;
    end
    if (stream_end) begin
      full_next[stream_pointer] = 1'b0;
      stream_pointer_next       = !stream_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer     <= 1'b0;
      stream_pointer   <= 1'b0;
      full             <= 2'b00;
      done_pending     <= 1'b0;
      st_subband_ready <= 1'b0;
      st_row_ready     <= 1'b0;
    end else begin
      fill_pointer     <= fill_pointer_next;
      stream_pointer   <= stream_pointer_next;
      full             <= full_next;
      done_pending     <= done_pending_next;
      st_subband_ready <= !full_next[fill_pointer_next] && !done_pending_next;
      st_row_ready     <= !full_next[fill_pointer_next] && !done_pending_next
                          && (row_step_next == 3'd0 || row_step_next == 3'd5);
    end
  end

  always_ff @(posedge clk) begin
    if (st_subband_done)
      done_last <= st_subband_last;
    if (flip)
      solve_last[fill_pointer] <= done_last;
  end

  // STREAM FETCH
  // A beat is fetched only when the port side can hold it, so a stall of any
  // length stops the fetch and loses nothing.
  logic       accept;
  logic [1:0] slots_used;             // beats fetched and not yet accepted
  logic [1:0] slots_free_used;
  logic       fetch_start;
  logic       second_word;
  logic [5:0] beat;
  logic [3:0] beat_shift;
  logic [3:0] beat_exp;
  logic       beat_solve_last;

  assign accept          = pc_out_valid && pc_out_ready;
  assign slots_free_used = slots_used - 2'(accept);
  assign fetch_start     = full[stream_pointer] && !second_word && slots_free_used != 2'd3;
  assign stream_end      = second_word && beat == 6'd63;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_used  <= 2'd0;
      second_word <= 1'b0;
      beat        <= 6'd0;
    end else begin
      slots_used  <= slots_free_used + 2'(fetch_start);
      second_word <= fetch_start;
      if (second_word)
        beat <= beat + 6'd1;
    end
  end

  logic [3:0] fetch_shift;

  assign fetch_shift = row_exponents[stream_pointer][beat[5:1]] - block_exponent[stream_pointer];

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      beat_shift      <= fetch_shift;
      beat_exp        <= block_exponent[stream_pointer];
      beat_solve_last <= solve_last[stream_pointer];
    end
  end

  // STREAM READ PIPELINE
  logic        read_enable;
  logic        read_memory;
  logic [6:0]  read_address;
  logic        read_half;
  logic        read_last;
  logic [3:0]  read_shift;
  logic [3:0]  read_exp;
  logic        read_solve_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_enable <= 1'b0;
    else
      read_enable <= fetch_start || second_word;
  end

  always_ff @(posedge clk) begin
    read_memory  <= stream_pointer;
    read_address <= {beat, second_word};
    read_half    <= second_word;
    read_last    <= beat == 6'd63;
    if (fetch_start) begin
      read_shift      <= fetch_shift;
      read_exp        <= block_exponent[stream_pointer];
      read_solve_last <= solve_last[stream_pointer];
    end else begin
      read_shift      <= beat_shift;
      read_exp        <= beat_exp;
      read_solve_last <= beat_solve_last;
    end
  end

  logic        return_valid;
  logic        return_memory;
  logic        return_half;
  logic        return_last;
  logic [3:0]  return_shift;
  logic [3:0]  return_exp;
  logic        return_solve_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      return_valid <= 1'b0;
    else
      return_valid <= read_enable;
  end

  always_ff @(posedge clk) begin
    return_memory     <= read_memory;
    return_half       <= read_half;
    return_last       <= read_last;
    return_shift      <= read_shift;
    return_exp        <= read_exp;
    return_solve_last <= read_solve_last;
  end

  logic [63:0] memory_data [2];
  logic        word_valid;
  logic        word_half;
  logic        word_last;
  logic [3:0]  word_shift;
  logic [3:0]  word_exp;
  logic        word_solve_last;
  logic [63:0] word_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= return_valid;
  end

  always_ff @(posedge clk) begin
    word_half       <= return_half;
    word_last       <= return_last;
    word_shift      <= return_shift;
    word_exp        <= return_exp;
    word_solve_last <= return_solve_last;
    if (return_valid)
      word_data <= memory_data[return_memory];
  end

  // BLOCK ALIGNMENT
  function automatic logic [16:0] align_part(input logic [15:0] value, input logic [3:0] shift);
    logic [15:0] shifted;
    logic [15:0] below;
    logic        round_bit;
    logic        sticky;
    shifted   = $signed(value) >>> shift;
    below     = (16'd1 << shift) - 16'd1;
    round_bit = shift != 4'd0 && value[shift - 4'd1];
    sticky    = |(value & (below >> 1));
    return {round_bit && (sticky || shifted[0]), shifted};
  endfunction

  logic        align_valid;
  logic        align_half;
  logic        align_last;
  logic [3:0]  align_exp;
  logic        align_solve_last;
  logic [15:0] align_quotient [4];
  logic [3:0]  align_increment;
  logic [16:0] aligned [4];

  always_comb begin
    for (int part = 0; part < 4; part++)
      aligned[part] = align_part(word_data[16 * part +: 16], word_shift);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      align_valid <= 1'b0;
    else
      align_valid <= word_valid;
  end

  always_ff @(posedge clk) begin
    align_half       <= word_half;
    align_last       <= word_last;
    align_exp        <= word_exp;
    align_solve_last <= word_solve_last;
    for (int part = 0; part < 4; part++) begin
      align_quotient[part]  <= aligned[part][15:0];
      align_increment[part] <= aligned[part][16];
    end
  end

  // BEAT ASSEMBLY
  // A shift of one or more leaves room for the increment, so no clamp is needed.
  logic [63:0]  align_word;
  logic [63:0]  beat_low;
  logic         push;
  logic [133:0] push_entry;

  always_comb begin
    for (int part = 0; part < 4; part++)
      align_word[16 * part +: 16] = align_quotient[part] + 16'(align_increment[part]);
  end

  always_ff @(posedge clk) begin
    if (align_valid && !align_half)
      beat_low <= align_word;
  end

  assign push       = align_valid && align_half;
  assign push_entry = {align_solve_last, align_last, align_exp, align_word, beat_low};

  // PORT REGISTER AND SKID ENTRIES
  // After a beat is taken the port is empty for one cycle, so beats leave
  // at most every other cycle even from the skid entries.
  logic [133:0] skid [2];
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_popped;
  logic         skid_pop;
  logic         skid_push;
  logic         port_load;
  logic [133:0] port_entry;
  logic         port_solve_last;

  assign skid_pop          = !pc_out_valid && skid_count != 2'd0;
  assign skid_count_popped = skid_count - 2'(skid_pop);
  assign skid_push         = push && (pc_out_valid || skid_count != 2'd0);
  assign port_load         = !pc_out_valid && (skid_count != 2'd0 || push);
  assign port_entry        = skid_count != 2'd0 ? skid[0] : push_entry;

  always_ff @(posedge clk) begin
    if (skid_pop)
      skid[0] <= skid[1];
    if (skid_push)
      skid[skid_count_popped[0]] <= push_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_count <= 2'd0;
    else
      skid_count <= skid_count_popped + 2'(skid_push);
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      pc_out_valid <= 1'b0;
    else if (pc_out_valid)
      pc_out_valid <= !pc_out_ready;
    else
      pc_out_valid <= port_load;
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_solve_last <= port_entry[133];
      pc_out_exp      <= port_entry[131:128];
      pc_out_data     <= port_entry[127:0];
    end
  end

  // The last flag is a control output, so it is known from reset on
  always_ff @(posedge clk) begin
    if (!rst_n)
      pc_out_last <= 1'b0;
    else if (port_load)
      pc_out_last <= port_entry[132];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      solve_complete <= 1'b0;
    else
      solve_complete <= accept && pc_out_last && port_solve_last;
  end

  // STAGING MEMORIES
  for (genvar memory = 0; memory < 2; memory++) begin : g_memory
    logic writing;
    logic reading;

    assign writing = stage_write && fill_pointer == memory;
    assign reading = read_enable && read_memory == memory;

    ullapool_sram_128x64 u_sram (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (writing || reading),
      .write     (writing),
      .address   (writing ? stage_address : read_address),
      .write_data(stage_data),
      .read_data (memory_data[memory])
    );
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(stage_write && read_enable && fill_pointer == read_memory));
      assert (!(skid_push && skid_count_popped == 2'd2));
    end
  end

endmodule
