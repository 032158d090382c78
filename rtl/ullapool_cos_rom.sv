// Cosine of 2 pi t / 64 in Q1.14 from a quarter-wave table.
module ullapool_cos_rom (
  input  logic [5:0]  index,
  output logic [15:0] cosine
);

  logic [4:0]  quarter_index;
  logic        negate;
  logic [15:0] magnitude;

  // FOLD TO THE FIRST QUARTER
  always_comb begin
    case (index[5:4])
      2'd0:    quarter_index = {1'b0, index[3:0]};
      2'd1:    quarter_index = 5'd16 - {1'b0, index[3:0]};
      2'd2:    quarter_index = {1'b0, index[3:0]};
      default: quarter_index = 5'd16 - {1'b0, index[3:0]};
    endcase
    negate = index[5] ^ index[4];
  end

  // QUARTER WAVE
  always_comb begin
    case (quarter_index)
      5'd0:    magnitude = 16'd16384;
      5'd1:    magnitude = 16'd16305;
      5'd2:    magnitude = 16'd16069;
      5'd3:    magnitude = 16'd15679;
      5'd4:    magnitude = 16'd15137;
      5'd5:    magnitude = 16'd14449;
      5'd6:    magnitude = 16'd13623;
      5'd7:    magnitude = 16'd12665;
      5'd8:    magnitude = 16'd11585;
      5'd9:    magnitude = 16'd10394;
      5'd10:   magnitude = 16'd9102;
      5'd11:   magnitude = 16'd7723;
      5'd12:   magnitude = 16'd6270;
      5'd13:   magnitude = 16'd4756;
      5'd14:   magnitude = 16'd3196;
      5'd15:   magnitude = 16'd1606;
      default: magnitude = 16'd0;
    endcase
  end

  assign cosine = negate ? 16'd0 - magnitude : magnitude;

endmodule
