// Ullapool-CSIR top: CSI reconstruction and MMSE precoder solver.
module ullapool #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         rpt_in_valid,
  input  logic         rpt_in_first,
  input  logic         rpt_in_last,
  input  logic [63:0]  rpt_in_data,
  output logic         rpt_in_ready,
  output logic         rpt_out_valid,
  output logic         rpt_out_first,
  output logic         rpt_out_last,
  output logic [63:0]  rpt_out_data,
  input  logic         rpt_out_ready,
  input  logic         ring_in_valid,
  input  logic         ring_in_load,
  input  logic         ring_in_capture,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_load,
  output logic         ring_out_capture,
  output logic [7:0]   ring_out_data,
  output logic         pc_out_valid,
  output logic         pc_out_last,
  output logic [3:0]   pc_out_exp,
  output logic [127:0] pc_out_data,
  input  logic         pc_out_ready
);

  // The chains are stitched in the layout, so the ports only hold their place here
  assign scan_out = 16'd0;

  // RESETS
  logic core_rst_n;
  logic core_port_rst_n;
  logic ring_domain_rst_n;

  ullapool_reset_sync u_core_reset (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n),
    .port_rst_n(core_port_rst_n)
  );

  // The ring repeats its inputs from the first cycle out of reset, so it
  // takes no port reset
  ullapool_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .raw_rst_n (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (ring_domain_rst_n),
    .port_rst_n()
  );

  // STREAM RESET
  // The entries of the repeat slice are cleared only while both domains are in reset, as at
  // power-on, so that a reset of either domain alone loses no beat that the slice has taken.
  // The ring domain's reset reaches the core clock as a level through a two-flop synchronizer,
  // which has no reset of its own, since it must follow the ring reset while the core is held.
  logic ring_reset_seen_n;
  logic stream_rst_n;

  ullapool_sync_bit u_sync_ring_reset (
    .clk     (clk),
    .rst_n   (1'b1),
    .async_in(ring_domain_rst_n),
    .sync_out(ring_reset_seen_n)
  );

  assign stream_rst_n = core_rst_n | ring_reset_seen_n;

  // CONFIGURATION RING
  logic         transfer_request;
  logic         transfer_acknowledge;
  logic [2:0]   transfer_carrier;
  logic [5:0]   transfer_f0;
  logic [1:0]   transfer_step;
  logic [15:0]  transfer_lambda;
  logic [127:0] transfer_weights;
  logic         capture_request;
  logic         capture_acknowledge;
  logic [4:0]   status_flags;
  logic [15:0]  status_solves;
  logic [1:0]   status_queue;
  logic         status_running;
  logic [15:0]  status_wait;
  logic [15:0]  status_output_wait;
  logic [7:0]   status_lanes;

  logic         cfg_valid;
  logic [2:0]   cfg_carrier;
  logic [5:0]   cfg_f0;
  logic [1:0]   cfg_step;
  logic [15:0]  cfg_lambda;
  logic [127:0] cfg_weights;

  ullapool_ring u_ring (
    .clk                (ring_clk),
    .rst_n              (ring_domain_rst_n),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_load       (ring_in_load),
    .ring_in_capture    (ring_in_capture),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_load      (ring_out_load),
    .ring_out_capture   (ring_out_capture),
    .ring_out_data      (ring_out_data),
    .transfer_request   (transfer_request),
    .transfer_acknowledge(transfer_acknowledge),
    .core_set_valid     (cfg_valid),
    .transfer_carrier   (transfer_carrier),
    .transfer_f0        (transfer_f0),
    .transfer_step      (transfer_step),
    .transfer_lambda    (transfer_lambda),
    .transfer_weights   (transfer_weights),
    .capture_request    (capture_request),
    .capture_acknowledge(capture_acknowledge),
    .status_flags       (status_flags),
    .status_solves      (status_solves),
    .status_queue       (status_queue),
    .status_running     (status_running),
    .status_wait        (status_wait),
    .status_output_wait (status_output_wait),
    .status_lanes       (status_lanes)
  );

  // CORE CONFIGURATION AND STATUS
  logic       flag_framing;
  logic       flag_format;
  logic       flag_locked;
  logic       flag_solve;
  logic       flag_pivot;
  logic       solve_complete;
  logic       solver_wait;
  logic [1:0] queue_count;
  logic       solve_running;

  ullapool_config_core u_config_core (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .lanes               (8'(LANES)),
    .transfer_request    (transfer_request),
    .transfer_acknowledge(transfer_acknowledge),
    .transfer_carrier    (transfer_carrier),
    .transfer_f0         (transfer_f0),
    .transfer_step       (transfer_step),
    .transfer_lambda     (transfer_lambda),
    .transfer_weights    (transfer_weights),
    .cfg_valid           (cfg_valid),
    .cfg_carrier         (cfg_carrier),
    .cfg_f0              (cfg_f0),
    .cfg_step            (cfg_step),
    .cfg_lambda          (cfg_lambda),
    .cfg_weights         (cfg_weights),
    .flag_framing        (flag_framing),
    .flag_format         (flag_format),
    .flag_locked         (flag_locked),
    .flag_solve          (flag_solve),
    .flag_pivot          (flag_pivot),
    .solve_complete      (solve_complete),
    .solver_wait         (solver_wait),
    .queue_count         (queue_count),
    .solve_running       (solve_running),
    .output_valid        (pc_out_valid),
    .output_ready        (pc_out_ready),
    .capture_request     (capture_request),
    .capture_acknowledge (capture_acknowledge),
    .status_flags        (status_flags),
    .status_solves       (status_solves),
    .status_queue        (status_queue),
    .status_running      (status_running),
    .status_wait         (status_wait),
    .status_output_wait  (status_output_wait),
    .status_lanes        (status_lanes)
  );

  // REPORT STREAM
  logic        unpacker_hold;
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic [63:0] beat_data;

  ullapool_report_slice u_report_slice (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (core_port_rst_n),
    .stream_rst_n (stream_rst_n),
    .rpt_in_valid (rpt_in_valid),
    .rpt_in_first (rpt_in_first),
    .rpt_in_last  (rpt_in_last),
    .rpt_in_data  (rpt_in_data),
    .rpt_in_ready (rpt_in_ready),
    .rpt_out_valid(rpt_out_valid),
    .rpt_out_first(rpt_out_first),
    .rpt_out_last (rpt_out_last),
    .rpt_out_data (rpt_out_data),
    .rpt_out_ready(rpt_out_ready),
    .unpacker_hold(unpacker_hold),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_data    (beat_data)
  );

  // UNPACKER
  logic        cs_write_valid;
  logic [8:0]  cs_write_address;
  logic [63:0] cs_write_data;
  logic        cs_write_ready;
  logic        slot_clear;
  logic [4:0]  slot_clear_index;
  logic        slot_set;
  logic [4:0]  slot_set_index;
  logic [31:0] slot_valid;
  logic [31:0] slot_locked;
  logic        solve_push;
  logic [39:0] solve_push_slots;
  logic [5:0]  solve_push_count;

  ullapool_unpacker u_unpacker (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_carrier     (cfg_carrier),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .unpacker_hold   (unpacker_hold),
    .cs_write_valid  (cs_write_valid),
    .cs_write_address(cs_write_address),
    .cs_write_data   (cs_write_data),
    .cs_write_ready  (cs_write_ready),
    .slot_clear      (slot_clear),
    .slot_clear_index(slot_clear_index),
    .slot_set        (slot_set),
    .slot_set_index  (slot_set_index),
    .slot_valid      (slot_valid),
    .slot_locked     (slot_locked),
    .queue_count     (queue_count),
    .solve_push      (solve_push),
    .solve_push_slots(solve_push_slots),
    .solve_push_count(solve_push_count),
    .flag_framing    (flag_framing),
    .flag_format     (flag_format),
    .flag_locked     (flag_locked),
    .flag_solve      (flag_solve)
  );

  // SOLVE QUEUE
  logic        solve_valid;
  logic        solve_ready;
  logic [39:0] solve_slots;
  logic [5:0]  solve_count;
  logic        solve_done;
  logic        idft_busy;

  ullapool_solve_queue u_solve_queue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slot_clear      (slot_clear),
    .slot_clear_index(slot_clear_index),
    .slot_set        (slot_set),
    .slot_set_index  (slot_set_index),
    .slot_valid      (slot_valid),
    .slot_locked     (slot_locked),
    .solve_push      (solve_push),
    .solve_push_slots(solve_push_slots),
    .solve_push_count(solve_push_count),
    .queue_count     (queue_count),
    .solve_valid     (solve_valid),
    .solve_ready     (solve_ready),
    .solve_slots     (solve_slots),
    .solve_count     (solve_count),
    .solve_done      (solve_done),
    .solve_running   (solve_running)
  );

  // COEFFICIENT STORE
  logic        cs_read_enable;
  logic [8:0]  cs_read_address;
  logic [63:0] cs_read_data;

  ullapool_coef_store u_coef_store (
    .clk             (clk),
    .scan_en         (scan_en),
    .cs_write_valid  (cs_write_valid),
    .cs_write_address(cs_write_address),
    .cs_write_data   (cs_write_data),
    .cs_write_ready  (cs_write_ready),
    .cs_read_enable  (cs_read_enable),
    .cs_read_address (cs_read_address),
    .cs_read_data    (cs_read_data)
  );

  // IDFT
  logic         cb_fill_ready;
  logic         cb_write_enable;
  logic [5:0]   cb_write_address;
  logic [127:0] cb_write_data;
  logic         cb_fill_done;
  logic [15:0]  cb_fill_lambda;
  logic         cb_fill_last;

  ullapool_idft u_idft (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_f0          (cfg_f0),
    .cfg_step        (cfg_step),
    .cfg_lambda      (cfg_lambda),
    .cfg_weights     (cfg_weights),
    .solve_valid     (solve_valid),
    .solve_ready     (solve_ready),
    .solve_slots     (solve_slots),
    .solve_count     (solve_count),
    .solve_done      (solve_done),
    .idft_busy       (idft_busy),
    .cs_read_enable  (cs_read_enable),
    .cs_read_address (cs_read_address),
    .cs_read_data    (cs_read_data),
    .cb_fill_ready   (cb_fill_ready),
    .cb_write_enable (cb_write_enable),
    .cb_write_address(cb_write_address),
    .cb_write_data   (cb_write_data),
    .cb_fill_done    (cb_fill_done),
    .cb_fill_lambda  (cb_fill_lambda),
    .cb_fill_last    (cb_fill_last)
  );

  // CHANNEL BUFFERS
  logic         cb_read_ready;
  logic [15:0]  cb_read_lambda;
  logic         cb_read_last;
  logic         cb_read_enable;
  logic [5:0]   cb_read_address;
  logic [127:0] cb_read_data;
  logic         cb_release;

  ullapool_channel_buffer u_channel_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cb_fill_ready   (cb_fill_ready),
    .cb_write_enable (cb_write_enable),
    .cb_write_address(cb_write_address),
    .cb_write_data   (cb_write_data),
    .cb_fill_done    (cb_fill_done),
    .cb_fill_lambda  (cb_fill_lambda),
    .cb_fill_last    (cb_fill_last),
    .cb_read_ready   (cb_read_ready),
    .cb_read_lambda  (cb_read_lambda),
    .cb_read_last    (cb_read_last),
    .cb_read_enable  (cb_read_enable),
    .cb_read_address (cb_read_address),
    .cb_read_data    (cb_read_data),
    .cb_release      (cb_release)
  );

  // MATRIX ARRAY
  logic         st_row_valid;
  logic         st_row_ready;
  logic [4:0]   st_row_index;
  logic [383:0] st_row_data;
  logic         st_subband_ready;
  logic         st_subband_done;
  logic         st_subband_last;

  ullapool_matrix_array #(
    .LANES(LANES)
  ) u_matrix_array (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cb_read_ready   (cb_read_ready),
    .cb_read_lambda  (cb_read_lambda),
    .cb_read_last    (cb_read_last),
    .cb_read_enable  (cb_read_enable),
    .cb_read_address (cb_read_address),
    .cb_read_data    (cb_read_data),
    .cb_release      (cb_release),
    .st_row_valid    (st_row_valid),
    .st_row_ready    (st_row_ready),
    .st_row_index    (st_row_index),
    .st_row_data     (st_row_data),
    .st_subband_ready(st_subband_ready),
    .st_subband_done (st_subband_done),
    .st_subband_last (st_subband_last),
    .idft_busy       (idft_busy),
    .queue_count     (queue_count),
    .flag_pivot      (flag_pivot),
    .solver_wait     (solver_wait)
  );

  // OUTPUT STAGE
  ullapool_output_stage u_output_stage (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (core_port_rst_n),
    .scan_en         (scan_en),
    .st_row_valid    (st_row_valid),
    .st_row_ready    (st_row_ready),
    .st_row_index    (st_row_index),
    .st_row_data     (st_row_data),
    .st_subband_ready(st_subband_ready),
    .st_subband_done (st_subband_done),
    .st_subband_last (st_subband_last),
    .pc_out_valid    (pc_out_valid),
    .pc_out_last     (pc_out_last),
    .pc_out_exp      (pc_out_exp),
    .pc_out_data     (pc_out_data),
    .pc_out_ready    (pc_out_ready),
    .solve_complete  (solve_complete)
  );

endmodule
