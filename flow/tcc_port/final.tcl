source flow/tcc_port/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/route.tcl
set_thread_count 4

read_views $macros
open_built_stage $stage_dir/6_eco.odb $sdc_file ""
set report $stage_dir/7_final.rpt
file delete $report

# DATABASE AND VIEWS
# extract_parasitics drops the router's patches, so the database and the DEF
# are written ahead of it.
write_db $stage_dir/7_final.odb
write_def $stage_dir/7_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && ![is_logic_cell $master]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $stage_dir/7_final.v

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/7_final.spef
file delete $top.totCap
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/7_final.spef
}

# REPORTS
report_stage_timing routed $report
report_clock_tree $clock_port fakeregfile_128x64 $report
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {report_design_area}
tee -file $report -append -quiet {report_cell_usage}
report_hold_buffers $report
report_runtime $report
save_routed_layout $stage_dir/7_final.png
