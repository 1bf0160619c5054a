source flow/tcc_top/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/route.tcl
source flow/lib/top.tcl
source flow/lib/finish.tcl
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

# SUPPLY PINS
# global_connect skips dont_touch cells, so each stage that marks new cells
# joins their supply pins first. Every supply pin must be on a net here.
set untied {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $untied] > 0} {
  error "[llength $untied] supply pins on no net: [join [lrange $untied 0 9] {, }]"
}
append_report $report "supply pins on no net: 0"

# DATABASE AND NETLIST
# The partitions stay instances in the netlist
write_final_views

# PARASITICS
# M8 and M9 carry only the supply, and set_parasitics has given them the
# rules' resistance
extract_final_parasitics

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
  append_report $report "written from $from.odb: no ECO stage"
}
report_runtime $report
save_routed_layout $stage_dir/7_final.png
