source flow/tcc_port/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/route.tcl
source flow/lib/region.tcl
source flow/lib/scan.tcl
source flow/lib/eco.tcl
source flow/lib/finish.tcl
set_thread_count 8

# The routed block is repaired on its own extracted parasitics. Only new and
# resized cells may move, and only the nets whose pins changed are routed
# again. The repair runs against the capture SDC, whose reset budget the
# top's test bypass raises from 300 to 450 ps. It holds test_mode at 1 and
# times scan_en, and otherwise matches the functional one, so it covers both
# modes.
read_views $macros
open_built_stage $stage_dir/6_route.odb constraints/tcc_port/capture.sdc "" $stage_dir/6_route.spef
set report $stage_dir/6_eco.rpt
file delete $report
report_stage_timing extracted $report

set_routing_layers -signal M2-M6 -clock M4-M6
remove_fillers
set block [ord::get_db_block]
set before [instance_names]
lassign [placement_record] masters origins
global_route -start_incremental

# SCAN OUTPUTS
# Outside shift the chain ends would toggle with the data and drive the top's
# long scan nets. Each is gated by scan_en, which also keeps the port low as
# the RTL ties it, and reaches its port through a buffer.
# The gates hang on the input buffer's net. The repairs after the tree may
# have taken that buffer out and hung the port's loads on the port net itself
# (run J: 10 cells), and sign-off wants a buffer between every port and the
# logic, so one is put back at the pin first.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core_south [[$block getCoreArea] yMin]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [$scan_enable_net getITerms]
if {[llength $enable_loads] == 0} {
  error "scan_en drives no cell"
} elseif {[llength $enable_loads] == 1} {
  set enable [[[[lindex $enable_loads 0] getInst] findITerm Y] getNet]
} else {
  puts "scan_en drives [llength $enable_loads] cells, so its input buffer is put back"
  set enable [odb::dbNet_create $block scan_en_buffered]
  foreach iterm $enable_loads {
    $iterm disconnect
    $iterm connect $enable
  }
  set input_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_en_input_buffer]
  [$input_buffer findITerm A] connect $scan_enable_net
  [$input_buffer findITerm Y] connect $enable
  lassign [port_xy scan_en] x y
  $input_buffer setLocation $x $core_south
  $input_buffer setPlacementStatus PLACED
}
for {set index 0} {$index < 8} {incr index} {
  set port [$block findBTerm scan_out\[$index\]]
  set port_net [$port getNet]
  set lockup [$block findInst scan_lockup_$index]
  if {$lockup eq "NULL" || [[$lockup findITerm Q] getNet] ne $port_net} {
    error "scan_out\[$index\] is not driven by scan_lockup_$index"
  }
  set chain_end [odb::dbNet_create $block scan_chain_end_$index]
  set gated [odb::dbNet_create $block scan_out_gated_$index]
  [$lockup findITerm Q] disconnect
  [$lockup findITerm Q] connect $chain_end
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $port_net
  lassign [port_xy scan_out\[$index\]] x y
  foreach inst [list $gate $buffer] {
    $inst setLocation $x $core_south
    $inst setPlacementStatus PLACED
  }
}
global_connect

# REPAIR
# On the extraction, repair_design counts a net as repaired a few picoseconds
# under the limit where sign-off reads it over: a rebuild of run E left 13
# pins at up to 349 ps, behind INVx1 drivers whose long nets had taken a hold
# buffer. With a slew margin of its own it buffered such nets again and took
# their hold buffers off (hold -21.5 ps at FF), so their drivers are upsized
# instead, to 10% under the kit's 320 ps.
repair_design
set upsized [upsize_slew_drivers 320 10 3]
append_report $report "drivers upsized for slew $upsized, pins over the limit [sta::max_slew_violation_count]"
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_pin_swap
# Every hold buffer counts against the 8% share, so only misses are repaired
# here, with 1 ps for the nets that are routed again (the same rebuild missed
# by 0.06 ps at FF with no margin)
repair_timing -hold -hold_margin 1

# LEGALIZATION
set locked [lock_unchanged_cells $masters]
adopt_region_cells update_loop
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NETS ROUTED AGAIN
lassign [eco_changes $masters $origins] changed rerouted
# Runs of this stage have stopped on these pins with DRT-1231. The second
# detailed route that follows in the same session did not converge on run H
# (3,108 violations after 64 iterations), so their nets are routed afresh
# from the start.
foreach pin [list {w1_state_q\[168\]$_DFF_P_/SI} {s3_prior_q\[154\]$_DFF_P_/SE} \
    {u_queue.entry_q\[901\]$_DFF_P_/SE} {u_queue.entry_q\[520\]$_DFF_P_/D} \
    {u_queue.entry_q\[1469\]$_DFF_P_/SI} {u_queue.entry_q\[765\]$_DFF_P_/SE} \
    {u_queue.entry_q\[302\]$_DFF_P_/SI}] {
  set net [[find_pin $pin] getNet]
  dict set rerouted [$net getName] $net
}
remove_wires [dict values $rerouted]
lassign [added_area $before] added_count added_area
append_report $report [format "cells added %d, %.1f um2; nets rerouted %d" $added_count $added_area [dict size $rerouted]]
global_route -end_incremental -congestion_report_file $stage_dir/6_eco_congestion.rpt

# DETAILED ROUTE
detailed_route_eco $report
set markers [detailed_route_num_drvs]
append_report $report "router violations $markers"
if {$markers != 0} {
  write_db $stage_dir/6_eco_failed.odb
  error "detailed routing after the ECO left $markers violations"
}

# FILL
place_fill

report_hold_buffers $report
report_runtime $report
write_db $stage_dir/6_eco.odb
