# CLOCKS
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name hclk -period 3333 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 100 [get_clocks {hclk tck}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core hclk tck}]

# MODE
# Scan capture at the functional rates. test_mode bypasses the reset
# synchronizer, so the tester drives the core reset, and trst_n holds the TAP,
# which is not scanned, in reset. scan_en is timed from its fall before the
# first pulse, so it is not held.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports trst_n]

# PORT BUDGETS
set descriptor_input_delay 445
set verdict_output_delay 555
set ahb_input_delay 1500
set ahb_output_delay 1500
set tap_input_delay 8000                  ;# TDI and TMS are sampled on the rising edge
set tap_output_delay 8000                 ;# TDO leaves on the falling edge
source constraints/tcc_top/shared.tcl

# CORE RESET
# Through the bypass rst_core_n reaches every core register. The test
# procedure in the top's scan chain definitions sets it while the chains load
# and holds it from two core periods before the first capture pulse until the
# unload begins, so its paths get two periods for setup and keep the hold
# check of the same edge. The scan simulation on the final netlist asserts
# that hold at every partition pin.
set_input_delay {*}$core -max 200 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_multicycle_path -setup 2 -from [get_ports rst_core_n]
set_multicycle_path -hold 1 -from [get_ports rst_core_n]

# SCAN ENABLE
# Only the tester drives scan_en, and the test procedure in the chain
# definitions changes it in the first nanosecond of a 10 ns cycle without a
# clock pulse, at least one core period after the last. Setup is therefore
# checked nine core periods (9999 ps) after the cycle starts, and hold against
# the pulse before it. The hclk and tck registers do not pulse in capture, and
# their next pulse is the unload's first shift pulse, which also rises at
# least 9 ns after the change; their bound is set after the crossings below.
set_input_delay {*}$core -max 1000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_multicycle_path -setup 9 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# SCAN PORTS
# Outside shift the tester holds scan_in steady. It takes 40% of the period.
set_input_delay {*}$core -max 444 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]

# Outside shift nothing samples the chain outputs, and the clock of each
# chain's last register follows the stitching. They are bounded to one core
# period instead of given a budget.
set_max_delay 1111 -to [get_ports scan_out*]

source constraints/tcc_top/crossings.tcl

# scan_en into the hclk and tck registers. The crossings bound clk_core's
# paths into them to one receiving period, 3.333 ns into hclk, since there
# a synchronized qualifier acts after it. scan_en is the tester's and has no
# such qualifier: the test procedure gives it at least 9 ns to the next pulse
# of any clock, so these paths get the nine core periods of its paths into
# clk_core registers. Hold stays unchecked, as for every crossing.
set_max_delay 9999 -from [get_ports scan_en] -to [get_clocks {hclk tck}]
