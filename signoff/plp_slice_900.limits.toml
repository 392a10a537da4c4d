# Speed grade of 900 MHz: the core clock at 1.111 ns; scan shift, the
# uncertainties, the limits and the goals as at 800 MHz. The SRAM powers are
# the 800 MHz figures scaled by 900/800.
kind = "block"
kit = "asap7"
# Planned cells: twice the logic cells of the frozen RTL's synthesis (10,004
# at FIFO depth 12), since synthesis settings alone move the count by half.
cells = 20000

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

[power]
macro_mw = { fakeram_256x128 = 4.5 }

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Outline at 53% utilization of the frozen netlist's cells and SRAMs
[[goal]]
figure = "die_area_um2"
max = 19940
