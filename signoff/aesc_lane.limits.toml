# Lane partition of the eight-lane automorphism-ensemble polar decoder
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the planned 26,000 cells of one lane

[limits]
ir_drop_pct = 0.5              # the lane's share of the 3% static drop per rail; the top has 2.5

[routing]
top_layer = "M6"               # partitions route to M6
top_supply_layer = "M6"        # M7 is the top's, M8 and M9 carry the top's grid

[power]
macro_mw = { fakeregfile_64x64 = 1.8, fakeregfile_32x46 = 1.2 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz through the core clock port
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"        # outline at 54% utilization, fixed at RTL freeze: 114.048 x 113.940 um
max = 13000
