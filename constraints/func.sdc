# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 240 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# MODE
# Functional mode holds scan shift and scan test off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ON-CHIP VARIATION
# 5% early and late on every cell and net; the SRAM macros have only a typical view, so 10% on them
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# PORT GROUPS
set clocks       [get_ports {clk ring_clk}]
set report_in    [get_ports {rpt_in_valid rpt_in_first rpt_in_last rpt_in_data[*] rpt_out_ready}]
set report_out   [get_ports {rpt_out_valid rpt_out_first rpt_out_last rpt_out_data[*] rpt_in_ready}]
set precoder_in  [get_ports pc_out_ready]
set precoder_out [get_ports {pc_out_valid pc_out_last pc_out_exp[*] pc_out_data[*]}]
set ring_in      [get_ports {ring_in_valid ring_in_load ring_in_capture ring_in_data[*]}]
set ring_out     [get_ports {ring_out_valid ring_out_load ring_out_capture ring_out_data[*]}]
# Chains 0 to 14 shift on clk and chain 15 on ring_clk; each scan port is timed on its own chain's clock
set scan_in      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
                             scan_en scan_mode}]
set scan_out     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                             scan_out[14]}]
set ring_scan_in  [get_ports {scan_in[15]}]
set ring_scan_out [get_ports {scan_out[15]}]
set core_reset   [get_ports rst_n]
set ring_reset   [get_ports ring_rst_n]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clocks
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $report_in $precoder_in $ring_in $scan_in $ring_scan_in $core_reset \
  $ring_reset]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# PORT BUDGETS
# Counted from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Report stream and its repeat
set_input_delay {*}$core -max 376 $report_in
set_input_delay {*}$core -min 0 $report_in
set_output_delay {*}$core -max 376 $report_out
set_output_delay {*}$core -min 0 $report_out

# Precoder stream
set_input_delay {*}$core -max 376 $precoder_in
set_input_delay {*}$core -min 0 $precoder_in
set_output_delay {*}$core -max 376 $precoder_out
set_output_delay {*}$core -min 0 $precoder_out

# Configuration ring
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan ports and resets, at 40% of their clock
set_input_delay {*}$core -max 376.4 [concat $scan_in $core_reset]
set_input_delay {*}$core -min 0 [concat $scan_in $core_reset]
set_output_delay {*}$core -max 376.4 $scan_out
set_output_delay {*}$core -min 0 $scan_out
set_input_delay {*}$ring -max 3200 [concat $ring_scan_in $ring_reset]
set_input_delay {*}$ring -min 0 [concat $ring_scan_in $ring_reset]
set_output_delay {*}$ring -max 3200 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# RESETS
# rst_n and ring_rst_n are asynchronous and reach only the clear pins of their two-flop reset
# synchronizers, so no hold is required of them; one period of their clock bounds the assertion
set_max_delay 941 -ignore_clock_latency -from $core_reset
set_false_path -hold -from $core_reset
set_max_delay 8000 -ignore_clock_latency -from $ring_reset
set_false_path -hold -from $ring_reset

# RING AND CORE CROSSINGS
# The core copies the ring's hold set only after the load request has passed its two-flop
# synchronizer, so the set has been still for two core cycles when it is read. One core period
# keeps the request and every bit of the set within that margin.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The acknowledge, the set-valid level and the status snapshot enter the ring through two-flop
# synchronizers, and the ring reads the held status only after the synchronized acknowledge.
# One core period keeps them well inside the first ring cycle.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
