kind = "block"
kit = "asap7"
cells = 34000                     # twice the 17,000-cell estimate of its own logic

[limits]
ir_drop_pct = 1.9                 # top share of 3% at 1.25 times the power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 6.0

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_core"
modes = ["func", "capture", "mbist", "jtag"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "hclk"
modes = ["func", "capture", "mbist", "jtag"]
period_ns = 3.333
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "mbist", "jtag"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.100]

[[timing.port]]
name = "desc*"
modes = ["func", "capture", "mbist", "jtag"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "verd*"
modes = ["func", "capture", "mbist", "jtag"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "ahb_*"
modes = ["func", "capture", "mbist", "jtag"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[goal]]
figure = "bench_mpps"              # FIGURE mpps: lowest port rate in the workload run
min = 596

[[goal]]
figure = "bench_latency_cycles"    # FIGURE latency_cycles: west to east, every descriptor
max = 10

[[goal]]
figure = "bench_mbist_cycles"      # FIGURE mbist_cycles: March C- on every macro of the level
max = 4000

[[goal]]
figure = "die_area_um2"            # the outline frozen with the RTL, 174.74 x 483.57 um
max = 84510
