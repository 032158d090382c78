// Pipelined conversion of one reported field into a Q1.10 coefficient.
module ullapool_coef_convert (
  input  logic        clk,
  input  logic [3:0]  reference_index,  // ra of the report
  input  logic [6:0]  field,            // {phase, differential amplitude}
  output logic [11:0] coef_i,           // three cycles after the field
  output logic [11:0] coef_q
);

  // TABLES
  localparam int REFERENCE [16] = '{1024, 861, 724, 609, 512, 431, 362, 304, 256, 215, 181, 152, 128, 108, 91, 0};
  localparam int DIFFERENTIAL [8] = '{1024, 724, 512, 362, 256, 181, 128, 91};

  // amp = rhe(REF[ra] * DIFF[da], 10) for every pair, formed at elaboration, so
  // the first product of the conversion is a 128-entry table
  typedef logic [10:0] amplitude_table_t [128];

  function automatic amplitude_table_t amplitude_table();
    for (int index = 0; index < 128; index++) begin
      int product;
      int quotient;
      int remainder;
      product   = REFERENCE[index / 8] * DIFFERENTIAL[index % 8];
      quotient  = product / 1024;
      remainder = product % 1024;
      if (remainder > 512 || (remainder == 512 && quotient % 2 == 1))
        quotient = quotient + 1;
      amplitude_table[index] = 11'(quotient);
    end
  endfunction

  localparam amplitude_table_t AMPLITUDE = amplitude_table();

  // Magnitude of C16 on the quarter wave, index 0 to 4
  function automatic logic [10:0] quarter_wave(input logic [2:0] index);
    case (index)
      3'd0:    quarter_wave = 11'd1024;
      3'd1:    quarter_wave = 11'd946;
      3'd2:    quarter_wave = 11'd724;
      3'd3:    quarter_wave = 11'd392;
      default: quarter_wave = 11'd0;
    endcase
  endfunction

  // |C16[phase]| repeats every 8 phases and folds about phase 4
  function automatic logic [10:0] cosine_magnitude(input logic [2:0] octant);
    cosine_magnitude = quarter_wave(octant[2] && octant != 3'd4 ? 3'd0 - octant : octant);
  endfunction

  // Sign of C16[phase], set for phases 5 to 11
  function automatic logic cosine_negative(input logic [3:0] phase);
    cosine_negative = phase >= 4'd5 && phase <= 4'd11;
  endfunction

  // Signed rhe(x, 10) of a magnitude and sign. rhe is odd-symmetric, so
  // -(q + up) is formed as (q ^ sign) + (up ^ sign) with one adder.
  function automatic logic [11:0] round_signed(input logic [20:0] product, input logic negative);
    logic up;
    up = product[9] && (product[8:0] != 9'd0 || product[10]);
    round_signed = ({1'b0, product[20:10]} ^ {12{negative}}) + 12'(up ^ negative);
  endfunction

  // STAGE 1: FIELD
  logic [6:0] stage1_index;
  logic [3:0] stage1_phase;

  always_ff @(posedge clk) begin
    stage1_index <= {reference_index, field[2:0]};
    stage1_phase <= field[6:3];
  end

  // STAGE 2: AMPLITUDE AND PHASE MAGNITUDES
  // S16[k] is C16[k - 4], so the sine uses the cosine tables four phases back
  logic [10:0] stage2_amplitude;
  logic [10:0] stage2_cosine;
  logic [10:0] stage2_sine;
  logic        stage2_cosine_negative;
  logic        stage2_sine_negative;

  always_ff @(posedge clk) begin
    stage2_amplitude       <= AMPLITUDE[stage1_index];
    stage2_cosine          <= cosine_magnitude(stage1_phase[2:0]);
    stage2_sine            <= cosine_magnitude(stage1_phase[2:0] - 3'd4);
    stage2_cosine_negative <= cosine_negative(stage1_phase);
    stage2_sine_negative   <= cosine_negative(stage1_phase - 4'd4);
  end

  // STAGE 3: PARTIAL PRODUCTS
  // The 11 x 11 product is split at bit 6 of the magnitude, and the halves
  // are added in the next cycle, to fit the clock. The high half is at most
  // 1024 x 16, so 15 bits hold it.
  logic [16:0] stage3_cosine_low;
  logic [14:0] stage3_cosine_high;
  logic [16:0] stage3_sine_low;
  logic [14:0] stage3_sine_high;
  logic        stage3_cosine_negative;
  logic        stage3_sine_negative;

  always_ff @(posedge clk) begin
    stage3_cosine_low      <= 17'(stage2_amplitude) * 17'(stage2_cosine[5:0]);
    stage3_cosine_high     <= 15'(stage2_amplitude) * 15'(stage2_cosine[10:6]);
    stage3_sine_low        <= 17'(stage2_amplitude) * 17'(stage2_sine[5:0]);
    stage3_sine_high       <= 15'(stage2_amplitude) * 15'(stage2_sine[10:6]);
    stage3_cosine_negative <= stage2_cosine_negative;
    stage3_sine_negative   <= stage2_sine_negative;
  end

  // SUM AND ROUNDING
  // Both parts stay within +-1024, so sat12 never clamps and is left out
  logic [20:0] cosine_product;
  logic [20:0] sine_product;

  assign cosine_product = 21'(stage3_cosine_low) + {stage3_cosine_high, 6'd0};
  assign sine_product   = 21'(stage3_sine_low) + {stage3_sine_high, 6'd0};
  assign coef_i         = round_signed(cosine_product, stage3_cosine_negative);
  assign coef_q         = round_signed(sine_product, stage3_sine_negative);

endmodule
