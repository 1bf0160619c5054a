# CLOCK
# The tester shifts at 100 MHz
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# MODE
# Scan shift: every flop takes its scan input and every clock gate is open.
# scan_en is timed from its rise before the first pulse, so it is not held.
set_case_analysis 1 [get_ports test_mode]

# PORT BUDGETS
# Every top port is a tester input or output with 4000 ps. Descriptors and
# verdicts add the 40 ps of the top's buffers, and the reset adds the bypass
# mux and the channel from the south strip.
set descriptor_input_delay 4040
set verdict_output_delay 4040
set reset_input_delay 4200
source constraints/tcc_port/shared.tcl

# SCAN PORTS
# Chain i arrives from the top's scan_in[i] (4000 ps and the channel) or from
# the lockup latch that ends the chain of the partition below, which opens on
# the falling edge (5000 ps). The latch and its pin wire get 300 ps after that
# edge and the channel 400 ps.
set_input_delay {*}$core -max 5700 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4665 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# SCAN ENABLE
# Only the tester drives scan_en, and the test procedure in the chain
# definitions changes it in the first nanosecond of a cycle without a clock
# pulse, at least one shift period after the last. The top's tree to this pin
# takes up to 3000 ps more. Hold is therefore checked against the pulse before
# the change.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]
