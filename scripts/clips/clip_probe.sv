// Cycles in which each narrowing of the block saturates, by part, printed at the end of a run.

// LINES OF THE REPORT
package ullapool_clip_report;

  function automatic string part_name(input int part);
    return part == 0 ? "real" : "imag";
  endfunction

  // Lane -1 marks a unit outside the matrix-array lanes
  function automatic void count(input string narrowing, input int lane, input int part, input int cycles);
    if (lane < 0)
      $display("CLIP %s - %s %0d", narrowing, part_name(part), cycles);
    else
      $display("CLIP %s %0d %s %0d", narrowing, lane, part_name(part), cycles);
  endfunction

  function automatic void check(input string name, input int lane, input int events, input int mismatches);
    if (lane < 0)
      $display("CLIP check %s - %0d %0d", name, events, mismatches);
    else
      $display("CLIP check %s %0d %0d %0d", name, lane, events, mismatches);
  endfunction

endpackage

// MATRIX-ARRAY LANE
module ullapool_clip_lane_probe #(
  parameter int LANE = 0
) (
  input logic               clk,
  input logic               rst_n,
  input logic               clipped,
  input logic               combine_loading,
  input logic               accumulate_valid,
  input logic               accumulate_first,
  input logic [1:0]         accumulate_mode,
  input logic               accumulate_row,
  input logic signed [42:0] total_real,
  input logic signed [42:0] total_imag,
  input logic               narrow_valid,
  input logic               narrow_last,
  input logic [1:0]         narrow_mode,
  input logic               narrow_row,
  input logic signed [39:0] final_real,
  input logic signed [39:0] final_imag,
  input logic               scale_write,
  input logic signed [45:0] quotient_real,
  input logic signed [45:0] quotient_imag
);

  import ullapool_clip_report::*;

  localparam logic [1:0] MODE_GRAM    = 2'd0;
  localparam logic [1:0] MODE_FORWARD = 2'd1;
  localparam logic [1:0] MODE_SCALE   = 2'd2;
  localparam logic [1:0] MODE_BACK    = 2'd3;

  // SATURATION TESTS OF THE LANE
  function automatic logic clips24(input logic signed [39:0] value);
    logic signed [28:0] rounded;
    rounded = 29'(value >>> 12) + 29'({28'd0, value[11] & ((|value[10:0]) | value[12])});
    return rounded > 29'sd8388607 || rounded < -29'sd8388608;
  endfunction

  // round24 takes its clamp from 2^23 - 1 up, so a quotient of 2^23 - 1 counts
  function automatic logic clamps24(input logic signed [45:0] quotient);
    return quotient >= 46'sd8388607 || quotient < -46'sd8388608;
  endfunction

  function automatic logic clips32(input logic signed [39:0] value);
    logic signed [36:0] rounded;
    rounded = 37'(value >>> 4) + 37'({36'd0, value[3] & ((|value[2:0]) | value[4])});
    return rounded > 37'sd2147483647 || rounded < -37'sd2147483648;
  endfunction

  function automatic logic clips40(input logic signed [42:0] value);
    return value > 43'sh07F_FFFF_FFFF || value < -43'sh080_0000_0000;
  endfunction

  // EVENTS BY PART
  logic signed [42:0] total     [2];
  logic signed [39:0] final_sum [2];
  logic signed [45:0] quotient  [2];
  logic               narrow_write;
  logic               gram_write;

  assign total[0]     = total_real;
  assign total[1]     = total_imag;
  assign final_sum[0] = final_real;
  assign final_sum[1] = final_imag;
  assign quotient[0]  = quotient_real;
  assign quotient[1]  = quotient_imag;
  assign narrow_write = narrow_valid && narrow_last && (narrow_mode == MODE_FORWARD || narrow_mode == MODE_BACK);
  assign gram_write   = narrow_valid && narrow_last && narrow_mode == MODE_GRAM;

  logic [1:0] z_clip;
  logic [1:0] u_clip;
  logic [1:0] y_clip;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      z_clip[part] = narrow_write && narrow_mode == MODE_FORWARD && clips24(final_sum[part]);
      y_clip[part] = narrow_write && narrow_mode == MODE_BACK && clips24(final_sum[part]);
      u_clip[part] = scale_write && clamps24(quotient[part]);
    end
  end

  // COUNTS
  int z_cycles       [2] = '{0, 0};
  int u_cycles       [2] = '{0, 0};
  int y_cycles       [2] = '{0, 0};
  int gram_cycles    [2] = '{0, 0};
  int loading_cycles [2] = '{0, 0};
  int sum_cycles     [4][2] = '{'{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}};
  int clipped_cycles = 0;
  int mismatches     = 0;
  int loaded         = 0;

  // The lane adds lambda * 2^12 to the first term of a Gram sum whose operation carries
  // op_loading, one stage before the accumulator, so the flag is kept per row until the
  // sum is narrowed.
  logic accumulate_loading = 1'b0;
  logic row_loading [2]    = '{1'b0, 1'b0};
  logic expected           = 1'bx;

  always @(posedge clk) begin
    // The lane registers z, u and y into its clipped output, so a clipped cycle that these
    // tests did not predict one cycle earlier means the probe no longer matches the lane.
    if (!$isunknown({clipped, expected}) && clipped != expected) begin
      if (mismatches < 4)
        $display("CLIP MISMATCH clipped of lane %0d at %t: %b, expected %b", LANE, $time, clipped, expected);
      mismatches++;
    end
    expected = rst_n ? (|z_clip || |u_clip || |y_clip) : 1'b0;
    if (clipped === 1'b1) clipped_cycles++;

    if (gram_write === 1'b1 && row_loading[narrow_row]) loaded++;
    for (int part = 0; part < 2; part++) begin
      if (z_clip[part] === 1'b1) z_cycles[part]++;
      if (u_clip[part] === 1'b1) u_cycles[part]++;
      if (y_clip[part] === 1'b1) y_cycles[part]++;
      if (gram_write === 1'b1 && clips32(final_sum[part]) === 1'b1) begin
        if (row_loading[narrow_row]) loading_cycles[part]++;
        else gram_cycles[part]++;
      end
      if (accumulate_valid === 1'b1 && clips40(total[part]) === 1'b1)
        sum_cycles[accumulate_mode][part]++;
    end

    if (accumulate_valid && accumulate_first && accumulate_mode == MODE_GRAM)
      row_loading[accumulate_row] = accumulate_loading;
    accumulate_loading = combine_loading;
  end

  final begin
    check("clipped", LANE, clipped_cycles, mismatches);
    $display("CLIP loaded %0d %0d", LANE, loaded);
    for (int part = 0; part < 2; part++) begin
      count("sum-gram", LANE, part, sum_cycles[MODE_GRAM][part]);
      count("gram", LANE, part, gram_cycles[part]);
      count("loading", LANE, part, loading_cycles[part]);
      count("sum-forward", LANE, part, sum_cycles[MODE_FORWARD][part]);
      count("z", LANE, part, z_cycles[part]);
      count("sum-scale", LANE, part, sum_cycles[MODE_SCALE][part]);
      count("u", LANE, part, u_cycles[part]);
      count("sum-back", LANE, part, sum_cycles[MODE_BACK][part]);
      count("y", LANE, part, y_cycles[part]);
    end
  end

endmodule

// LANE COUNT OF THE MATRIX ARRAY
module ullapool_clip_array_probe #(
  parameter int LANES = 0
) (
  input logic clk
);

  final
    $display("CLIP lanes %0d", LANES);

endmodule

// UNPACKER COEFFICIENTS
// The RTL leaves sat12 out, so a count is a value that would leave the 12 bits of coef_i or coef_q.
module ullapool_clip_coef_probe (
  input logic        clk,
  input logic        used_a,
  input logic        used_b,
  input logic [20:0] cosine_a,
  input logic        cosine_negative_a,
  input logic [20:0] sine_a,
  input logic        sine_negative_a,
  input logic [20:0] cosine_b,
  input logic        cosine_negative_b,
  input logic [20:0] sine_b,
  input logic        sine_negative_b
);

  import ullapool_clip_report::*;

  // round_signed of the converter, before it is cut to 12 bits
  function automatic logic leaves12(input logic [20:0] product, input logic negative);
    logic               up;
    logic signed [13:0] value;
    up    = product[9] && (product[8:0] != 9'd0 || product[10]);
    value = 14'(product[20:10]) + 14'(up);
    if (negative) value = -value;
    return value > 14'sd2047 || value < -14'sd2048;
  endfunction

  logic [1:0] clip;
  int         cycles [2] = '{0, 0};

  assign clip[0] = (used_a && leaves12(cosine_a, cosine_negative_a)) || (used_b && leaves12(cosine_b, cosine_negative_b));
  assign clip[1] = (used_a && leaves12(sine_a, sine_negative_a)) || (used_b && leaves12(sine_b, sine_negative_b));

  always @(posedge clk)
    for (int part = 0; part < 2; part++)
      if (clip[part] === 1'b1) cycles[part]++;

  final
    for (int part = 0; part < 2; part++) count("coef", -1, part, cycles[part]);

endmodule

// IDFT ELEMENT
module ullapool_clip_idft_probe (
  input logic               clk,
  input logic               weighted_valid,
  input logic signed [45:0] weighted_real,
  input logic signed [45:0] weighted_imag
);

  import ullapool_clip_report::*;

  function automatic logic clips16(input logic signed [45:0] value);
    logic signed [20:0] rounded;
    logic               increment;
    increment = value[25] && ((|value[24:0]) || value[26]);
    rounded   = 21'($signed(value[45:26])) + 21'(increment);
    return rounded > 21'sd32767 || rounded < -21'sd32768;
  endfunction

  logic [1:0] clip;
  int         cycles [2] = '{0, 0};

  assign clip[0] = weighted_valid && clips16(weighted_real);
  assign clip[1] = weighted_valid && clips16(weighted_imag);

  always @(posedge clk)
    for (int part = 0; part < 2; part++)
      if (clip[part] === 1'b1) cycles[part]++;

  final
    for (int part = 0; part < 2; part++) count("channel", -1, part, cycles[part]);

endmodule

// LDL^H COLUMN VALUES, PIVOT FLOOR AND L ENTRIES
module ullapool_clip_ldl_probe (
  input logic               clk,
  input logic               rst_n,
  input logic               column_valid,
  input logic               column_pivot,
  input logic signed [51:0] sum_real,
  input logic signed [51:0] sum_imag,
  input logic               flag_pivot,
  input logic               line_new,
  input logic signed [47:0] product_real,
  input logic signed [47:0] product_imag,
  input logic [5:0]         product_shift
);

  import ullapool_clip_report::*;

  function automatic logic signed [40:0] round12(input logic signed [51:0] sum);
    return 41'(sum >>> 12) + 41'({40'd0, sum[11] & ((|sum[10:0]) | sum[12])});
  endfunction

  function automatic logic clips32(input logic signed [51:0] sum);
    return round12(sum) > 41'sd2147483647 || round12(sum) < -41'sd2147483648;
  endfunction

  function automatic logic [31:0] column_value(input logic signed [51:0] sum);
    logic signed [40:0] rounded;
    rounded = round12(sum);
    if (rounded > 41'sd2147483647) return 32'h7FFF_FFFF;
    if (rounded < -41'sd2147483648) return 32'h8000_0000;
    return rounded[31:0];
  endfunction

  // The clamp is taken from 32767 up, as in the lane's round24
  function automatic logic clamps16(input logic signed [47:0] product, input logic [5:0] shift);
    logic signed [47:0] quotient;
    quotient = product >>> shift;
    return quotient >= 48'sd32767 || quotient < -48'sd32768;
  endfunction

  logic [1:0] column_clip;
  logic [1:0] factor_clip;
  logic       pivot_clip;
  logic       pivot_floor;

  assign column_clip[0] = column_valid && !column_pivot && clips32(sum_real);
  assign column_clip[1] = column_valid && !column_pivot && clips32(sum_imag);
  assign pivot_clip     = column_valid && column_pivot && clips32(sum_real);
  assign pivot_floor    = column_valid && column_pivot
                          && (column_value(sum_real)[31] || column_value(sum_real) == 32'd0);
  assign factor_clip[0] = line_new && clamps16(product_real, product_shift);
  assign factor_clip[1] = line_new && clamps16(product_imag, product_shift);

  int   column_cycles [2] = '{0, 0};
  int   factor_cycles [2] = '{0, 0};
  int   pivot_cycles      = 0;
  int   floor_cycles      = 0;
  int   flagged           = 0;
  int   mismatches        = 0;
  logic expected          = 1'bx;

  always @(posedge clk) begin
    // flag_pivot is the floor registered, so it must follow the prediction by one cycle
    if (!$isunknown({flag_pivot, expected}) && flag_pivot != expected) begin
      if (mismatches < 4)
        $display("CLIP MISMATCH flag_pivot at %t: %b, expected %b", $time, flag_pivot, expected);
      mismatches++;
    end
    expected = rst_n ? pivot_floor : 1'b0;
    if (flag_pivot === 1'b1) flagged++;

    for (int part = 0; part < 2; part++) begin
      if (column_clip[part] === 1'b1) column_cycles[part]++;
      if (factor_clip[part] === 1'b1) factor_cycles[part]++;
    end
    if (pivot_clip === 1'b1) pivot_cycles++;
    if (pivot_floor === 1'b1) floor_cycles++;
  end

  // The imaginary part of a pivot's column value is never used, so only its real part is counted
  final begin
    check("flag_pivot", -1, flagged, mismatches);
    for (int part = 0; part < 2; part++) count("column", -1, part, column_cycles[part]);
    count("pivot", -1, 0, pivot_cycles);
    count("floor", -1, 0, floor_cycles);
    for (int part = 0; part < 2; part++) count("factor", -1, part, factor_cycles[part]);
  end

endmodule

// RECIPROCAL
module ullapool_clip_recip_probe (
  input logic        clk,
  input logic        normal_valid,
  input logic [30:0] normal_value,
  input logic        correction_valid,
  input logic [29:0] correction
);

  import ullapool_clip_report::*;

  logic        increment;
  logic        corrected_up;
  logic [16:0] corrected;
  logic        mantissa_clip;
  logic        result_clip;

  assign increment     = normal_value[14] & ((|normal_value[13:0]) | normal_value[15]);
  assign corrected_up  = correction[13] & ((|correction[12:0]) | correction[14]);
  assign corrected     = {1'b0, correction[29:14]} + {16'd0, corrected_up};
  assign mantissa_clip = normal_valid && increment && normal_value[30:15] == 16'hFFFF;
  assign result_clip   = correction_valid && corrected > 17'd16384;

  int mantissa_cycles = 0;
  int result_cycles   = 0;

  always @(posedge clk) begin
    if (mantissa_clip === 1'b1) mantissa_cycles++;
    if (result_clip === 1'b1) result_cycles++;
  end

  final begin
    count("mantissa", -1, 0, mantissa_cycles);
    count("recip", -1, 0, result_cycles);
  end

endmodule

// OUTPUT STAGE
// Parts 0 and 2 of a staged word are real and parts 1 and 3 imaginary, as the lane's row entries
// hold {Q, I}. The alignment has no clamp, so its count is a sum that would leave 16 bits.
module ullapool_clip_output_probe (
  input logic        clk,
  input logic        narrow_valid,
  input logic [63:0] narrow_quotient,
  input logic [3:0]  narrow_increment,
  input logic        align_valid,
  input logic [63:0] align_quotient,
  input logic [3:0]  align_increment
);

  import ullapool_clip_report::*;

  function automatic logic leaves16(input logic [15:0] quotient, input logic increment);
    logic signed [16:0] sum;
    sum = 17'($signed(quotient)) + 17'(increment);
    return sum > 17'sd32767;
  endfunction

  logic [1:0] staged_clip;
  logic [1:0] aligned_clip;

  always_comb begin
    staged_clip  = '0;
    aligned_clip = '0;
    for (int part = 0; part < 4; part++) begin
      if (narrow_valid && narrow_increment[part] && narrow_quotient[16 * part +: 16] == 16'h7fff)
        staged_clip[part % 2] = 1'b1;
      if (align_valid && leaves16(align_quotient[16 * part +: 16], align_increment[part]))
        aligned_clip[part % 2] = 1'b1;
    end
  end

  int staged_cycles  [2] = '{0, 0};
  int aligned_cycles [2] = '{0, 0};

  always @(posedge clk)
    for (int part = 0; part < 2; part++) begin
      if (staged_clip[part] === 1'b1) staged_cycles[part]++;
      if (aligned_clip[part] === 1'b1) aligned_cycles[part]++;
    end

  final
    for (int part = 0; part < 2; part++) begin
      count("staged", -1, part, staged_cycles[part]);
      count("aligned", -1, part, aligned_cycles[part]);
    end

endmodule

// BINDING OF THE UNITS
// One instance of each unit at either size, so these bind by module.
bind ullapool_matrix_array ullapool_clip_array_probe #(.LANES(LANES)) u_clip_probe (.clk(clk));

bind ullapool_unpacker ullapool_clip_coef_probe u_clip_probe (
  .clk               (clk),
  .used_a            (finished.valid && !finished.zero_a && !finished.strongest_a),
  .used_b            (finished.valid && !finished.zero_b && !finished.strongest_b),
  .cosine_a          (u_convert_a.cosine_product),
  .cosine_negative_a (u_convert_a.stage3_cosine_negative),
  .sine_a            (u_convert_a.sine_product),
  .sine_negative_a   (u_convert_a.stage3_sine_negative),
  .cosine_b          (u_convert_b.cosine_product),
  .cosine_negative_b (u_convert_b.stage3_cosine_negative),
  .sine_b            (u_convert_b.sine_product),
  .sine_negative_b   (u_convert_b.stage3_sine_negative)
);

bind ullapool_idft ullapool_clip_idft_probe u_clip_probe (
  .clk            (clk),
  .weighted_valid (weighted_valid),
  .weighted_real  (weighted_real),
  .weighted_imag  (weighted_imaginary)
);

bind ullapool_ldl ullapool_clip_ldl_probe u_clip_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .column_valid  (stage[9].valid && stage[9].last),
  .column_pivot  (stage[9].pivot),
  .sum_real      (sum[0]),
  .sum_imag      (sum[1]),
  .flag_pivot    (flag_pivot),
  .line_new      (line_new),
  .product_real  (scale_product[0]),
  .product_imag  (scale_product[1]),
  .product_shift (scale_shift)
);

bind ullapool_recip ullapool_clip_recip_probe u_clip_probe (
  .clk              (clk),
  .normal_valid     (valid[0]),
  .normal_value     (normal_value),
  .correction_valid (valid[4]),
  .correction       (correction)
);

bind ullapool_output_stage ullapool_clip_output_probe u_clip_probe (
  .clk              (clk),
  .narrow_valid     (narrow_valid),
  .narrow_quotient  ({narrow_quotient[3], narrow_quotient[2], narrow_quotient[1], narrow_quotient[0]}),
  .narrow_increment (narrow_increment),
  .align_valid      (align_valid),
  .align_quotient   ({align_quotient[3], align_quotient[2], align_quotient[1], align_quotient[0]}),
  .align_increment  (align_increment)
);

// BINDING OF A LANE
// The lanes are bound from the top by their place in the matrix array, one line per lane in the
// bind file of each top.
`define ULLAPOOL_CLIP_LANE(top, lane) \
bind top ullapool_clip_lane_probe #(.LANE(lane)) u_clip_lane_``lane ( \
  .clk              (clk), \
  .rst_n            (u_matrix_array.g_lane[lane].u_lane.rst_n), \
  .clipped          (u_matrix_array.g_lane[lane].u_lane.clipped), \
  .combine_loading  (u_matrix_array.g_lane[lane].u_lane.combine_op.loading), \
  .accumulate_valid (u_matrix_array.g_lane[lane].u_lane.accumulate_op.valid), \
  .accumulate_first (u_matrix_array.g_lane[lane].u_lane.accumulate_op.first), \
  .accumulate_mode  (u_matrix_array.g_lane[lane].u_lane.accumulate_op.mode), \
  .accumulate_row   (u_matrix_array.g_lane[lane].u_lane.accumulate_op.row), \
  .total_real       (u_matrix_array.g_lane[lane].u_lane.total_real), \
  .total_imag       (u_matrix_array.g_lane[lane].u_lane.total_imag), \
  .narrow_valid     (u_matrix_array.g_lane[lane].u_lane.narrow_op.valid), \
  .narrow_last      (u_matrix_array.g_lane[lane].u_lane.narrow_op.last), \
  .narrow_mode      (u_matrix_array.g_lane[lane].u_lane.narrow_op.mode), \
  .narrow_row       (u_matrix_array.g_lane[lane].u_lane.narrow_op.row), \
  .final_real       (u_matrix_array.g_lane[lane].u_lane.final_real), \
  .final_imag       (u_matrix_array.g_lane[lane].u_lane.final_imag), \
  .scale_write      (u_matrix_array.g_lane[lane].u_lane.scale_write), \
  .quotient_real    (u_matrix_array.g_lane[lane].u_lane.shift_quotient[0]), \
  .quotient_imag    (u_matrix_array.g_lane[lane].u_lane.shift_quotient[1]) \
);
