kind = "block"
kit = "asap7"
cells = 46000                     # twice the 23,000-cell estimate

[limits]
ir_drop_pct = 0.5                 # partition share of 3% at 1.25 times the power

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_core"
modes = ["func", "capture", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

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
figure = "die_area_um2"            # the outline frozen with the RTL, 160.92 x 81.54 um
max = 13125
