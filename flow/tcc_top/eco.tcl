source flow/tcc_top/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/route.tcl
source flow/lib/top.tcl
source flow/lib/mesh.tcl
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
estimate_parasitics -placement
set offsets [dict create]
foreach corner {slow fast} {
  dict set offsets $corner [lmap routed [dict get $extracted_latency $corner] \
    estimated [partition_latencies $partitions $clock_port $corner] {expr {$routed - $estimated}}]
}
set branch_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clk_partition_(?:delay|tap)_(\d+)} [$inst getName] -> k]} {
    dict lappend branch_cells $k $inst
  }
}
foreach inst [concat {*}[dict values $branch_cells]] {
  unset_dont_touch [get_cells [$inst getName]]
}
set tap_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set balanced_spread [balance_taps $partitions $clock_port $branch_cells $tap_sizes $offsets]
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
set block [ord::get_db_block]
set before [instance_names]
set masters [dict create]
set origins [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set origins [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# REPAIR
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_pin_swap
if {[catch {repair_timing -hold -hold_margin 0} message]} {
  append_report $report "hold repair stopped: $message"
}

# LEGALIZATION
# Unchanged cells are locked while the new and resized ones find room
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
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

# Nets whose pins were added, resized or moved lose their wires, and so do
# the signal nets of their neighbours in the row, whose pins the router must
# reach again past the new cells
set changed {}
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x $inst]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
      && [dict get $origins $name] eq [$inst getLocation]} {
    continue
  }
  lappend changed $inst
}
set reach [ord::microns_to_dbu 2.0]
set rerouted [dict create]
foreach inst $changed {
  lassign [$inst getLocation] x y
  foreach entry [dict get $rows $y] {
    lassign $entry other_x other
    if {abs($other_x - $x) > $reach && $other ne $inst} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {$other ne $inst && [$net getSigType] eq "CLOCK"} {
        continue
      }
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
lassign [added_area $before] added_count added_area
append_report $report [format "cells added %d, %.1f um2; cells changed %d; nets rerouted %d" $added_count $added_area \
  [llength $changed] [dict size $rerouted]]
global_route -end_incremental -congestion_report_file $stage_dir/6_eco_congestion.rpt
if {[llength $changed] == 0} {
  append_report $report "nothing changed, so nothing is routed again"
}

# DETAILED ROUTE
# The router can find a pin of an untouched net with no access point
# (DRT-1231) once it works near the changes. That net loses its wires too,
# and the routing is run again.
proc find_pin {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}
set mesh [lift_supply_mesh {V7 M8 V8 M9}]
set attempt 0
while {[llength $changed] > 0} {
  incr attempt
  set log $stage_dir/6_eco_route_$attempt.log
  if {![catch {tee -file $log "detailed_route -output_drc $stage_dir/6_eco_drc.rpt -droute_end_iter 64 -verbose 1"}]} {
    break
  }
  set handle [open $log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {[llength $pins] == 0 || $attempt == 3} {
    error "detailed routing after the ECO stopped, see $log"
  }
  foreach {line pin} $pins {
    set iterm [find_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "pin $pin named by the router is not in the block"
    }
    set net [$iterm getNet]
    append_report $report "attempt $attempt: $pin had no access point, net [$net getName] rerouted"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set markers [expr {[llength $changed] > 0 ? [detailed_route_num_drvs] : 0}]
append_report $report "router violations $markers"
restore_supply_mesh $mesh
if {$markers != 0} {
  write_db $stage_dir/6_eco_failed.odb
  error "detailed routing after the ECO left $markers violations"
}

# FILL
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

# REPORTS
# Timing of the result is read in the final stage, on its own extraction
report_hold_buffers $report
report_runtime $report
write_db $stage_dir/6_eco.odb
