// Cycles in which each saturation point of one matrix-array lane fires, printed at the end.
module ullapool_4lane_clip_probe #(
  parameter int LANE  = 0,
  parameter int LANES = 0
) (
  input logic               clk,
  input logic               rst_n,
  input logic               clipped,
  input logic               narrow_write,
  input logic               narrow_back,
  input logic               gram_write,
  input logic signed [39:0] final_real,
  input logic signed [39:0] final_imag,
  input logic               scale_write,
  input logic signed [45:0] quotient_real,
  input logic signed [45:0] quotient_imag,
  input logic               accumulate_valid,
  input logic signed [42:0] total_real,
  input logic signed [42:0] total_imag
);

  // SATURATION TESTS OF THE LANE
  function automatic logic clips24(input logic signed [39:0] value);
    logic signed [28:0] rounded;
    rounded = 29'(value >>> 12) + 29'({28'd0, value[11] & ((|value[10:0]) | value[12])});
    return rounded > 29'sd8388607 || rounded < -29'sd8388608;
  endfunction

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

  // EVENTS
  logic z_clip;
  logic u_clip;
  logic y_clip;
  logic gram_clip;
  logic sum_clip;

  assign z_clip    = narrow_write && !narrow_back && (clips24(final_real) || clips24(final_imag));
  assign y_clip    = narrow_write && narrow_back && (clips24(final_real) || clips24(final_imag));
  assign u_clip    = scale_write && (clamps24(quotient_real) || clamps24(quotient_imag));
  assign gram_clip = gram_write && (clips32(final_real) || clips32(final_imag));
  assign sum_clip  = accumulate_valid && (clips40(total_real) || clips40(total_imag));

  int   clipped_cycles = 0;
  int   z_cycles = 0;
  int   u_cycles = 0;
  int   y_cycles = 0;
  int   gram_cycles = 0;
  int   sum_cycles = 0;
  int   mismatches = 0;
  logic expected = 1'bx;

  // The lane registers z, u and y into its clipped output, so a clipped cycle that these
  // tests do not predict one cycle earlier means the probe no longer matches the lane.
  always @(posedge clk) begin
    if (!$isunknown({clipped, expected}) && clipped != expected) begin
      if (mismatches < 4)
        $display("CLIP MISMATCH lane %0d at %t: clipped %b, expected %b", LANE, $time, clipped, expected);
      mismatches++;
    end
    expected = rst_n ? (z_clip || u_clip || y_clip) : 1'b0;

    if (clipped === 1'b1) clipped_cycles++;
    if (z_clip === 1'b1) z_cycles++;
    if (u_clip === 1'b1) u_cycles++;
    if (y_clip === 1'b1) y_cycles++;
    if (gram_clip === 1'b1) gram_cycles++;
    if (sum_clip === 1'b1) sum_cycles++;
  end

  final begin
    if (LANE == 0)
      $display("CLIP lanes %0d", LANES);
    $display("CLIP lane %0d clipped %0d", LANE, clipped_cycles);
    $display("CLIP lane %0d z %0d", LANE, z_cycles);
    $display("CLIP lane %0d u %0d", LANE, u_cycles);
    $display("CLIP lane %0d y %0d", LANE, y_cycles);
    $display("CLIP lane %0d gram %0d", LANE, gram_cycles);
    $display("CLIP lane %0d sum %0d", LANE, sum_cycles);
    $display("CLIP lane %0d mismatch %0d", LANE, mismatches);
  end

endmodule

// BINDING, ONE PROBE PER LANE
`define ULLAPOOL_4LANE_CLIP_PROBE(lane) \
bind ullapool_4lane ullapool_4lane_clip_probe #(.LANE(lane), .LANES(LANES)) u_clip_probe_``lane ( \
  .clk              (clk), \
  .rst_n            (u_matrix_array.g_lane[lane].u_lane.rst_n), \
  .clipped          (u_matrix_array.g_lane[lane].u_lane.clipped), \
  .narrow_write     (u_matrix_array.g_lane[lane].u_lane.narrow_write), \
  .narrow_back      (u_matrix_array.g_lane[lane].u_lane.narrow_back), \
  .gram_write       (u_matrix_array.g_lane[lane].u_lane.narrow_op.valid \
                     && u_matrix_array.g_lane[lane].u_lane.narrow_op.last \
                     && u_matrix_array.g_lane[lane].u_lane.narrow_op.mode == 2'd0), \
  .final_real       (u_matrix_array.g_lane[lane].u_lane.final_real), \
  .final_imag       (u_matrix_array.g_lane[lane].u_lane.final_imag), \
  .scale_write      (u_matrix_array.g_lane[lane].u_lane.scale_write), \
  .quotient_real    (u_matrix_array.g_lane[lane].u_lane.shift_quotient[0]), \
  .quotient_imag    (u_matrix_array.g_lane[lane].u_lane.shift_quotient[1]), \
  .accumulate_valid (u_matrix_array.g_lane[lane].u_lane.accumulate_op.valid), \
  .total_real       (u_matrix_array.g_lane[lane].u_lane.total_real), \
  .total_imag       (u_matrix_array.g_lane[lane].u_lane.total_imag) \
);

`ULLAPOOL_4LANE_CLIP_PROBE(0)
`ULLAPOOL_4LANE_CLIP_PROBE(1)
`ULLAPOOL_4LANE_CLIP_PROBE(2)
`ULLAPOOL_4LANE_CLIP_PROBE(3)

`undef ULLAPOOL_4LANE_CLIP_PROBE
