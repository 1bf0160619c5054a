# CLOCK STRUCTURE
# clk_core enters at the middle of the south edge. The tree builder gives the
# clock gates a tree of their own beside the register tree and balances the
# two at the root, so that the registers and register files behind a gate are
# clocked with the free registers. Each bank has a read and a write gate, and
# each drives that bank's three register files, one in each macro pair.

source flow/tcc_port/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/route.tcl
source flow/lib/region.tcl
set_thread_count 4

read_views $macros
open_stage $stage_dir/4_scan.odb $sdc_file
set report $stage_dir/5_cts.rpt
file delete $report

# TREE
# Clock nets take the M5 wire figures (set_parasitics), and the tree is built
# of wide buffers so that it stays shallow.
set_routing_layers -clock M4-M6 -signal M2-M6
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# DESIGN REPAIR
# scan_en and test_mode reach every scan flop but are held by case analysis,
# which repair_design leaves alone. They are released for the repair so that
# their nets get buffer trees, and the SDC below holds them again.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
adopt_region_cells update_loop
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS ON THE TREE
# The port budgets count from the registers' mean arrival, which exists only
# now, so the SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $sdc_file
report_stage_timing tree $report
report_clock_tree $clock_port fakeregfile_128x64 $report

# REPAIR
# Hold is repaired with both corners loaded, by the kit's delay cells. The
# hold margin covers the few picoseconds that hold inside the partition loses
# in flat timing. Global routing costs the update loop about 30 ps of setup,
# so no delay cell may take a path below that here. Without the limit, cells
# on the loop's shared fan-out left it at -30.7 ps after the repairs at global
# route (run H0).
repair_timing -setup -repair_tns 100 -max_passes 10
repair_hold_with_delay_cells 5 $report 30

# DETAILED PLACEMENT
adopt_region_cells update_loop
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_stage_timing cts $report
report_clock_tree $clock_port fakeregfile_128x64 $report
report_hold_buffers $report
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {report_design_area}
tee -file $report -append -quiet {report_cell_usage}
report_runtime $report
write_db $stage_dir/5_cts.odb
