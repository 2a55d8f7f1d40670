# Top level of the eight-lane automorphism-ensemble polar decoder
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% static drop per rail; each lane has 0.5

[routing]
top_layer = "M7"               # the top routes to M7
top_supply_layer = "M9"        # power on M8 and M9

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

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 4.0                # 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["llr_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.5]          # the demapper is across the die
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["dec_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.0]          # against reg_clk, each way
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_frame_cycles"  # sustained cycles per frame in the workload run
max = 2400

[[goal]]
figure = "die_area_um2"        # die fixed at RTL freeze: 241.056 x 497.880 um, channels and spine 12 um or less
max = 120100
