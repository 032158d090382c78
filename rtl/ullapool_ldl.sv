// LDL^H factorization of the Gram matrix in the factor store.
module ullapool_ldl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        done,
  output logic        read_enable,
  output logic [5:0]  read_address,
  input  logic [63:0] read_data,
  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic [63:0] write_data,
  output logic        flag_pivot
);

  typedef struct packed {
    logic       valid;
    logic       initial_term;  // A item, starts the row
    logic       pivot;
    logic       last;
    logic [2:0] row;
    logic [2:0] column;
    logic [2:0] term;          // k of an E item
  } item_t;

  // SEQUENCER
  logic       active;
  logic       issuing;
  logic [2:0] column;
  logic [2:0] row;
  logic [2:0] item;
  logic [2:0] term;
  logic       item_initial;
  logic       item_pivot;
  logic       item_last;
  logic       item_ready;
  logic [5:0] item_address;
  logic       issue;

  logic [63:0] written;      // E entries in the upper triangle
  logic [7:0]  recip_ready;
  logic [7:0]  line_pending; // L row entries not yet staged
  logic [2:0]  recip_column;
  logic        recip_soon;
  logic        recip_done;

  assign item_initial = (item == 3'd0);
  assign term         = item - 3'd1;
  assign item_pivot   = (row == column);
  assign item_last    = (item == column);

  // E_i0 equals A_i0, so column 0 leaves it in place and has no off-diagonal rows to form
  always_comb begin
    if (item_initial) item_address = {row, column};
    else if (term == 3'd0) item_address = {row, 3'd0};
    else item_address = {term, row};
  end

  always_comb begin
    item_ready = 1'b1;
    if (!item_initial && term != 3'd0 && !written[item_address]) item_ready = 1'b0;
    if (!item_initial && item_pivot) begin
      if (!(recip_ready[term] || (recip_soon && recip_column == term))) item_ready = 1'b0;
      if (line_pending[term]) item_ready = 1'b0;
    end
  end

  assign issue = active && issuing && item_ready;

  // read port registered, one cycle after the decision
  always_ff @(posedge clk) begin
    if (!rst_n) read_enable <= 1'b0;
    else read_enable <= issue;
    read_address <= item_address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      issuing <= 1'b0;
      column  <= '0;
      row     <= '0;
      item    <= '0;
    end else if (start) begin
      active  <= 1'b1;
      issuing <= 1'b1;
      column  <= '0;
      row     <= '0;
      item    <= '0;
    end else begin
      if (done) active <= 1'b0;
      if (issue) begin
        if (!item_last) begin
          item <= item + 3'd1;
        end else if (column == 3'd0 || row == 3'd7) begin
          item <= '0;
          if (column == 3'd7) begin
            issuing <= 1'b0;
          end else begin
            column <= column + 3'd1;
            row    <= column + 3'd1;
          end
        end else begin
          item <= '0;
          row  <= row + 3'd1;
        end
      end
    end
  end

  // ITEM PIPELINE
  // stage 1 reads the store, 3 to 5 scale a pivot row's E to L, 6 and 7 form E conj(L),
  // 8 sums the column and 9 narrows it
  item_t       issued;
  item_t       stage [1:9];
  logic [63:0] data  [3:6];

  always_comb begin
    issued.valid        = issue;
    issued.initial_term = item_initial;
    issued.pivot        = item_pivot;
    issued.last         = item_last;
    issued.row          = row;
    issued.column       = column;
    issued.term         = term;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 1; index <= 9; index++) stage[index] <= '0;
    end else begin
      stage[1] <= issued;
      for (int index = 2; index <= 9; index++) stage[index] <= stage[index - 1];
    end
  end

  always_ff @(posedge clk) begin
    data[3] <= read_data;
    data[4] <= data[3];
    data[5] <= data[4];
    data[6] <= data[5];
  end

  // L SCALING
  // The reciprocal of column k is picked one stage ahead of the product, straight from the
  // reciprocal unit in the cycle that it is done.
  logic [14:0] recip_mantissa;
  logic [4:0]  recip_exponent;
  logic [14:0] mantissa [8];
  logic [4:0]  exponent [8];
  logic [14:0] scale_mantissa;
  logic [5:0]  scale_shift_first;

  always_ff @(posedge clk) begin
    if (recip_done && recip_column == stage[2].term) begin
      scale_mantissa    <= recip_mantissa;
      scale_shift_first <= {1'b0, recip_exponent} + 6'd2;
    end else begin
      scale_mantissa    <= mantissa[stage[2].term];
      scale_shift_first <= {1'b0, exponent[stage[2].term]} + 6'd2;
    end
  end

  // E is split into a signed top part and two unsigned parts of 11 bits
  function automatic logic signed [11:0] slice(input logic [31:0] value, input int part);
    case (part)
      0:       return $signed({1'b0, value[10:0]});
      1:       return $signed({1'b0, value[21:11]});
      default: return $signed({{2{value[31]}}, value[31:22]});
    endcase
  endfunction

  logic signed [27:0] scale_partial [2][3];
  logic [5:0]         scale_shift_second;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++)
      for (int piece = 0; piece < 3; piece++)
        scale_partial[part][piece] <= slice(data[3][32*part +: 32], piece) * $signed({1'b0, scale_mantissa});
    scale_shift_second <= scale_shift_first;
  end

  logic signed [47:0] scale_product [2];
  logic [5:0]         scale_shift;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++)
      scale_product[part] <= (48'(scale_partial[part][2]) <<< 22) + (48'(scale_partial[part][1]) <<< 11)
                             + 48'(scale_partial[part][0]);
    scale_shift <= scale_shift_second;
  end

  logic [15:0] scaled [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic signed [47:0] quotient;
      logic [31:0]        low;
      logic [4:0]         position;
      logic               round_bit;
      logic               sticky;
      logic               round_up;
      quotient  = scale_product[part] >>> scale_shift;
      low       = scale_product[part][31:0];
      position  = 5'(scale_shift - 6'd1);
      round_bit = low[position];
      sticky    = |(low & ~(32'hFFFF_FFFF << position));
      round_up  = round_bit && (sticky || quotient[0]);
      if (quotient > 48'sd32767) scaled[part] = 16'h7FFF;
      else if (quotient < -48'sd32768) scaled[part] = 16'h8000;
      else if (quotient == 48'sd32767) scaled[part] = 16'h7FFF;
      else scaled[part] = quotient[15:0] + {15'd0, round_up};
    end
  end

  logic [31:0] line     [8];   // {Q, I} of the L row entries
  logic [2:0]  line_row [8];
  logic        line_new;

  assign line_new = stage[5].valid && stage[5].pivot && !stage[5].initial_term;

  always_ff @(posedge clk) begin
    if (line_new) begin
      line[stage[5].term]     <= {scaled[1], scaled[0]};
      line_row[stage[5].term] <= stage[5].row;
    end
  end

  // COLUMN PRODUCT
  // An A entry enters as A times -2^12, so that the sum starts at A * 2^12.
  logic signed [15:0] factor_real;
  logic signed [15:0] factor_imag;

  always_ff @(posedge clk) begin
    if (stage[5].initial_term) begin
      factor_real <= -16'sd4096;
      factor_imag <= '0;
    end else if (line_new) begin
      factor_real <= scaled[0];
      factor_imag <= scaled[1];
    end else begin
      factor_real <= line[stage[5].term][15:0];
      factor_imag <= line[stage[5].term][31:16];
    end
  end

  // E times conj(L), by the three parts of E
  logic signed [27:0] real_real [3];
  logic signed [27:0] imag_imag [3];
  logic signed [27:0] imag_real [3];
  logic signed [27:0] real_imag [3];

  always_ff @(posedge clk) begin
    for (int piece = 0; piece < 3; piece++) begin
      real_real[piece] <= slice(data[6][31:0], piece) * factor_real;
      imag_imag[piece] <= slice(data[6][63:32], piece) * factor_imag;
      imag_real[piece] <= slice(data[6][63:32], piece) * factor_real;
      real_imag[piece] <= slice(data[6][31:0], piece) * factor_imag;
    end
  end

  logic signed [48:0] column_term [2];

  always_ff @(posedge clk) begin
    column_term[0] <= ((49'(real_real[2]) + 49'(imag_imag[2])) <<< 22)
                      + ((49'(real_real[1]) + 49'(imag_imag[1])) <<< 11)
                      + 49'(real_real[0]) + 49'(imag_imag[0]);
    column_term[1] <= ((49'(imag_real[2]) - 49'(real_imag[2])) <<< 22)
                      + ((49'(imag_real[1]) - 49'(real_imag[1])) <<< 11)
                      + 49'(imag_real[0]) - 49'(real_imag[0]);
  end

  // COLUMN SUM
  logic signed [51:0] sum [2];

  always_ff @(posedge clk) begin
    if (stage[8].valid) begin
      for (int part = 0; part < 2; part++) begin
        if (stage[8].initial_term) sum[part] <= -52'(column_term[part]);
        else sum[part] <= sum[part] - 52'(column_term[part]);
      end
    end
  end

  // NARROW AND CLAMP
  logic [31:0] column_value [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic signed [40:0] rounded;
      rounded = 41'(sum[part] >>> 12)
                + 41'({40'd0, sum[part][11] & ((|sum[part][10:0]) | sum[part][12])});
      if (rounded > 41'sd2147483647) column_value[part] = 32'h7FFF_FFFF;
      else if (rounded < -41'sd2147483648) column_value[part] = 32'h8000_0000;
      else column_value[part] = rounded[31:0];
    end
  end

  logic        pivot_valid;
  logic [30:0] pivot_value;
  logic        entry_valid;
  logic [5:0]  entry_address;
  logic [63:0] entry_data;
  logic        entry_written;
  logic        pivot_low;

  assign pivot_low = column_value[0][31] || column_value[0] == 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivot_valid <= 1'b0;
      flag_pivot  <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      pivot_valid <= stage[9].valid && stage[9].last && stage[9].pivot;
      flag_pivot  <= stage[9].valid && stage[9].last && stage[9].pivot && pivot_low;
      if (stage[9].valid && stage[9].last && !stage[9].pivot) entry_valid <= 1'b1;
      else if (entry_written) entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    pivot_value <= pivot_low ? 31'd1 : column_value[0][30:0];
    if (stage[9].valid && stage[9].last && !stage[9].pivot) begin
      entry_address <= {stage[9].column, stage[9].row};
      entry_data    <= {column_value[1], column_value[0]};
    end
  end

  // RECIPROCAL
  ullapool_recip u_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (pivot_valid),
    .pivot    (pivot_value),
    .soon     (recip_soon),
    .done     (recip_done),
    .exponent (recip_exponent),
    .mantissa (recip_mantissa)
  );

  logic final_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recip_ready   <= '0;
      recip_column  <= '0;
      final_written <= 1'b0;
    end else if (start) begin
      recip_ready   <= '0;
      recip_column  <= '0;
      final_written <= 1'b0;
    end else begin
      if (stage[9].valid && stage[9].last && stage[9].pivot) recip_column <= stage[9].column;
      if (recip_soon) recip_ready[recip_column] <= 1'b1;
      if (recip_done && recip_column == 3'd7) final_written <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (recip_done) begin
      mantissa[recip_column] <= recip_mantissa;
      exponent[recip_column] <= recip_exponent;
    end
  end

  // FACTOR STORE WRITES
  // The reciprocal is written at once, and an E value waits at most one cycle behind it.
  // L entries are staged one at a time and go out in free cycles.
  logic       line_staged;
  logic [5:0] line_staged_address;
  logic [63:0] line_staged_data;
  logic       line_staged_written;
  logic       line_take;
  logic [2:0] line_take_term;

  always_comb begin
    line_take_term = '0;
    for (int index = 7; index >= 0; index--)
      if (line_pending[index]) line_take_term = 3'(index);
  end

  assign entry_written       = entry_valid && !recip_done;
  assign line_staged_written = line_staged && !recip_done && !entry_valid;
  assign line_take           = (!line_staged || line_staged_written) && line_pending != '0;
  assign write_enable        = recip_done || entry_valid || line_staged;

  always_comb begin
    if (recip_done) begin
      write_address = {recip_column, recip_column};
      write_data    = {43'd0, recip_exponent, 1'b0, recip_mantissa};
    end else if (entry_valid) begin
      write_address = entry_address;
      write_data    = entry_data;
    end else begin
      write_address = line_staged_address;
      write_data    = line_staged_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written      <= '0;
      line_pending <= '0;
      line_staged  <= 1'b0;
    end else if (start) begin
      written      <= '0;
      line_pending <= '0;
      line_staged  <= 1'b0;
    end else begin
      if (entry_written) written[entry_address] <= 1'b1;
      if (line_take) line_pending[line_take_term] <= 1'b0;
      if (line_new) line_pending[stage[5].term] <= 1'b1;
      if (line_take) line_staged <= 1'b1;
      else if (line_staged_written) line_staged <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (line_take) begin
      line_staged_address <= {line_row[line_take_term], line_take_term};
      line_staged_data    <= {{16{line[line_take_term][31]}}, line[line_take_term][31:16],
                              {16{line[line_take_term][15]}}, line[line_take_term][15:0]};
    end
  end

  assign done = active && !issuing && final_written && !entry_valid && !line_staged && line_pending == '0;

  // PIVOT LOOP BOUND
  // Cycles from the read of a pivot row's last entry to the write of its reciprocal.
  logic [4:0] loop_age [2];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++)
      if (loop_age[index] != 5'd31) loop_age[index] <= loop_age[index] + 5'd1;
    if (stage[1].valid && stage[1].pivot && stage[1].last) loop_age[stage[1].column[0]] <= 5'd1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && recip_done) assert (loop_age[recip_column[0]] <= 5'd16);
    if (rst_n && stage[9].valid && stage[9].last && !stage[9].pivot) assert (!entry_valid || entry_written);
  end

endmodule
