source flow/tcc_port/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/route.tcl
source flow/lib/region.tcl
set_thread_count 8

read_views $macros
open_built_stage $stage_dir/5_cts.odb $sdc_file -placement
# The reset gets its capture budget, 450 ps through the top's test bypass
# instead of 300, which the ECO stage would otherwise have to make up on the
# routed block (run H: -114.8 ps into a clock gate's enable, -16.3 ps left)
set_input_delay {*}$core -max 450 [get_ports rst_core_n]
set report $stage_dir/6_global.rpt
file delete $report

# GLOBAL ROUTE
# Signals end at M6, where the top's M7 buses start. The clock stays on M4 to
# M6, whose M5 figures the tree was built with.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.15
pin_access
tee -file $report -append "global_route -congestion_iterations 50 -congestion_report_file $stage_dir/6_congestion.rpt -verbose"
estimate_parasitics -global_routing
report_stage_timing global $report

# REGISTER WINDOW ON THESE ROUTES
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock_port]
foreach corner {slow fast} {
  set times [dict values [dict map {pin corners} $latencies {sta::time_sta_ui [dict get $corners $corner]}]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  append_report $report [format "registers %s: %.1f to %+.1f ps from the mean of %.1f ps" \
    $corner [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}] $mean]
}

# REPAIR ON GLOBAL ROUTES
repair_design
global_route -start_incremental
adopt_region_cells update_loop
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/6_congestion_design.rpt
estimate_parasitics -global_routing

# Extraction read the update loop 23 ps slower than this estimate on run H
# (s2_direction_q[3] to s3_state_q[125]: +0.8 ps here, -22.4 ps extracted),
# so setup is repaired to a margin of 20 ps.
set before_repair [instance_names]
repair_timing -setup -repair_tns 100 -max_passes 10 -setup_margin 20
repair_hold_with_delay_cells 5 $report
global_route -start_incremental
adopt_region_cells update_loop
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/6_congestion_timing.rpt
estimate_parasitics -global_routing
lassign [added_area $before_repair] added_count added_area
append_report $report [format "cells added at global route %d, %.1f um2" $added_count $added_area]
report_stage_timing repaired $report
report_hold_buffers $report

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the library no diode, so
# the check is run to show that it finds nothing rather than to repair.
check_antennas -report_file $stage_dir/6_antenna.rpt
write_db $stage_dir/6_global.odb
report_runtime $report
