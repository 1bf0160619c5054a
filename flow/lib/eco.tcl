# PLACEMENT BEFORE THE REPAIRS
# Master and origin of every instance, by name
proc placement_record {} {
  set masters [dict create]
  set origins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set origins [$inst getName] [$inst getLocation]
  }
  return [list $masters $origins]
}

# Unchanged cells are locked while the new and resized ones find room
proc lock_unchanged_cells {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# NETS ROUTED AGAIN
# Nets whose pins were added, resized or moved lose their wires, and so do
# the signal nets of their neighbours in the row, whose pins the router must
# reach again past the new cells (DRT-1231 otherwise). Returns the changed
# cells and the nets by name. With -skip_blocks, macros and partitions are
# neither changed cells nor neighbours.
proc eco_changes {masters origins args} {
  if {$args ni {{} -skip_blocks}} {
    error "eco_changes: unknown option $args"
  }
  set changed {}
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {$args eq "-skip_blocks" && [[$inst getMaster] isBlock]} {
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
  return [list $changed $rerouted]
}

proc remove_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Instance pin by its full name, as the router gives it
proc find_pin {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# DETAILED ROUTE OF THE CHANGES
# The router can find a pin of an untouched net with no access point
# (DRT-1231) once it works near the changes. That net loses its wires too,
# and the routing is run again, three times at most.
proc detailed_route_eco {report} {
  set attempt 0
  while 1 {
    incr attempt
    set log $::stage_dir/6_eco_route_$attempt.log
    if {![catch {tee -file $log "detailed_route -output_drc $::stage_dir/6_eco_drc.rpt -droute_end_iter 64 -verbose 1"}]} {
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
      remove_wires [list $net]
    }
  }
}

# PARTITION PINS
# The branches are balanced again on the placement estimate, each pin
# corrected by its measured latency less the estimate. The branch cells are
# left without dont_touch, which the caller sets again once it has connected
# or moved them. Returns the spread, the offsets by corner and the branch
# cells by branch.
proc rebalance_partition_pins {partitions clock measured} {
  estimate_parasitics -placement
  set offsets [dict create]
  foreach corner {slow fast} {
    dict set offsets $corner [lmap routed [dict get $measured $corner] \
      estimated [partition_latencies $partitions $clock $corner] {expr {$routed - $estimated}}]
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
  set spread [balance_taps $partitions $clock $branch_cells $tap_sizes $offsets]
  return [list $spread $offsets $branch_cells]
}

# SLEW BY DRIVE STRENGTH
# The driver of every input pin whose slew is within the margin (percent) of
# the limit is upsized by one drive step, for a few rounds. Nothing is
# buffered, so hold buffers already on a net stay where they are.
proc next_drive {master} {
  global dont_use
  if {![regexp {^(.+?)x(p?)(\d+)f?(_ASAP7_75t_\w+)$} $master -> stem point digits suffix]} {
    return ""
  }
  set drive [expr {$point eq "p" ? "0.$digits" : $digits}]
  set best ""
  foreach cell [get_lib_cells -quiet */${stem}x*${suffix}] {
    set name [get_name $cell]
    if {![regexp "^[string map {+ \\+} $stem]x(p?)(\\d+)f?${suffix}\$" $name -> other_point other_digits]} {
      continue
    }
    set skip 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    set other [expr {$other_point eq "p" ? "0.$other_digits" : $other_digits}]
    if {$skip || $other <= $drive} {
      continue
    }
    if {$best eq "" || $other < $best_drive} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

proc upsize_slew_drivers {limit margin rounds} {
  set threshold [expr {$limit * (1.0 - $margin / 100.0)}]
  set upsized 0
  for {set round 0} {$round < $rounds} {incr round} {
    set drivers [dict create]
    foreach pin [get_pins -hierarchical * -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= $threshold} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [llength [get_property $pin clocks]] > 0} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set inst [get_cells $name]
      set next [next_drive [get_property $inst ref_name]]
      if {$next ne ""} {
        replace_cell $inst $next
        incr changed
      }
    }
    incr upsized $changed
    if {$changed == 0} {
      break
    }
  }
  return $upsized
}
