// Four-state bench that holds every control output known and idle once the resets have acted.
`timescale 1ps / 1ps
module reset_x_tb;

  localparam int CORE_PERIOD = 941;
  localparam int RING_PERIOD = 8000;
  localparam int RESET_RING_CYCLES = 4;
  localparam int RUN_RING_CYCLES = 40;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // WEST AND SOUTH NEIGHBOURS
  // Handshake inputs are idle, data buses stay unknown throughout
  logic [15:0]  scan_in = 'x;
  logic [63:0]  rpt_in_data = 'x;
  logic [7:0]   ring_in_data = 'x;
  logic         rpt_in_valid = 1'b0;
  logic         rpt_in_first = 1'b0;
  logic         rpt_in_last = 1'b0;
  logic         rpt_out_ready = 1'b1;
  logic         pc_out_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_load = 1'b0;
  logic         ring_in_capture = 1'b0;

  logic [15:0]  scan_out;
  logic         rpt_in_ready;
  logic         rpt_out_valid;
  logic         rpt_out_first;
  logic         rpt_out_last;
  logic [63:0]  rpt_out_data;
  logic         ring_out_valid;
  logic         ring_out_load;
  logic         ring_out_capture;
  logic [7:0]   ring_out_data;
  logic         pc_out_valid;
  logic         pc_out_last;
  logic [3:0]   pc_out_exp;
  logic [127:0] pc_out_data;

  ullapool dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rpt_in_valid(rpt_in_valid),
    .rpt_in_first(rpt_in_first),
    .rpt_in_last(rpt_in_last),
    .rpt_in_data(rpt_in_data),
    .rpt_in_ready(rpt_in_ready),
    .rpt_out_valid(rpt_out_valid),
    .rpt_out_first(rpt_out_first),
    .rpt_out_last(rpt_out_last),
    .rpt_out_data(rpt_out_data),
    .rpt_out_ready(rpt_out_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_load(ring_in_load),
    .ring_in_capture(ring_in_capture),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_load(ring_out_load),
    .ring_out_capture(ring_out_capture),
    .ring_out_data(ring_out_data),
    .pc_out_valid(pc_out_valid),
    .pc_out_last(pc_out_last),
    .pc_out_exp(pc_out_exp),
    .pc_out_data(pc_out_data),
    .pc_out_ready(pc_out_ready)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // RESET HAS ACTED
  // Each domain is judged from its second clock edge in reset: the first edge clears the
  // handshake flops, the second loads the unreset port entries from the idle inputs.
  int core_edges = 0;
  int ring_edges = 0;
  bit core_armed;
  bit ring_armed;

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;
  assign core_armed = core_edges >= 2;
  assign ring_armed = ring_edges >= 2;

  // CHECKS
  int samples = 0;
  int faults = 0;
  int ready_cycles = 0;
  int signal_faults[string];

  task automatic judge(string name, logic value, bit must_be_low);
    if ($isunknown(value) || (must_be_low && value)) begin
      faults++;
      if (!signal_faults.exists(name)) begin
        signal_faults[name] = 0;
        $display("RESET_X fault: %s is %b at %0t ps", name, value, $time);
      end
      signal_faults[name]++;
    end
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      samples++;
      judge("rpt_in_ready", rpt_in_ready, rst_n == 1'b0);
      judge("rpt_out_valid", rpt_out_valid, 1'b1);
      judge("rpt_out_first", rpt_out_first, 1'b0);
      judge("rpt_out_last", rpt_out_last, 1'b0);
      judge("pc_out_valid", pc_out_valid, 1'b1);
      judge("pc_out_last", pc_out_last, 1'b0);
      if (rpt_in_ready === 1'b1)
        ready_cycles++;
    end
    if (ring_armed) begin
      judge("ring_out_valid", ring_out_valid, 1'b1);
      judge("ring_out_load", ring_out_load, 1'b1);
      judge("ring_out_capture", ring_out_capture, 1'b1);
    end
  end

  // SEQUENCE
  // Both resets are released off the clock edges, the core's first
  initial begin
    #(RESET_RING_CYCLES * RING_PERIOD + 300);
    rst_n = 1'b1;
    #(3 * CORE_PERIOD);
    ring_rst_n = 1'b1;
    #(RUN_RING_CYCLES * RING_PERIOD);
    $display("FIGURE reset_x_samples %0d", samples);
    $display("FIGURE reset_x_faults %0d", faults);
    $display("FIGURE reset_x_ready_cycles %0d", ready_cycles);
    foreach (signal_faults[name])
      $display("RESET_X %s wrong in %0d samples", name, signal_faults[name]);
    if (ready_cycles == 0)
      $error("RESET_X FAIL: rpt_in_ready never rose after the core reset");
    else if (faults != 0)
      $error("RESET_X FAIL: %0d unknown or active control samples", faults);
    else
      $display("RESET_X PASS");
    $finish;
  end

endmodule
