# CLOCK
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# MODE
# Scan capture at the functional rate: every flop takes its functional input.
# scan_en is timed from its fall before the first pulse, so it is not held.
set_case_analysis 1 [get_ports test_mode]

# PORT BUDGETS
# With test_mode set the top bypasses its reset synchronizer, so rst_core_n
# comes straight from the tester port rather than from a register
set descriptor_input_delay 485
set verdict_output_delay 595
set reset_input_delay 450
source constraints/tcc_port/shared.tcl

# SCAN PORTS
# Chain paths are timed in every mode. Between partitions they start at a
# lockup latch that opens on the falling edge (556 ps). The latch and its pin
# wire get 220 ps after that edge, the channel 84 ps and the first scan flop
# 216 ps.
set_input_delay {*}$core -max 860 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# SCAN ENABLE
# Only the tester drives scan_en, and the test procedure in the chain
# definitions changes it in the first nanosecond of a 10 ns cycle without a
# clock pulse, at least one core period after the last. The top's tree to this
# pin takes up to 3000 ps more. Setup is therefore checked nine core periods
# (9999 ps) after the cycle starts, and hold against the pulse before it.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_multicycle_path -setup 9 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
