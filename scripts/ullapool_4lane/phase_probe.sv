// Cycles of each matrix-array phase and of each IDFT buffer fill, printed as they end.
module ullapool_4lane_phase_probe (
  input logic       clk,
  input logic [1:0] phase,
  input logic       filling
);

  int         phase_cycles [4];
  int         fill_cycles;
  logic [1:0] last_phase;
  logic       last_filling;

  initial begin
    last_phase = 2'd0;
    last_filling = 1'b0;
    fill_cycles = 0;
    foreach (phase_cycles[k]) phase_cycles[k] = 0;
  end

  always @(posedge clk) begin
    phase_cycles[phase]++;
    if (filling)
      fill_cycles++;
    if (last_filling && !filling) begin
      $display("PHASE fill %0d", fill_cycles);
      fill_cycles = 0;
    end
    if (phase != last_phase) begin
      if (last_phase != 2'd0)
        $display("PHASE %0d %0d", last_phase, phase_cycles[last_phase]);
      phase_cycles[last_phase] = 0;
    end
    last_phase = phase;
    last_filling = filling;
  end

endmodule

bind ullapool_4lane ullapool_4lane_phase_probe u_phase_probe (
  .clk     (clk),
  .phase   (u_matrix_array.phase),
  .filling (u_idft.filling)
);
