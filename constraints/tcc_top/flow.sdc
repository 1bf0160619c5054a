# FLOW CONSTRAINTS
# Placement, the clock tree, routing and the ECO repair on one SDC. It is the
# functional mode with two changes, so that the paths that only capture and
# shift time are repaired too:
# - scan_en and test_mode are left free. The reset synchronizer's test bypass
#   and the scan paths are then timed at the core period, which covers their
#   100 MHz shift timing.
# - rst_core_n is timed as in capture: 200 ps after the mean arrival of
#   clk_core, two core periods for setup and a hold check from 0 ps. The
#   functional bound (one core period to the synchronizer's first stage, no
#   hold check) then goes. That path runs from the south pins to the
#   synchronizer beside them, far inside either bound.
# Sign-off reads the five mode SDCs, never this one.
source constraints/tcc_top/func.sdc

unset_case_analysis [get_ports {scan_en test_mode}]

unset_path_exceptions -from [get_ports rst_core_n]
unset_path_exceptions -hold -from [get_ports rst_core_n]
set_input_delay {*}$core -max 200 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]

# Held by the test procedure through capture, as capture.sdc says
set_multicycle_path -setup 2 -from [get_ports rst_core_n]
set_multicycle_path -hold 1 -from [get_ports rst_core_n]

# TAP inputs: 30 ps more hold margin than the repairs give elsewhere. The tck
# leaves spread about 130 ps round their mean, the input budget counts from
# the mean, and the path from tap_tdi into u_tap.ir_shift_q[3] lost 27 ps
# between the second global route (at least +7.3 ps SS) and sign-off
# (-19.4 ps SS) in run T7. TCK runs at 50 MHz, so the delay costs no setup.
# Sign-off and the hand-off keep the 0 ps minimum of the mode SDCs.
set_input_delay {*}$test_clock -min -30 $tap_inputs
