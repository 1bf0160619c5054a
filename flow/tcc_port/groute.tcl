source flow/tcc_port/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/route.tcl
source flow/lib/region.tcl
source flow/lib/scan.tcl
source flow/lib/top.tcl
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

# CLOCK PINS OVER THE SLEW LIMIT
# The register files block M1 to M4, and a leaf whose registers lie on both
# sides of one reaches the far side round the macro's end, on M2 and M3.
# Registers at the end of such a wire get a slow clock edge, which the clock
# stage's estimate does not show. Each register whose clock pin reads over
# slew_split_limit at SS on the global routes (sign-off allows 60 ps at TT,
# which is faster than SS) leaves its leaf for a new leaf buffer of the
# leaf's master, driven from the leaf's input net and placed at those
# registers' centroid, so that the leaf's input net crosses instead, on the
# clock layers.
proc clock_pin_slew_slow {pin} {
  set vertex [lindex [$pin vertices] 0]
  set scene [sta::find_scene slow]
  return [tcl::mathfunc::max [sta::Vertex_slew_scenes_string $vertex rise [list $scene] max 0 3] \
    [sta::Vertex_slew_scenes_string $vertex fall [list $scene] max 0 3]]
}
proc slow_clock_pins {limit} {
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set slew [clock_pin_slew_slow $pin]
    if {$slew > $limit} {
      dict set found $iterm $slew
    }
  }
  return $found
}
# Splits the leaves of the clock pins over the limit on the current routes,
# routes the changes and estimates again; returns the number of new leaves
proc split_slow_clock_leaves {limit report} {
  global stage_dir
  set block [ord::get_db_block]
  set slow_pins [dict create]
  dict for {iterm slew} [slow_clock_pins $limit] {
    set leaf [[net_driver [$iterm getNet]] getInst]
    if {![regexp {^BUF} [[$leaf getMaster] getName]]} {
      error "clock pin [$iterm getName /] reads $slew ps at SS behind [$leaf getName], which is no buffer"
    }
    dict lappend slow_pins [$leaf getName] $iterm
    append_report $report [format "clock pin %s %.1f ps at SS behind %s" [$iterm getName /] $slew [$leaf getName]]
  }
  if {[dict size $slow_pins] == 0} {
    return 0
  }
  global_route -start_incremental
  set split_count 0
  dict for {leaf_name iterms} $slow_pins {
    set leaf [$block findInst $leaf_name]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [pin_xy $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    set index 0
    while {[$block findInst clk_slew_leaf_$index] ne "NULL"} {
      incr index
    }
    set buffer [add_clock_buffer clk_slew_leaf_$index [[$leaf getMaster] getName] [[$leaf findITerm A] getNet] \
      [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect [output_net $buffer]
    }
    append_report $report "clock leaf $leaf_name: $count registers to [$buffer getName]"
    incr split_count
  }
  adopt_region_cells update_loop
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/6_congestion_slew.rpt
  estimate_parasitics -global_routing
  append_report $report [format "clock leaves split for slew: %d; clock pins over %.1f ps at SS now: %d" \
    $split_count $limit [dict size [slow_clock_pins $limit]]]
  return $split_count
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

# The split is made on the last routes, those that detailed routing follows,
# since the repairs' reroutes can take a leaf round a macro where the first
# routes did not. No repair follows it in this session: repair_design and
# repair_timing stop with EST-0104 after cells added by hand between
# incremental routes, so the ECO stage repairs the split registers' paths on
# the extraction.
set slew_split_limit 55.0
split_slow_clock_leaves $slew_split_limit $report

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the library no diode, so
# the check is run to show that it finds nothing rather than to repair.
check_antennas -report_file $stage_dir/6_antenna.rpt
write_db $stage_dir/6_global.odb
report_runtime $report
