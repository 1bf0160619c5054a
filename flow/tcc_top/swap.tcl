source flow/tcc_top/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/route.tcl
source flow/tcc_top/names.tcl
set_thread_count 4

# THRESHOLD-VOLTAGE SWAP ON THE ROUTED TOP
# The last hold misses are mended without new routing. A cell on the missing
# path takes the slower RVT twin of its LVT or SLVT master, whose layout and
# pins are the same, so the wires stay as they are. The ECO stage, which
# buffers, did not finish its routing in a session (runs T7 and T8).
read_views $macros
read_partition $partition $partition_dir
open_built_stage $stage_dir/6_route.odb $sdc_file ""
set report $stage_dir/6_swap.rpt
file delete $report
rename_nets_named_as_cells $report

# replace_cell drops the parasitics of the cell's nets, so the extraction is
# read again after each swap
proc read_extraction {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::stage_dir/6_route.spef
  }
}
read_extraction
report_stage_timing extracted $report

proc worst {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

# The cells that drive an endpoint, back through buffers to the first other
# cell, nearest the endpoint first
proc driving_cells {iterm} {
  set net [$iterm getNet]
  set cells {}
  while {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
      break
    }
    lappend cells $driver
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

proc rvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|SL)$} $name {_ASAP7_75t_R} twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# SWAPS
# A swap stands only where it mends the path without a setup miss at SS and
# without a worse hold at FF elsewhere
set swaps 0
set tried [dict create]
for {set round 0} {$round < 40} {incr round} {
  set hold [worst fast min]
  if {$hold >= 0} {
    break
  }
  set setup [worst slow max]
  set pin [[lindex [find_timing_paths -path_delay min -corner fast] 0] pin]
  set endpoint [get_full_name $pin]
  set swapped 0
  foreach inst [driving_cells [sta::sta_to_db_pin $pin]] {
    set name [$inst getName]
    set twin [rvt_twin $inst]
    if {$twin eq "" || [dict exists $tried $name]} {
      continue
    }
    dict set tried $name 1
    set master [[$inst getMaster] getName]
    replace_cell $name $twin
    read_extraction
    set new_hold [worst fast min]
    set new_setup [worst slow max]
    if {$new_hold > $hold && $new_setup >= min(0.0, $setup)} {
      append_report $report [format "%s %s to %s at %s: hold FF %.2f to %.2f ps, setup SS %.2f to %.2f ps" \
        $name $master $twin $endpoint $hold $new_hold $setup $new_setup]
      incr swaps
      set swapped 1
      break
    }
    replace_cell $name $master
    read_extraction
  }
  if {!$swapped} {
    append_report $report "no swap mends $endpoint"
    break
  }
}
append_report $report "swaps $swaps"
report_stage_timing swapped $report
report_runtime $report
write_db $stage_dir/6_swap.odb
