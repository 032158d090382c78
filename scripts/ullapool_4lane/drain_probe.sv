// Cycles in which a subband's first pass waits for a free staging SRAM before its drain.
module ullapool_4lane_drain_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       drain_active,
  input logic       results_full,
  input logic [2:0] result_pass,
  input logic       st_subband_ready
);

  int   waits = 0;
  int   episodes = 0;
  int   length = 0;
  int   longest = 0;
  logic waiting;
  logic was_waiting = 1'b0;

  assign waiting = rst_n === 1'b1 && drain_active === 1'b0 && results_full === 1'b1
                   && result_pass == 3'd0 && st_subband_ready === 1'b0;

  always @(posedge clk) begin
    if (waiting) begin
      waits++;
      length++;
      if (!was_waiting) begin
        episodes++;
        $display("DRAIN wait from %0t", $time);
      end
    end else if (was_waiting) begin
      $display("DRAIN wait of %0d cycles", length);
      longest = length > longest ? length : longest;
      length = 0;
    end
    was_waiting = waiting;
  end

  final
    $display("DRAIN waits %0d episodes %0d longest %0d", waits, episodes, length > longest ? length : longest);

endmodule

// With +hold_from=N, pc_out_ready is held low from clock edge N for +hold_cycles edges. The bench
// drives it only in its own ready modes, so the hold is meant for +ready=always.
module ullapool_4lane_ready_hold;

  longint from = -1;
  longint cycles = 0;
  longint edges = 0;

  initial begin
    void'($value$plusargs("hold_from=%d", from));
    void'($value$plusargs("hold_cycles=%d", cycles));
    if (from >= 0)
      $display("DRAIN pc_out_ready held from edge %0d for %0d edges", from, cycles);
  end

  // Ready changes an eighth of the 941 ps period after the edge, where the bench changes it
  always @(posedge ullapool_tb.clk) begin
    edges++;
    if (from >= 0 && edges == from)
      #117ps ullapool_tb.pc_out_ready = 1'b0;
    else if (from >= 0 && edges == from + cycles)
      #117ps ullapool_tb.pc_out_ready = 1'b1;
  end

endmodule

// BINDS
bind ullapool_matrix_array ullapool_4lane_drain_probe u_drain_probe (
  .clk             (clk),
  .rst_n           (rst_n),
  .drain_active    (drain_active),
  .results_full    (results_full),
  .result_pass     (result_pass),
  .st_subband_ready(st_subband_ready)
);

bind ullapool_tb ullapool_4lane_ready_hold u_ready_hold ();
