source flow/tcc_port/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/route.tcl
source flow/lib/finish.tcl
set_thread_count 4

read_views $macros
open_built_stage $stage_dir/6_swap.odb $sdc_file ""
set report $stage_dir/7_final.rpt
file delete $report

# DATABASE AND VIEWS
write_final_views

# PARASITICS
extract_final_parasitics

# REPORTS
report_stage_timing routed $report
report_clock_tree $clock_port fakeregfile_128x64 $report
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {report_design_area}
tee -file $report -append -quiet {report_cell_usage}
report_hold_buffers $report
report_runtime $report
save_routed_layout $stage_dir/7_final.png
