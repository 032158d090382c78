// Two-entry register slice that repeats the report stream east and copies each accepted beat to the unpacker.
module ullapool_report_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        stream_rst_n,   // both domains in reset

  // WEST
  input  logic        rpt_in_valid,
  input  logic        rpt_in_first,
  input  logic        rpt_in_last,
  input  logic [63:0] rpt_in_data,
  output logic        rpt_in_ready,

  // EAST
  output logic        rpt_out_valid,
  output logic        rpt_out_first,
  output logic        rpt_out_last,
  output logic [63:0] rpt_out_data,
  input  logic        rpt_out_ready,

  // UNPACKER
  input  logic        unpacker_hold,
  output logic        beat_valid,
  output logic        beat_first,
  output logic        beat_last,
  output logic [63:0] beat_data
);

  logic        spare_valid;     // second entry, behind the output entry
  logic        spare_first;
  logic        spare_last;
  logic [63:0] spare_data;

  // LOAD SELECTS
  // The selects use only flops and rpt_out_ready. An entry that is empty or
  // being emptied takes the input beat whether or not one is offered, so each
  // input bit reaches its flops through one gate.
  logic output_takes_input;
  logic output_takes_spare;
  logic spare_keeps;
  logic output_keeps;
  logic spare_fill;
  logic slice_fill;

  assign output_takes_input = !rpt_out_valid || (rpt_out_ready && !spare_valid);
  assign output_takes_spare = rpt_out_ready && spare_valid;
  assign spare_keeps        = spare_valid && !rpt_out_ready;
  assign output_keeps       = rpt_out_valid && (spare_valid || !rpt_out_ready);

  // An accepted beat lands in the spare entry when the output entry stays full
  assign spare_fill = rpt_in_ready && output_keeps;

  // An accepted beat fills the slice when one beat stays and none leaves
  assign slice_fill = rpt_in_ready && rpt_out_valid && !spare_valid && !rpt_out_ready;

  // SLICE RESET
  // A core reset alone stops the input and keeps the entries, which go on east. The entries are
  // cleared only when both domains are in reset, and one edge late: the reset falls between
  // edges, after the ready of that cycle has been given, so the first edge still takes a beat.
  logic slice_rst_n;

  always_ff @(posedge clk) begin
    slice_rst_n <= stream_rst_n;
  end

  // HANDSHAKE FLOPS
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      rpt_in_ready <= 1'b0;
    else
      rpt_in_ready <= !unpacker_hold && !spare_keeps && !(rpt_in_valid && slice_fill);
  end

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      rpt_out_valid <= 1'b0;
      spare_valid   <= 1'b0;
    end else begin
      rpt_out_valid <= output_keeps || (rpt_in_valid && rpt_in_ready);
      spare_valid   <= spare_keeps || (rpt_in_valid && spare_fill);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) beat_valid <= 1'b0;
    else beat_valid <= rpt_in_valid && rpt_in_ready;
  end

  // OUTPUT ENTRY
  always_ff @(posedge clk) begin
    if (output_takes_input) begin
      rpt_out_first <= rpt_in_first;
      rpt_out_last  <= rpt_in_last;
      rpt_out_data  <= rpt_in_data;
    end else if (output_takes_spare) begin
      rpt_out_first <= spare_first;
      rpt_out_last  <= spare_last;
      rpt_out_data  <= spare_data;
    end
  end

  // SPARE ENTRY
  always_ff @(posedge clk) begin
    if (!spare_keeps) begin
      spare_first <= rpt_in_first;
      spare_last  <= rpt_in_last;
      spare_data  <= rpt_in_data;
    end
  end

  // UNPACKER COPY
  always_ff @(posedge clk) begin
    beat_first <= rpt_in_first;
    beat_last  <= rpt_in_last;
    beat_data  <= rpt_in_data;
  end

endmodule
