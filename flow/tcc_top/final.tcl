source flow/tcc_top/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/route.tcl
source flow/lib/top.tcl
source flow/tcc_top/names.tcl
set_thread_count 6

read_views $macros
read_partition $partition $partition_dir
# The final stage reads the database that TCC_FINAL_FROM names: the swap
# stage's, the ECO stage's or the routed one
set from [expr {[info exists env(TCC_FINAL_FROM)] ? $env(TCC_FINAL_FROM) : "6_swap"}]
if {$from ni {6_swap 6_eco 6_route}} {
  error "TCC_FINAL_FROM is $from, expected 6_swap, 6_eco or 6_route"
}
open_built_stage $stage_dir/$from.odb $sdc_file ""
set report $stage_dir/7_final.rpt
file delete $report
rename_nets_named_as_cells $report

# DATABASE AND NETLIST
# extract_parasitics drops the router's patches, so the database and the DEF
# are written ahead of it. The partitions stay instances in the netlist.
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
# The kit has one set of extraction rules, so both corners read the same
# SPEF. M8 and M9 carry only the supply, and set_parasitics has given them
# the rules' resistance.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/7_final.spef
file delete $top.totCap
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/7_final.spef
}

# REPORTS
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_macros $partition]]
set partition_latency [dict create]
foreach corner {slow fast} {
  lassign [view_clock_tree $partition_dir/${partition}_$corner.lib $clock_port] earliest latest
  dict set partition_latency $corner [expr {$earliest == 0 ? 0.0 : ($earliest + $latest) / 2.0}]
}
report_stage_timing routed $report
report_top_clocks $report $clock_port $partitions $partition_latency fakeram7_256x256
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {report_design_area}
tee -file $report -append -quiet {report_cell_usage}
report_hold_buffers $report
set routed [open $stage_dir/6_route.rpt]
foreach line [split [read $routed] \n] {
  if {[regexp {^(\S+: global route overflow|router violations|antenna violations) } $line]} {
    append_report $report "$line (routing stage)"
  }
}
close $routed
if {$from eq "6_eco"} {
  set eco [open $stage_dir/6_eco.rpt]
  foreach line [split [read $eco] \n] {
    if {[regexp {^(cells added|router violations|hold repair stopped)} $line]} {
      append_report $report "$line (ECO stage)"
    }
  }
  close $eco
} else {
  append_report $report "written from 6_route.odb: no ECO stage"
}
report_runtime $report
save_routed_layout $stage_dir/7_final.png
