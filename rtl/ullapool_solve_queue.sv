// Slot valid bits, the two-entry solve queue and the running solve, with the slot locks they hold.
module ullapool_solve_queue (
  input  logic        clk,
  input  logic        rst_n,

  // SLOTS
  input  logic        slot_clear,
  input  logic [4:0]  slot_clear_index,
  input  logic        slot_set,
  input  logic [4:0]  slot_set_index,
  output logic [31:0] slot_valid,
  output logic [31:0] slot_locked,

  // PUSH FROM THE UNPACKER
  input  logic        solve_push,
  input  logic [39:0] solve_push_slots,
  input  logic [5:0]  solve_push_count,
  output logic [1:0]  queue_count,

  // POP AND RELEASE BY THE IDFT
  output logic        solve_valid,
  input  logic        solve_ready,
  output logic [39:0] solve_slots,
  output logic [5:0]  solve_count,
  input  logic        solve_done,
  output logic        solve_running
);

  logic [39:0] queued_slots [2];
  logic [5:0]  queued_count [2];
  logic [39:0] running_slots;
  logic        pop;

  // SLOT VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int s = 0; s < 32; s++) begin
        if (slot_set && slot_set_index == 5'(s))
          slot_valid[s] <= 1'b1;
        else if (slot_clear && slot_clear_index == 5'(s))
          slot_valid[s] <= 1'b0;
      end
    end
  end

  // QUEUE
  assign pop         = solve_valid && solve_ready;
  assign solve_valid = queue_count != 2'd0;
  assign solve_slots = queued_slots[0];
  assign solve_count = queued_count[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= 2'd0;
    else if (solve_push && !pop)
      queue_count <= queue_count + 2'd1;
    else if (pop && !solve_push)
      queue_count <= queue_count - 2'd1;
  end

  // The unpacker holds a solve back while two wait, so a push always finds room
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(solve_push && !pop && queue_count == 2'd2));
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queued_slots[0] <= queued_slots[1];
      queued_count[0] <= queued_count[1];
    end
    if (solve_push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && pop)) begin
        queued_slots[0] <= solve_push_slots;
        queued_count[0] <= solve_push_count;
      end else begin
        queued_slots[1] <= solve_push_slots;
        queued_count[1] <= solve_push_count;
      end
    end
  end

  // RUNNING SOLVE
  // The IDFT pops the next solve only after the done of the one it holds
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(pop && solve_running && !solve_done));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      solve_running <= 1'b0;
    else if (pop)
      solve_running <= 1'b1;
    else if (solve_done)
      solve_running <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pop)
      running_slots <= queued_slots[0];
  end

  // LOCKS
  function automatic logic [31:0] slot_mask(input logic [39:0] slots);
    slot_mask = '0;
    for (int l = 0; l < 8; l++)
      slot_mask[slots[5*l +: 5]] = 1'b1;
  endfunction

  always_comb begin
    slot_locked = '0;
    if (queue_count != 2'd0)
      slot_locked = slot_locked | slot_mask(queued_slots[0]);
    if (queue_count == 2'd2)
      slot_locked = slot_locked | slot_mask(queued_slots[1]);
    if (solve_running)
      slot_locked = slot_locked | slot_mask(running_slots);
  end

endmodule
