# CLOCKS
# The tester drives both clock ports from one 100 MHz source in shift, so the two domains are timed together
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# The chip may bring the two clock pins up to 80 ps apart either way, so every path between the
# domains, chain links and capture paths alike, carries 80 ps more than the clocks' own uncertainty
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks ring_clk] -setup 380
set_clock_uncertainty -from [get_clocks ring_clk] -to [get_clocks clk] -setup 380
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks ring_clk] -hold 88
set_clock_uncertainty -from [get_clocks ring_clk] -to [get_clocks clk] -hold 88

# MODE
# scan_mode is set for the whole test session, so it stays a constant here and the resets come
# straight from their ports. scan_en switches between shift and capture and is timed from its port
# like any other input, to every scan flop and to the test enable of every clock gate.
set_case_analysis 1 [get_ports scan_mode]

# ON-CHIP VARIATION
# 5% early and late on every cell and net; the SRAM macros have only a typical view, so 10% on them
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# PORT GROUPS
set clocks     [get_ports {clk ring_clk}]
# Scan chains 0 to 14 shift on clk and chain 15 on ring_clk
set core_in    [get_ports {rpt_in_valid rpt_in_first rpt_in_last rpt_in_data[*] rpt_out_ready pc_out_ready scan_en scan_mode
                           scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                           scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out   [get_ports {rpt_out_valid rpt_out_first rpt_out_last rpt_out_data[*] rpt_in_ready pc_out_valid pc_out_last
                           pc_out_exp[*] pc_out_data[*]
                           scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                           scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                           scan_out[14]}]
set ring_in    [get_ports {ring_in_valid ring_in_load ring_in_capture ring_in_data[*] scan_in[15]}]
set ring_out   [get_ports {ring_out_valid ring_out_load ring_out_capture ring_out_data[*] scan_out[15]}]
set core_reset [get_ports rst_n]
set ring_reset [get_ports ring_rst_n]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clocks
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $core_in $ring_in $core_reset $ring_reset]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# PORT BUDGETS
# Every port at 40% of the shift period, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

set_input_delay {*}$core -max 4000 [concat $core_in $core_reset]
set_input_delay {*}$core -min 0 [concat $core_in $core_reset]
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$ring -max 4000 [concat $ring_in $ring_reset]
set_input_delay {*}$ring -min 0 [concat $ring_in $ring_reset]

# scan_en also reaches the ring chain's flops, so it is budgeted against the ring clock as well, and
# those paths stay timed whatever exception the two clocks may get
set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# RESETS
# Under scan_mode the resets drive every register's synchronous reset, but the tester holds them
# still while it shifts and changes them only between loads; one shift period bounds them
set_max_delay 10000 -ignore_clock_latency -from $core_reset
set_false_path -hold -from $core_reset
set_max_delay 10000 -ignore_clock_latency -from $ring_reset
set_false_path -hold -from $ring_reset
