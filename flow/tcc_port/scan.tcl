source flow/tcc_port/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/scan.tcl
source flow/lib/region.tcl
set_thread_count 4

read_views $macros
set stage_dir [expr {[info exists env(STAGE_DIR)] ? $env(STAGE_DIR) : "build/$top"}]
open_stage $stage_dir/3_place.odb $sdc_file
set block [ord::get_db_block]
set start [clock seconds]

# PLACEHOLDERS
set chain_count 8
set flops [scan_flops]
set outputs {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend outputs scan_out\[$index\]
}
set ties_removed [remove_scan_ties $flops $outputs]
set hpwl_before [signal_hpwl]

# ORDER
# Sector i, counted from the west, becomes chain i, because the scan pins
# stand in that order on the south edge.
set xs {}
set ys {}
for {set index 0} {$index < $chain_count} {incr index} {
  foreach port [list scan_in\[$index\] scan_out\[$index\]] {
    lassign [port_xy $port] x y
    lappend xs $x
    lappend ys $y
  }
}
set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set chains {}
set scan_wire 0.0
set index 0
foreach sector [scan_sectors $flops $chain_count $centre] {
  set path [order_sector $sector $centre [port_xy scan_in\[$index\]] [port_xy scan_out\[$index\]]]
  set scan_wire [expr {$scan_wire + [path_wire $path]}]
  lappend chains [keep_off_chain_end [lmap point [lrange $path 1 end-1] {lindex $point 0}] *u_sync*meta_q*]
  incr index
}

# STITCH
set clock_net [[$block findBTerm $clock_port] getNet]
set stitched {}
set index 0
foreach chain $chains {
  lappend stitched $index $chain [stitch_chain $index $chain DLLx1_ASAP7_75t_R $clock_net]
  incr index
}

# LEGALIZE
adopt_region_cells update_loop
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
set hpwl_after [signal_hpwl]
set report [open $stage_dir/4_scan.rpt w]
puts $report "scan flops [llength $flops]"
puts $report "placeholder cells removed [llength $ties_removed] ($ties_removed)"
foreach {index chain latch} $stitched {
  puts $report "chain $index length [llength $chain] lockup [$latch getName]"
}
set lengths [lmap {index chain latch} $stitched {llength $chain}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts $report [format "length max %d min %d spread %.2f%%" $longest $shortest \
  [expr {100.0 * ($longest - $shortest) / $shortest}]]
puts $report [format "signal HPWL before stitching %.1f um, after %.1f um" $hpwl_before $hpwl_after]
puts $report [format "scan share of signal HPWL %.2f%%" [expr {100.0 * ($hpwl_after - $hpwl_before) / $hpwl_after}]]
puts $report [format "scan links to the nearest pin of each QN net %.1f um, %.2f%% of signal HPWL" $scan_wire \
  [expr {100.0 * $scan_wire / $hpwl_after}]]
puts $report "stitching and legalization took [expr {[clock seconds] - $start}] s"
close $report
set scan_outputs [get_ports scan_out*]
tee -file $stage_dir/4_scan.rpt -append -quiet [list report_checks -path_delay max -to $scan_outputs -scenes slow -digits 1]
tee -file $stage_dir/4_scan.rpt -append -quiet [list report_checks -path_delay min -to $scan_outputs -scenes fast -digits 1]
tee -file $stage_dir/4_scan.rpt -append -quiet {report_worst_slack -max -digits 1}
tee -file $stage_dir/4_scan.rpt -append -quiet {report_worst_slack -min -digits 1}
set report [open $stage_dir/4_scan.rpt]
puts [read $report]
close $report

write_db $stage_dir/4_scan.odb
write_chain_file $stage_dir/scan_chains.txt $stitched $clock_port
