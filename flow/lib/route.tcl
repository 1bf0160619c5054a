set stage_dir [expr {[info exists env(STAGE_DIR)] ? $env(STAGE_DIR) : "build/$top"}]
set stage_start [clock seconds]

# A stage after the tree: parasitics first, so that the SDC's port budgets
# measure the mean arrival on the built tree with its wires. The reference
# register that at_mean_arrival picks stays for the session, so the estimate
# (-placement) or the extraction (a SPEF, read at each corner named) comes
# before the SDC; read after it, the budgets count from a register picked on
# the cells' delays alone.
proc open_built_stage {odb sdc estimate {spef ""} {corners {slow fast}}} {
  global dont_use
  read_db $odb
  set_parasitics
  set_dont_use $dont_use
  set ::clock_tree_built 1
  if {$spef ne ""} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } elseif {$estimate ne ""} {
    estimate_parasitics $estimate
  }
  read_sdc $sdc
  report_port_reference $sdc
}

# The register that the SDC's port budgets count from, and how far it lies
# from the registers' mean at each corner loaded
proc report_port_reference {sdc} {
  if {![array exists ::clock_arrival::chosen]} {
    return
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    lassign [::clock_arrival::measure $clock] name pins means
    set rising [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
    set offsets {}
    dict for {corner time} [dict get $rising $name] {
      lappend offsets [format "%s %+.1f ps" $corner [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]]
    }
    puts "port budgets of $sdc count from $clock at $label: [join $offsets {, }] from the mean"
  }
}

proc format_ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Setup and hold at both corners, one summary line each, then the worst paths
proc report_stage_timing {stage report} {
  set summary {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "%-10s %-5s setup WNS %8s TNS %10s  hold WNS %8s TNS %10s" $stage $corner \
      [format_ps [sta::worst_slack_scene $scene max]] [format_ps [sta::total_negative_slack_scene_cmd $scene max]] \
      [format_ps [sta::worst_slack_scene $scene min]] [format_ps [sta::total_negative_slack_scene_cmd $scene min]]]
    lappend summary $line
  }
  set handle [open $report a]
  puts $handle [join $summary \n]
  close $handle
  puts [join $summary \n]
  tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -scenes slow \
    -fields {slew capacitance fanout} -digits 1}
  tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1}
}

proc append_report {report text} {
  set handle [open $report a]
  puts $handle $text
  close $handle
  puts $text
}

proc report_runtime {report} {
  append_report $report "runtime [expr {[clock seconds] - $::stage_start}] s"
}

proc logic_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [is_logic_cell $master]} {
      set area [expr {$area + [$master getArea]}]
    }
  }
  return [square_microns $area]
}

proc square_microns {area} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($area) / $unit / $unit}]
}

# Hold buffers keep the resizer's names (hold1, hold2 and so on) through
# every later stage
proc report_hold_buffers {report} {
  set count 0
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
      set area [expr {$area + [[$inst getMaster] getArea]}]
    }
  }
  set area [square_microns $area]
  set cell_area [logic_cell_area]
  append_report $report [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of cells" \
    $count $area [expr {100.0 * $area / $cell_area}] $cell_area]
}

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Area of the instances that are not in the set given
proc added_area {before} {
  set count 0
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      incr count
      set area [expr {$area + [[$inst getMaster] getArea]}]
    }
  }
  return [list $count [square_microns $area]]
}

proc save_routed_layout {path} {
  save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} $path
}

# Insertion delay and skew of the register tree at each corner, and where the
# register files' clock pins stand against the registers' mean arrival
proc report_clock_tree {clock macro report} {
  foreach corner {slow fast} {
    append_report $report [format "clock %s %s mean insertion %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
  # report_clock_skew fails on its own -clocks option, so it reports every clock
  tee -file $report -append -quiet {report_clock_skew -setup -scenes slow -digits 1}
  tee -file $report -append -quiet {report_clock_skew -hold -scenes fast -digits 1}

  foreach corner {slow fast} {
    set mean [mean_clock_arrival $clock $corner]
    set offsets {}
    foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name == $macro"] -filter "is_clock"] {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $arrival $clock $corner]} {
        error "register file clock pin [get_full_name $pin] has no $corner arrival of $clock"
      }
      lappend offsets [expr {[sta::time_sta_ui [dict get $arrival $clock $corner]] - $mean}]
    }
    set expected [expr {2 * [llength [find_macros $macro]]}]
    if {[llength $offsets] != $expected} {
      error "found [llength $offsets] clock pins of $macro, expected $expected"
    }
    append_report $report [format "clock %s %s register file pins from mean: earliest %.1f latest %.1f ps" \
      $clock $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}

# HOLD REPAIR WITH THE KIT'S DELAY CELLS
# The platform's dont_use list bars every *xp* cell, the kit's hold buffers
# HB1xp67 to HB4xp67 among them, so hold repair used BUFx2 alone: 8,939 of
# them on run T11, 10.59% of the top's cell area against its 10%. At FF, RVT,
# 10 ps input slew and 1.44 fF of load, the kit's Liberty gives
#   HB1xp67 17.9 ps on 0.0583 um2    BUFx2   20.8 ps on 0.0729 um2
#   HB2xp67 25.2 ps on 0.0729 um2    HB3xp67 33.3 ps on 0.0875 um2
#   HB4xp67 42.1 ps on 0.1021 um2
# repair_timing -hold inserts one cell, the best delay per area of the
# buffers free at the call, so the repair runs once per cell, largest first.
# Each call frees one cell alone and repairs to the margin less the delay of
# the next smaller cell, so that each miss gets the smallest cell that covers
# what is left of it. The cells are barred again after their call, so that
# slew and setup repair never pick them. No cell may take a path's setup
# slack below setup_margin.
set hold_cell_tiers {
  HB4xp67_ASAP7_75t_R 33
  HB3xp67_ASAP7_75t_R 25
  HB2xp67_ASAP7_75t_R 18
  HB1xp67_ASAP7_75t_R 0
}
proc repair_hold_with_delay_cells {margin report {setup_margin 0}} {
  global hold_cell_tiers
  foreach {cell next_delay} $hold_cell_tiers {
    set lib_cells [get_lib_cells $cell]
    if {[llength $lib_cells] == 0} {
      error "hold repair: no Liberty cell $cell"
    }
    set before [instance_names]
    unset_dont_use $lib_cells
    set failed [catch {repair_timing -hold -hold_margin [expr {$margin - $next_delay}] \
      -setup_margin $setup_margin} message]
    set_dont_use $lib_cells
    lassign [added_area $before] count area
    append_report $report [format "hold repair to %g ps with %s: %d cells, %.1f um2" \
      [expr {$margin - $next_delay}] $cell $count $area]
    if {$failed} {
      append_report $report "hold repair with $cell stopped: $message"
    }
  }
}
