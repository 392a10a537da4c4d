# Speed grade of 900 MHz: the core clock at 1.111 ns; scan shift, the ring
# clock, the port delays, the uncertainties, the limits and the goals as at
# 800 MHz. The SRAM power is the 800 MHz figure scaled by 900/800.
kind = "block"
kit = "asap7"
# Planned cells: about twice the top's synthesized cells at RTL freeze
# (13,055), since synthesis settings alone move the count by half.
cells = 26000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["hw_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["rp_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["die_busy*"]
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["pg_*"]
modes = ["func"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["pm_*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["hw_*", "rp_*", "die_busy*", "pg_*", "pm_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[power]
macro_mw = { fakeram_256x64 = 2.8125 }

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_flush_cycles"
max = 1699

[[goal]]
figure = "bench_holdup_cycles"
max = 10

[[goal]]
figure = "bench_flush_gap_cycles"
max = 0

# Revision A: four slices, three channels of at most 12 um, the strips and
# the east column
[[goal]]
figure = "die_area_um2"
max = 97576
