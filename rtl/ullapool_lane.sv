// Complex multiply-accumulate lane of the matrix array.
module ullapool_lane (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] word,
  input  logic         capture_a,
  input  logic         capture_b,

  input  logic         load_gram,       // Gram operands for the next step
  input  logic         load_diagonal,   // both operands from the common layer
  input  logic         load_first,      // z_0 of a new pair of rows
  input  logic         load_half,       // rows use elements 2 and 3 of a word

  input  logic         op_valid,
  input  logic [1:0]   op_mode,
  input  logic         op_row,
  input  logic [2:0]   op_source,
  input  logic [2:0]   op_target,
  input  logic         op_first,
  input  logic         op_last,
  input  logic         op_conjugate_a,
  input  logic         op_conjugate_b,
  input  logic         op_loading,      // Gram diagonal starts from lambda
  input  logic [15:0]  factor_real,     // L or the pivot reciprocal r
  input  logic [15:0]  factor_imag,
  input  logic [4:0]   factor_exponent, // n of the reciprocal
  input  logic [27:0]  loading,         // lambda * 2^12

  output logic         gram_valid,
  output logic [63:0]  gram_value,

  input  logic         read_row,
  output logic [383:0] row_data
);

  localparam logic [1:0] MODE_GRAM    = 2'd0;
  localparam logic [1:0] MODE_FORWARD = 2'd1;
  localparam logic [1:0] MODE_SCALE   = 2'd2;
  localparam logic [1:0] MODE_BACK    = 2'd3;

  // INPUT WORDS
  logic [127:0] word_a;
  logic [127:0] word_b;
  logic         half;

  always_ff @(posedge clk) begin
    if (capture_a) word_a <= word;
    if (capture_b) word_b <= word;
    if (load_first) half <= load_half;
  end

  // ROW STORE
  // Work entries {Q, I} of 24 bits each hold z, then u, then y of the two rows in place.
  // In the Gram phase row 0 holds the step's operands, the common layer in 0-3.
  // Result entries keep y for the drain while the next pass runs, so y_0, which no
  // substitution step reads, goes there alone.
  logic [47:0] work   [2][8];
  logic [47:0] result [2][8];

  logic        narrow_write;
  logic        narrow_row;
  logic [2:0]  narrow_target;
  logic [47:0] narrow_value;
  logic        narrow_back;
  logic        scale_write;
  logic        scale_row;
  logic [2:0]  scale_target;
  logic [47:0] scale_value;

  // One write bus per row. A row's scale results come one cycle later than its other
  // results, in the other phase of its two-cycle rhythm, so they never meet on its bus.
  logic        narrow_work;
  logic [2:0]  write_target [2];
  logic [47:0] write_value  [2];
  logic        write_work   [2];
  logic        write_result [2];

  assign narrow_work = narrow_write && !(narrow_back && narrow_target == 3'd0);

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      logic narrow_here;
      logic scale_here;
      narrow_here       = narrow_write && narrow_row == row[0];
      scale_here        = scale_write && scale_row == row[0];
      write_target[row] = narrow_here ? narrow_target : scale_target;
      write_value[row]  = narrow_here ? narrow_value : scale_value;
      write_work[row]   = (narrow_here && narrow_work) || scale_here;
      write_result[row] = (narrow_here && narrow_back) || (scale_here && scale_target == 3'd7);
    end
  end

  function automatic logic [47:0] widen(input logic [31:0] element);
    return {{8{element[31]}}, element[31:16], {8{element[15]}}, element[15:0]};
  endfunction

  function automatic logic [47:0] first_entry(input logic [31:0] element);
    return {{4{element[31]}}, element[31:16], 4'd0, {4{element[15]}}, element[15:0], 4'd0};
  endfunction

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (load_gram && row == 0) begin
          if (entry < 4) work[row][entry] <= widen(word_a[32*entry +: 32]);
          else if (load_diagonal) work[row][entry] <= widen(word_a[32*(entry-4) +: 32]);
          else work[row][entry] <= widen(word_b[32*(entry-4) +: 32]);
        end else if (load_first && entry == 0) begin
          work[row][entry] <= first_entry(word_b[64*load_half+32*row +: 32]);
        end else if (write_work[row] && entry == 32'(write_target[row])) begin
          work[row][entry] <= write_value[row];
        end
        if (write_result[row] && entry == 32'(write_target[row]))
          result[row][entry] <= write_value[row];
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < 8; entry++)
      row_data[48*entry +: 48] = result[read_row][entry];
  end

  // OPERANDS
  logic [47:0]        source_entry;
  logic signed [15:0] left_real;
  logic signed [15:0] left_imag;
  logic               negate;

  always_comb begin
    if (op_mode == MODE_GRAM) source_entry = work[0][{1'b1, op_source[1:0]}];
    else if (narrow_work && narrow_row == op_row && narrow_target == op_source) source_entry = narrow_value;
    else source_entry = work[op_row][op_source];
  end

  assign left_real = (op_mode == MODE_GRAM) ? work[0][{1'b0, op_source[1:0]}][15:0] : factor_real;
  assign left_imag = (op_mode == MODE_GRAM) ? work[0][{1'b0, op_source[1:0]}][39:24] : factor_imag;
  assign negate    = (op_mode == MODE_FORWARD) || (op_mode == MODE_BACK);

  logic signed [16:0] operand_a_real;
  logic signed [16:0] operand_a_imag;
  logic signed [24:0] operand_b_real;
  logic signed [24:0] operand_b_imag;

  always_ff @(posedge clk) begin
    operand_a_real <= negate ? -17'(left_real) : 17'(left_real);
    operand_a_imag <= (negate ^ op_conjugate_a) ? -17'(left_imag) : 17'(left_imag);
    operand_b_real <= 25'($signed(source_entry[23:0]));
    operand_b_imag <= 25'($signed(source_entry[47:24]));
  end

  // OPERATION PIPELINE
  typedef struct packed {
    logic       valid;
    logic [1:0] mode;
    logic       row;
    logic [2:0] target;
    logic       first;
    logic       last;
    logic       loading;
    logic       conjugate_b;
    logic [4:0] exponent;
  } operation_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] mode;
    logic       row;
    logic [2:0] target;
    logic       first;
    logic       last;
    logic [4:0] exponent;
  } accumulate_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] mode;
    logic       row;
    logic [2:0] target;
    logic       last;
    logic [4:0] exponent;
  } result_t;

  operation_t  multiply_op;
  operation_t  combine_op;
  accumulate_t accumulate_op;
  result_t     narrow_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_op.valid   <= 1'b0;
      combine_op.valid    <= 1'b0;
      accumulate_op.valid <= 1'b0;
      narrow_op.valid     <= 1'b0;
    end else begin
      multiply_op.valid   <= op_valid;
      combine_op.valid    <= multiply_op.valid;
      accumulate_op.valid <= combine_op.valid;
      narrow_op.valid     <= accumulate_op.valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_op.mode        <= op_mode;
    multiply_op.row         <= op_row;
    multiply_op.target      <= op_target;
    multiply_op.first       <= op_first;
    multiply_op.last        <= op_last;
    multiply_op.loading     <= op_loading;
    multiply_op.conjugate_b <= op_conjugate_b;
    multiply_op.exponent    <= factor_exponent;
    combine_op.mode         <= multiply_op.mode;
    combine_op.row          <= multiply_op.row;
    combine_op.target       <= multiply_op.target;
    combine_op.first        <= multiply_op.first;
    combine_op.last         <= multiply_op.last;
    combine_op.loading      <= multiply_op.loading;
    combine_op.conjugate_b  <= multiply_op.conjugate_b;
    combine_op.exponent     <= multiply_op.exponent;
    accumulate_op.mode      <= combine_op.mode;
    accumulate_op.row       <= combine_op.row;
    accumulate_op.target    <= combine_op.target;
    accumulate_op.first     <= combine_op.first;
    accumulate_op.last      <= combine_op.last;
    accumulate_op.exponent  <= combine_op.exponent;
    narrow_op.mode          <= accumulate_op.mode;
    narrow_op.row           <= accumulate_op.row;
    narrow_op.target        <= accumulate_op.target;
    narrow_op.last          <= accumulate_op.last;
    narrow_op.exponent      <= accumulate_op.exponent;
  end

  // MULTIPLY
  // b is split into a signed high and an unsigned low part of 12 bits.
  logic signed [29:0] real_real_high;
  logic signed [29:0] real_real_low;
  logic signed [29:0] imag_imag_high;
  logic signed [29:0] imag_imag_low;
  logic signed [29:0] real_imag_high;
  logic signed [29:0] real_imag_low;
  logic signed [29:0] imag_real_high;
  logic signed [29:0] imag_real_low;

  always_ff @(posedge clk) begin
    real_real_high <= operand_a_real * $signed(operand_b_real[24:12]);
    real_real_low  <= operand_a_real * $signed({1'b0, operand_b_real[11:0]});
    imag_imag_high <= operand_a_imag * $signed(operand_b_imag[24:12]);
    imag_imag_low  <= operand_a_imag * $signed({1'b0, operand_b_imag[11:0]});
    real_imag_high <= operand_a_real * $signed(operand_b_imag[24:12]);
    real_imag_low  <= operand_a_real * $signed({1'b0, operand_b_imag[11:0]});
    imag_real_high <= operand_a_imag * $signed(operand_b_real[24:12]);
    imag_real_low  <= operand_a_imag * $signed({1'b0, operand_b_real[11:0]});
  end

  // COMBINE
  // conj(b) flips the sign of the two products that take the imaginary part of b
  logic signed [41:0] term_real;
  logic signed [41:0] term_imag;

  always_ff @(posedge clk) begin
    if (combine_op.conjugate_b) begin
      term_real <= ((42'(real_real_high) + 42'(imag_imag_high)) <<< 12)
                   + 42'(real_real_low) + 42'(imag_imag_low);
      term_imag <= ((42'(imag_real_high) - 42'(real_imag_high)) <<< 12)
                   + 42'(imag_real_low) - 42'(real_imag_low);
    end else begin
      term_real <= ((42'(real_real_high) - 42'(imag_imag_high)) <<< 12)
                   + 42'(real_real_low) - 42'(imag_imag_low);
      term_imag <= ((42'(real_imag_high) + 42'(imag_real_high)) <<< 12)
                   + 42'(real_imag_low) + 42'(imag_real_low);
    end
  end

  // START VALUE
  logic [31:0]        first_element;
  logic [47:0]        back_entry;
  logic signed [39:0] start_real;
  logic signed [39:0] start_imag;

  assign first_element = combine_op.target[0] ? word_a[64*half+32*combine_op.row +: 32]
                                              : word_b[64*half+32*combine_op.row +: 32];
  assign back_entry    = work[combine_op.row][combine_op.target];

  always_ff @(posedge clk) begin
    case (combine_op.mode)
      MODE_GRAM: begin
        start_real <= combine_op.loading ? {12'd0, loading} : '0;
        start_imag <= '0;
      end
      MODE_FORWARD: begin
        start_real <= {{8{first_element[15]}}, first_element[15:0], 16'd0};
        start_imag <= {{8{first_element[31]}}, first_element[31:16], 16'd0};
      end
      MODE_BACK: begin
        start_real <= {{4{back_entry[23]}}, back_entry[23:0], 12'd0};
        start_imag <= {{4{back_entry[47]}}, back_entry[47:24], 12'd0};
      end
      default: begin
        start_real <= '0;
        start_imag <= '0;
      end
    endcase
  end

  // ACCUMULATE
  // Two accumulators, one per row, so that two rows alternate cycle by cycle.
  logic signed [39:0] sum_real [2];
  logic signed [39:0] sum_imag [2];
  logic signed [42:0] total_real;
  logic signed [42:0] total_imag;

  assign total_real = 43'(accumulate_op.first ? start_real : sum_real[accumulate_op.row])
                      + 43'(term_real);
  assign total_imag = 43'(accumulate_op.first ? start_imag : sum_imag[accumulate_op.row])
                      + 43'(term_imag);

  function automatic logic signed [39:0] saturate40(input logic signed [42:0] value);
    if (value > 43'sh07F_FFFF_FFFF) return 40'sh7F_FFFF_FFFF;
    if (value < -43'sh080_0000_0000) return -40'sh80_0000_0000;
    return value[39:0];
  endfunction

  always_ff @(posedge clk) begin
    if (accumulate_op.valid) begin
      sum_real[accumulate_op.row] <= saturate40(total_real);
      sum_imag[accumulate_op.row] <= saturate40(total_imag);
    end
  end

  // NARROW
  logic signed [39:0] final_real;
  logic signed [39:0] final_imag;

  assign final_real = sum_real[narrow_op.row];
  assign final_imag = sum_imag[narrow_op.row];

  function automatic logic [23:0] narrow24(input logic signed [39:0] value);
    logic signed [28:0] rounded;
    rounded = 29'(value >>> 12) + 29'({28'd0, value[11] & ((|value[10:0]) | value[12])});
    if (rounded > 29'sd8388607) return 24'h7F_FFFF;
    if (rounded < -29'sd8388608) return 24'h80_0000;
    return rounded[23:0];
  endfunction

  function automatic logic [31:0] narrow32(input logic signed [39:0] value);
    logic signed [36:0] rounded;
    rounded = 37'(value >>> 4) + 37'({36'd0, value[3] & ((|value[2:0]) | value[4])});
    if (rounded > 37'sd2147483647) return 32'h7FFF_FFFF;
    if (rounded < -37'sd2147483648) return 32'h8000_0000;
    return rounded[31:0];
  endfunction

  assign narrow_write  = narrow_op.valid && narrow_op.last
                         && (narrow_op.mode == MODE_FORWARD || narrow_op.mode == MODE_BACK);
  assign narrow_back   = narrow_op.mode == MODE_BACK;
  assign narrow_row    = narrow_op.row;
  assign narrow_target = narrow_op.target;
  assign narrow_value  = {narrow24(final_imag), narrow24(final_real)};

  always_ff @(posedge clk) begin
    if (!rst_n) gram_valid <= 1'b0;
    else gram_valid <= narrow_op.valid && narrow_op.last && narrow_op.mode == MODE_GRAM;
  end

  always_ff @(posedge clk) begin
    if (narrow_op.valid && narrow_op.last && narrow_op.mode == MODE_GRAM)
      gram_value <= {narrow32(final_imag), narrow32(final_real)};
  end

  // SCALE BY THE PIVOT RECIPROCAL
  // rhe(x, n - 6) is taken as rhe(x * 2^6, n), which is exact for n below 6 as well.
  logic signed [45:0] shift_quotient [2];
  logic               shift_up [2];
  logic               shift_valid;
  logic               shift_row;
  logic [2:0]         shift_target;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      logic signed [45:0] scaled;
      logic [31:0]        low;
      logic [4:0]         position;
      logic               round_bit;
      logic               sticky;
      // the six low bits of x * 2^6 are zero, so an exponent of 0 rounds nothing
      scaled    = {(part == 0) ? final_real : final_imag, 6'd0};
      low       = scaled[31:0];
      position  = (narrow_op.exponent == 5'd0) ? 5'd0 : narrow_op.exponent - 5'd1;
      round_bit = low[position];
      sticky    = |(low & ~(32'hFFFF_FFFF << position));
      shift_quotient[part] <= scaled >>> narrow_op.exponent;
      shift_up[part]       <= round_bit && (sticky || low[narrow_op.exponent]);
    end
    shift_row    <= narrow_op.row;
    shift_target <= narrow_op.target;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) shift_valid <= 1'b0;
    else shift_valid <= narrow_op.valid && narrow_op.last && narrow_op.mode == MODE_SCALE;
  end

  function automatic logic [23:0] round24(input logic signed [45:0] quotient, input logic up);
    if (quotient > 46'sd8388607) return 24'h7F_FFFF;
    if (quotient == 46'sd8388607) return 24'h7F_FFFF;
    if (quotient < -46'sd8388608) return 24'h80_0000;
    return quotient[23:0] + {23'd0, up};
  endfunction

  assign scale_write  = shift_valid;
  assign scale_row    = shift_row;
  assign scale_target = shift_target;
  assign scale_value  = {round24(shift_quotient[1], shift_up[1]),
                         round24(shift_quotient[0], shift_up[0])};

  always_ff @(posedge clk) begin
    if (rst_n && narrow_write && scale_write) assert (narrow_row != scale_row);
  end

endmodule
