# CLOCKS
# The tester drives all three clocks at 100 MHz from one source and in phase,
# so a chain that changes clock is timed through its lockup latch like any
# other shift path
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name hclk -period 10000 [get_ports hclk]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 100 [get_clocks {hclk tck}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core hclk tck}]

# MODE
# Scan shift: every scan flop takes its scan input and every clock gate is
# open. trst_n holds the TAP, which is not scanned, in reset. scan_en is timed
# from its rise before the first pulse, so it is not held.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports trst_n]

# PORT BUDGETS
# Every port faces the tester, with 40% of the period on each side
set descriptor_input_delay 4000
set verdict_output_delay 4000
set ahb_input_delay 4000
set ahb_output_delay 4000
set tap_input_delay 4000
set tap_output_delay 4000
source constraints/tcc_top/shared.tcl

# CORE RESET
set_input_delay {*}$core -max 4000 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]

# SCAN ENABLE
# Unlike the other ports, scan_en changes in the first nanosecond of a cycle
# without a clock pulse, at least one shift period after the last, as the test
# procedure in the chain definitions gives it. Hold is therefore checked
# against the pulse before the change.
set_input_delay {*}$core -max 1000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]

# SCAN PORTS
# Every chain enters at u_port0, in the core domain
set_input_delay {*}$core -max 4000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# FUNCTIONAL CROSSINGS
# In shift every scan flop takes its scan input, so the functional paths
# between the clocks carry nothing, and the three clock trees are not balanced
# against each other. The hold of those paths is not checked. Their setup stays
# timed, and the chains' own crossings, through lockup latches, keep both.
set core_data [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "lib_pin_name == D"]
set fabric_data [get_pins -of_objects [all_registers -clock hclk -edge_triggered] -filter "lib_pin_name == D"]
set test_data [get_pins -of_objects [all_registers -clock tck -edge_triggered] -filter "lib_pin_name == D"]

# AHB request and holding flops into the core, MBIST mode and start from the TAP
set_false_path -hold -from [get_clocks {hclk tck}] -to $core_data

# Core acknowledge, ready level, read data and read error back to the AHB slave
set_false_path -hold -from [get_clocks clk_core] -to $fabric_data

# MBIST DONE and results into the TAP
set_false_path -hold -from [get_clocks clk_core] -to $test_data
