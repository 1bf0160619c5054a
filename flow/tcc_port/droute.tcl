source flow/tcc_port/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/route.tcl
set_thread_count 8

read_views $macros
open_built_stage $stage_dir/6_global.odb $sdc_file ""
set report $stage_dir/6_route.rpt
file delete $report

# DECAPS
# Decaps carry M1 shapes, so they are placed while the router can still see
# them. Fillers follow after routing.
set decaps {}
foreach {vt suffix} $vt_flavours {
  foreach size {10 6 4 2 1} {
    lappend decaps DECAPx${size}_ASAP7_75t_$suffix
  }
}
filler_placement -prefix DECAP_ $decaps
check_placement -verbose
global_connect

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/6_route_drc.rpt -output_maze $stage_dir/6_maze.log \
  -bottom_routing_layer M2 -top_routing_layer M6 -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
append_report $report "router violations $markers"
if {$markers != 0} {
  write_db $stage_dir/6_route_failed.odb
  error "detailed routing left $markers violations"
}

# REPORTS
check_antennas -report_file $stage_dir/6_antenna_routed.rpt
append_report $report "antenna violations [ant::antenna_violation_count]"
report_runtime $report
write_db $stage_dir/6_route.odb
