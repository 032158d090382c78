# Ullapool-CSIR, the specification's limits for the four-lane derivative in its own outline

kind = "block"
kit = "asap7"
cells = 220000                      # ceiling: twice the estimate of about 110,000 placed cells at four lanes (78,000 at two, a lane about 15,600)

[limits]
ir_drop_pct = 2                     # static drop per rail

[routing]
top_layer = "M6"                    # signals on M1 to M6
top_supply_layer = "M7"             # M7 holds only the grid straps under the chip's M8 and M9

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_128x64 = 2.0, fakeregfile_64x64 = 2.0 }

# Core clock, 1.0625 GHz; setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Configuration ring, 125 MHz, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.240]

# Scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Clock ports
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_R"
load_ff = 5.0

# Report stream and its repeat
[[timing.port]]
name = ["rpt_in_*", "rpt_out_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Precoder stream
[[timing.port]]
name = ["pc_out_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Configuration ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Other ports in the functional mode (resets, scan ports)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: about 1,400 cycles a subband at 3 lanes, scaling inversely with lanes
[[goal]]
figure = "lane_cycles_per_subband"
value = "bench_subband_cycles * bench_lanes"
max = 4200

# The derivative's size
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

# The IDFT keeps both channel buffers full, so the solver never waits
[[goal]]
figure = "bench_solver_wait_cycles"
max = 0

# Outline frozen from the first synthesis at the starting utilization, 155.520 x 233.280 um
[[goal]]
figure = "die_area_um2"
max = 36279.71

# A subband may cost no more energy than at two lanes: 52.72 mW for 1,771 cycles of 941 ps
[[goal]]
figure = "energy_per_subband_nj"
value = "power_mw * bench_subband_cycles * 0.941 / 1000"
max = 87.9
