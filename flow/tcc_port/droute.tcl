source flow/tcc_port/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/route.tcl
set_thread_count 8

read_views $macros
open_built_stage $stage_dir/6_global.odb $sdc_file ""
set report $stage_dir/6_route.rpt
file delete $report

# DECAPS AND FILL
# Decaps carry M1 shapes, so they go in while the router can still see them.
# Every decap is an even number of sites wide, so the half-site fillers go in
# with them to close odd gaps. Each gap takes the Vt implant of its
# neighbours, so every flavour is offered.
set fill_cells {}
foreach {vt suffix} $vt_flavours {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$suffix
  }
  lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement -prefix FILLER_ $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $stage_dir/6_route_drc.rpt -output_maze $stage_dir/6_maze.log \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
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
