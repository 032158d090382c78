// Table-seeded Newton reciprocal of an LDL pivot.
module ullapool_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [30:0] pivot,
  output logic        soon,
  output logic        done,
  output logic [4:0]  exponent,
  output logic [14:0] mantissa
);

  // VALID PIPELINE
  logic [5:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) valid <= '0;
    else valid <= {valid[4:0], start};
  end

  // result is registered two stages after this one
  assign soon = valid[3];
  assign done = valid[5];

  // NORMALIZE
  // Leading zeros are removed in halving steps, so the count needs no priority chain.
  logic [30:0] stage_value [6];
  logic [4:0]  leading;

  always_comb begin
    stage_value[0] = pivot;
    for (int step = 0; step < 5; step++) begin
      logic [4:0] width;
      width = 5'd16 >> step;
      if (stage_value[step] >> (5'd31 - width) == 31'd0) begin
        stage_value[step + 1] = stage_value[step] << width;
        leading[4 - step]     = 1'b1;
      end else begin
        stage_value[step + 1] = stage_value[step];
        leading[4 - step]     = 1'b0;
      end
    end
  end

  logic [4:0]  normal_exponent;
  logic [30:0] normal_value;

  always_ff @(posedge clk) begin
    normal_exponent <= 5'd30 - leading;
    normal_value    <= stage_value[5];
  end

  // ROUND AND SEED
  logic        increment;
  logic [15:0] rounded;
  logic [13:0] table_seed;

  assign increment = normal_value[14] & ((|normal_value[13:0]) | normal_value[15]);
  assign rounded   = (increment && normal_value[30:15] != 16'hFFFF) ? normal_value[30:15] + 16'd1
                                                                    : normal_value[30:15];

  ullapool_recip_seed_rom u_seed_rom (
    .index (rounded[14:6]),
    .seed  (table_seed)
  );

  logic [4:0]  seed_exponent;
  logic [15:0] seed_mantissa;
  logic [13:0] seed_value;

  always_ff @(posedge clk) begin
    seed_exponent <= normal_exponent;
    seed_mantissa <= rounded;
    seed_value    <= table_seed;
  end

  // NEWTON PRODUCT
  logic [4:0]  product_exponent;
  logic [13:0] product_seed;
  logic [29:0] product;

  always_ff @(posedge clk) begin
    product_exponent <= seed_exponent;
    product_seed     <= seed_value;
    product          <= seed_mantissa * seed_value;
  end

  // NEWTON ERROR
  logic [15:0] estimate;
  logic        estimate_up;

  assign estimate_up = product[14] & ((|product[13:0]) | product[15]);
  assign estimate    = product[29:15] + {15'd0, estimate_up};

  logic [4:0]  error_exponent;
  logic [13:0] error_seed;
  logic [15:0] error;

  always_ff @(posedge clk) begin
    error_exponent <= product_exponent;
    error_seed     <= product_seed;
    error          <= 16'd32768 - estimate;
  end

  // NEWTON CORRECTION
  logic [4:0]  correction_exponent;
  logic [29:0] correction;

  always_ff @(posedge clk) begin
    correction_exponent <= error_exponent;
    correction          <= error_seed * error;
  end

  // RESULT
  logic [16:0] corrected;
  logic        corrected_up;

  assign corrected_up = correction[13] & ((|correction[12:0]) | correction[14]);
  assign corrected    = {1'b0, correction[29:14]} + {16'd0, corrected_up};

  always_ff @(posedge clk) begin
    exponent <= correction_exponent;
    mantissa <= (corrected > 17'd16384) ? 15'd16384 : corrected[14:0];
  end

endmodule
