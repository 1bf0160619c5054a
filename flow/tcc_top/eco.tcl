source flow/tcc_top/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/route.tcl
source flow/lib/top.tcl
source flow/lib/mesh.tcl
source flow/lib/eco.tcl
source flow/lib/finish.tcl
source flow/tcc_top/names.tcl
set_thread_count 14

# ECO ON THE ROUTED TOP
# The routed top is repaired on its own extracted parasitics, as the
# partition is. Only new and resized cells may move, only the nets whose pins
# changed, and their row neighbours' signal nets, are routed again, and the
# hand-built clock cells, which are marked dont_touch, stay as they are.
# Setup is repaired before hold, and hold with no margin, since every hold
# buffer counts against the top's 10% share.
read_views $macros
read_partition $partition $partition_dir
open_built_stage $stage_dir/6_route.odb $sdc_file ""
set report $stage_dir/6_eco.rpt
file delete $report
# The SPEF was written with these names (extract.tcl), so they are given
# before it is read
rename_nets_named_as_cells $report
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/6_route.spef
}
report_stage_timing extracted $report

# Fillers go before any estimate, whose database callbacks would otherwise
# mark the nets around them for a new one
remove_fillers

# PARTITION PINS ON THE EXTRACTED TOP
# The branches to the partition clock pins were balanced at global route, and
# detailed routing moved the pins apart again: from 3.3 ps on the global
# routes to 12.9 ps at SS extracted in run T4, against 10 ps. They are
# balanced once more in the same way, on the placement estimate corrected by
# the offsets that the extraction shows, and the extraction is then read
# again for the repairs.
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_macros $partition]]
set extracted_latency [dict create]
foreach corner {slow fast} {
  dict set extracted_latency $corner [partition_latencies $partitions $clock_port $corner]
}
set extracted_spread [pin_spread $partitions $clock_port]
lassign [rebalance_partition_pins $partitions $clock_port $extracted_latency] balanced_spread offsets branch_cells
foreach inst [concat {*}[dict values $branch_cells]] {
  set_dont_touch [get_cells [$inst getName]]
}
append_report $report [format "partition pins: spread %.1f ps extracted, balanced to %.1f ps on the corrected estimate" \
  $extracted_spread $balanced_spread]
# The resized branch cells leave their nets marked for a new estimate, and
# repair_design refuses to start with such marks outstanding (EST-0104, run
# T7), so they are estimated once before the extraction is read over them
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/6_route.spef
}

set_routing_layers -signal M2-M7 -clock M4-M7
set before [instance_names]
lassign [placement_record] masters origins
global_route -start_incremental

# REPAIR
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_pin_swap
if {[catch {repair_timing -hold -hold_margin 0} message]} {
  append_report $report "hold repair stopped: $message"
}

# LEGALIZATION
set locked [lock_unchanged_cells $masters]
# A resized branch cell of the partition clock is held FIRM by the tree
# stage, and may move as any resized cell does
set released {}
foreach inst [concat {*}[dict values $branch_cells]] {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend released $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $released {
  $inst setPlacementStatus FIRM
}
append_report $report "partition clock branch cells resized: [llength $released]"

# NETS ROUTED AGAIN
lassign [eco_changes $masters $origins -skip_blocks] changed rerouted
remove_wires [dict values $rerouted]
lassign [added_area $before] added_count added_area
append_report $report [format "cells added %d, %.1f um2; cells changed %d; nets rerouted %d" $added_count $added_area \
  [llength $changed] [dict size $rerouted]]
global_route -end_incremental -congestion_report_file $stage_dir/6_eco_congestion.rpt
if {[llength $changed] == 0} {
  append_report $report "nothing changed, so nothing is routed again"
}

# DETAILED ROUTE
set mesh [lift_supply_mesh {V7 M8 V8 M9}]
if {[llength $changed] > 0} {
  detailed_route_eco $report
}
set markers [expr {[llength $changed] > 0 ? [detailed_route_num_drvs] : 0}]
append_report $report "router violations $markers"
restore_supply_mesh $mesh
if {$markers != 0} {
  write_db $stage_dir/6_eco_failed.odb
  error "detailed routing after the ECO left $markers violations"
}

# FILL
place_fill

# REPORTS
# Timing of the result is read in the final stage, on its own extraction
report_hold_buffers $report
report_runtime $report
write_db $stage_dir/6_eco.odb
