source flow/tcc_port/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/route.tcl
source flow/lib/swap.tcl
set_thread_count 4

# THRESHOLD-VOLTAGE SWAP ON THE ROUTED BLOCK
# The misses that the ECO stage's routing leaves are mended without new
# routing. Setup takes SLVT twins along the worst paths at SS up to 5 ps of
# slack, since sign-off read run J's swapped block 3.7 ps worse than this
# stage did (+0.9 ps against +4.6 ps). Hold then takes RVT twins of the data
# drivers at FF and TT, and clock leaves whose pins are over 58 ps at TT take
# their SLVT twins, 2 ps inside the 60 ps limit (run J: 60.6 ps at
# prev_desc_q[3]). As in the ECO stage, the capture SDC covers both modes.
set corners {slow typical fast}
read_views $macros $corners
set swap_spef $stage_dir/6_eco.spef
open_built_stage $stage_dir/6_eco.odb constraints/tcc_port/capture.sdc "" $swap_spef $corners
set report $stage_dir/6_swap.rpt
file delete $report
report_stage_timing extracted $report

mend_setup slow 80 5
mend_hold fast 1
mend_hold typical 1
mend_clock_slew typical 58

append_report $report "swaps $swaps"
report_stage_timing swapped $report
report_runtime $report
write_db $stage_dir/6_swap.odb
