# CLOCKS
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name hclk -period 3333 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 100 [get_clocks {hclk tck}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core hclk tck}]

# MODE
# March C- on every macro, started and read through the TAP, with scan shift
# and the reset synchronizer's test bypass off. trst_n is released with TMS
# high, which keeps the controller in Test-Logic-Reset whichever edge sees the
# release, so the release is not timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 1 [get_ports trst_n]

# The core-side MBIST mode register holds 1 for the whole run, so the memory
# muxes stay with the engines. Its flop has only an inverted output, which
# synthesis follows with an inverter, so QN is held at 0.
set_case_analysis 0 [get_pins {bist_mode$*/QN}]
# The value is read at the driver of the partitions' pin, since in flat
# timing the partition pin is hierarchical and carries no value.
set bist_mode_driver [get_pins -of_objects [get_nets -of_objects [get_pins u_port0/bist_mode]] \
  -filter "direction == output"]
if {[llength $bist_mode_driver] != 1 || [sta::pin_sim_logic_value $bist_mode_driver] != 1} {
  error "the partitions do not see bist_mode held at 1"
}

# PORT BUDGETS
set descriptor_input_delay 445
set verdict_output_delay 555
set ahb_input_delay 1500
set ahb_output_delay 1500
set tap_input_delay 8000                  ;# TDI and TMS are sampled on the rising edge
set tap_output_delay 8000                 ;# TDO leaves on the falling edge
source constraints/tcc_top/shared.tcl

# CORE RESET
# rst_core_n is asynchronous and reaches only the first stage of the reset
# synchronizer, so it is bounded to one core period without a hold check
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# SCAN PORTS
# Outside shift the tester holds scan_in steady. It takes 40% of the period.
set_input_delay {*}$core -max 444 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]

# Outside shift nothing samples the chain outputs, and the clock of each
# chain's last register follows the stitching. They are bounded to one core
# period instead of given a budget.
set_max_delay 1111 -to [get_ports scan_out*]

source constraints/tcc_top/crossings.tcl
