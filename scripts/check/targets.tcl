set level $env(TARGETS_LEVEL)
source flow/$level/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/scan.tcl

set db_file $env(TARGETS_DB)
set chain_file $env(TARGETS_CHAINS)
set pending_file $env(TARGETS_PENDING)

# LIMITS
set utilization_plan [dict get {tcc_port 53.0 tcc_top 52.0} $level]    ;# %, within a point
set slvt_limit 32.0                                                    ;# % of cells
set hold_buffer_limit [dict get {tcc_port 8.0 tcc_top 10.0} $level]    ;# % of cell area, below
set chain_count 8
set balance_limit 2.0                                                  ;# % of the shortest chain
set scan_wire_limit 3.0                                                ;# % of signal HPWL, below
set skew_share 0.05                                                    ;# of the period, from the mean
set partition_pin_limit 10.0                                           ;# ps, spread of the four

set rows {}
set notes_before {}

# One row of the table. met is 1 or 0, or empty where nothing could be
# measured, which counts as a miss.
proc row {key target limit figure met} {
  lappend ::rows [list $key $target $limit $figure $met]
}

proc percent {value} {
  return [format %.2f%% $value]
}

proc area_of {inst} {
  return [square_microns [[$inst getMaster] getArea]]
}

proc square_microns {area} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($area) / $unit / $unit}]
}

if {![file readable $db_file]} {
  puts "TARGETS FAILED: database $db_file is missing"
  exit 1
}
read_views $macros
if {[info exists partition]} {
  read_partition $partition $partition_dir
}
read_db $db_file
set block [ord::get_db_block]
set stage [file rootname [file tail $db_file]]

# CELLS
# Logic cells are standard cells with a function: no taps, fillers or decaps.
# Hold buffers keep the resizer's names (hold1, hold2 and so on), as
# report_hold_buffers counts them.
set cell_area 0.0
set cells 0
set slvt 0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] in $macros} {
      set macro_area [expr {$macro_area + [area_of $inst]}]
    }
    continue
  }
  if {![is_logic_cell $master]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area_of $inst]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + [area_of $inst]}]
  }
}

# UTILIZATION
# The plan sizes the core for its utilization from the synthesized netlist's
# cell area and the macros, so the outline is checked on those. The tree,
# repair and scan add cells later, and that figure is printed beside it. At
# the top the partitions stand outside the count, and the top's own cells and
# the log macros are set against the south strip sized for them.
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
if {$level eq "tcc_top"} {
  set area [expr {$core_width * $strip_height}]
  set where "south strip"
} else {
  set area [expr {$core_width * [ord::dbu_to_microns [$core dy]]}]
  set where "core"
}
set synth_area ""
set stat_file build/$level/1_synth.stat
if {[file readable $stat_file]} {
  set handle [open $stat_file]
  regexp "Chip area for module '\\\\$level': (\[0-9.\]+)" [read $handle] -> synth_area
  close $handle
}
if {$synth_area eq ""} {
  row utilization "utilization at synthesis, cells and macros over the $where" "$utilization_plan% within 1 point" \
    "no area in $stat_file" ""
} else {
  set utilization [expr {100.0 * ($synth_area + $macro_area) / $area}]
  row utilization "utilization at synthesis, cells and macros over the $where" "$utilization_plan% within 1 point" \
    [format "%s (%.0f + %.0f um2 in %.0f um2)" [percent $utilization] $synth_area $macro_area $area] \
    [expr {abs($utilization - $utilization_plan) <= 1.0}]
}
lappend notes_before [format "utilization at %s: %s (%.0f + %.0f um2 in %.0f um2)" $stage \
  [percent [expr {100.0 * ($cell_area + $macro_area) / $area}]] $cell_area $macro_area $area]

set slvt_share [expr {100.0 * $slvt / $cells}]
row slvt_share "SLVT share of cells" "at most $slvt_limit%" \
  [format "%s (%d of %d)" [percent $slvt_share] $slvt $cells] [expr {$slvt_share <= $slvt_limit}]

set hold_share [expr {100.0 * $hold_area / $cell_area}]
row hold_buffer_share "hold buffers, share of cell area" "under $hold_buffer_limit%" \
  [format "%s (%d, %.1f um2)" [percent $hold_share] $hold_count $hold_area] [expr {$hold_share < $hold_buffer_limit}]

# SCAN CHAINS
# The chain file names its own fields in its header comments. It must cover
# exactly the scan flops of this database whose SI is not tied off, as the
# TAP's are.
set scan_flop_count 0
set tied_count 0
foreach inst [scan_flops] {
  set net [[$inst findITerm SI] getNet]
  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$tied} {
    incr tied_count
  } else {
    incr scan_flop_count
  }
}
if {![file readable $chain_file]} {
  row scan_chains "scan chains" "$chain_count" "no chain file $chain_file" {}
  row scan_chain_balance "scan chain lengths" "within $balance_limit%" "no chain file" {}
} else {
  set handle [open $chain_file]
  set lengths [dict create]
  set listed [dict create]
  set unread {}
  while {[gets $handle line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[regexp {^#\s+(chain|POSITION)(\s+[A-Z_]+)+\s*$} $line]} {
      set layout([lindex $fields 1]) [lrange $fields 1 end]
    } elseif {[string match "#*" $line] || [llength $fields] == 0} {
      continue
    } elseif {[lindex $fields 0] eq "chain" && [info exists layout(chain)] &&
              [llength $fields] == [llength $layout(chain)]} {
      set index [lindex $fields 1]
      dict set lengths $index [lindex $fields [lsearch $layout(chain) LENGTH]]
      dict set listed $index 0
    } elseif {[info exists index] && [info exists layout(POSITION)] && [string is digit [lindex $fields 0]] &&
              [llength $fields] == [llength $layout(POSITION)] && [string match SDFH* [lindex $fields 2]]} {
      dict incr listed $index
    } elseif {[lindex $fields 0] ne "lockup"} {
      lappend unread $line
    }
  }
  close $handle
  if {[llength $unread] > 0 || [dict size $lengths] == 0} {
    puts "TARGETS FAILED: [llength $unread] lines of $chain_file not understood, first: [lindex $unread 0]"
    exit 1
  }
  dict for {index length} $lengths {
    if {![string is digit -strict $length] || [dict get $listed $index] != $length} {
      puts "TARGETS FAILED: chain $index of $chain_file lists [dict get $listed $index] flops, not $length"
      exit 1
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
  row scan_chains "scan chains, flops covered" "$chain_count, all $scan_flop_count" \
    "[dict size $lengths], $total flops ($tied_count tied off)" \
    [expr {[dict size $lengths] == $chain_count && $total == $scan_flop_count}]
  if {[dict size $lengths] > 0} {
    set longest [tcl::mathfunc::max {*}[dict values $lengths]]
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
    row scan_chain_balance "scan chain lengths" "within $balance_limit%" \
      [format "%d to %d, %s" $shortest $longest [percent $spread]] [expr {$spread <= $balance_limit}]
  } else {
    row scan_chain_balance "scan chain lengths" "within $balance_limit%" "no chains" {}
  }
}

# SCAN WIRE
# Half perimeter of each signal net, with and without its scan loads (SI,
# lockup latch D, a partition's scan_in, scan_out, and buffers that feed only
# those). The difference is the wire that the chains add.
proc is_scan_load {iterm} {
  global scan_load_memo
  set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {[info exists scan_load_memo($key)]} {
    return $scan_load_memo($key)
  }
  set scan_load_memo($key) 0
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  set result 0
  if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
    set result 1
  } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
    set result 1
  } elseif {[$master isBlock] && [string match scan_in* $pin]} {
    set result 1
  } elseif {[regexp {^(BUF|HB)} [$master getName]] && [$iterm isInputSignal]} {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set result [feeds_only_scan [$output getNet]]
      }
    }
  }
  set scan_load_memo($key) $result
  return $result
}

proc feeds_only_scan {net} {
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      if {![string match scan_out* [$bterm getName]]} {
        return 0
      }
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {![is_scan_load $iterm]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

proc half_perimeter {points} {
  if {[llength $points] < 4} {
    return 0
  }
  set xs [lsort -integer [lmap {x y} $points {set x}]]
  set ys [lsort -integer [lmap {x y} $points {set y}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

set signal_wire 0
set scan_wire 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set all {}
  set functional {}
  foreach iterm [$net getITerms] {
    set point [pin_xy $iterm]
    lappend all {*}$point
    if {!([$iterm isInputSignal] && [is_scan_load $iterm])} {
      lappend functional {*}$point
    }
  }
  foreach bterm [$net getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      continue
    }
    set point [port_xy [$bterm getName]]
    lappend all {*}$point
    if {!([$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]])} {
      lappend functional {*}$point
    }
  }
  set wire [half_perimeter $all]
  incr signal_wire $wire
  incr scan_wire [expr {$wire - [half_perimeter $functional]}]
}
set units [$block getDefUnits]
set scan_share [expr {100.0 * $scan_wire / $signal_wire}]
row scan_wirelength_share "scan wire, share of signal HPWL" "under $scan_wire_limit%" \
  [format "%s (%.0f of %.0f um)" [percent $scan_share] [expr {double($scan_wire) / $units}] \
  [expr {double($signal_wire) / $units}]] [expr {$scan_share < $scan_wire_limit}]

# CLOCKS
# Arrivals on the built tree at both corners, from the extracted SPEF beside
# a final database and from placement estimates before it. Every register is
# held to the window that the plan gives the port registers.
if {![regexp {^(\d+)_} $stage -> stage_number] || $stage_number < 5} {
  set window "within [expr {round(100 * $skew_share)}]% of the period"
  row clock_skew "registers from mean" $window "not measured, no clock tree in $stage" {}
  row macro_clock_pins "$macros clock pins from mean" $window "not measured, no clock tree in $stage" {}
  if {$level eq "tcc_top"} {
    row partition_clock_pins "partition clock pins" "within $partition_pin_limit ps" \
      "not measured, no clock tree in $stage" {}
  }
} else {
  set_parasitics
  set spef [file rootname $db_file].spef
  if {[string match 7_* $stage] && [file readable $spef]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    set parasitics "extracted"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated"
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file

  set clocks [expr {$level eq "tcc_top" ? {clk_core hclk tck} : {clk_core}}]
  foreach clock $clocks {
    lassign [::clock_arrival::measure $clock] name pins means
    set window [expr {$skew_share * [get_property [get_clocks $clock] period]}]
    foreach corner {slow fast} {
      if {![dict exists $means $corner]} {
        row clock_skew "$clock registers from mean, $corner" "within [format %.1f $window] ps" "no arrival" {}
        continue
      }
      set mean [sta::time_sta_ui [dict get $means $corner]]
      set offsets {}
      dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} {
          lappend offsets [expr {[sta::time_sta_ui [dict get $corners $corner]] - $mean}]
        }
      }
      set earliest [tcl::mathfunc::min {*}$offsets]
      set latest [tcl::mathfunc::max {*}$offsets]
      set worst [expr {max(-$earliest, $latest)}]
      row clock_skew "$clock registers from mean, $corner" "within [format %.1f $window] ps" \
        [format "%.1f to %.1f ps, mean insertion %.1f ps (%d, %s)" $earliest $latest $mean [llength $offsets] \
        $parasitics] [expr {$worst <= $window}]
      set clock_mean($clock,$corner) $mean
    }
  }

  # Macro clock pins against the core clock's register mean
  set window [expr {$skew_share * [get_property [get_clocks clk_core] period]}]
  foreach corner {slow fast} {
    set offsets {}
    foreach macro $macros {
      foreach pin [get_pins -quiet -of_objects [get_cells -filter "ref_name == $macro"] -filter "is_clock"] {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $arrival clk_core $corner] && [info exists clock_mean(clk_core,$corner)]} {
          lappend offsets [expr {[sta::time_sta_ui [dict get $arrival clk_core $corner]] - $clock_mean(clk_core,$corner)}]
        }
      }
    }
    set expected [expr {2 * [llength [find_macros [lindex $macros 0]]]}]
    if {$level eq "tcc_top"} {
      set expected [llength [find_macros [lindex $macros 0]]]
    }
    if {[llength $offsets] != $expected} {
      row macro_clock_pins "$macros clock pins from mean, $corner" "within [format %.1f $window] ps" \
        "[llength $offsets] of $expected pins timed" {}
      continue
    }
    set earliest [tcl::mathfunc::min {*}$offsets]
    set latest [tcl::mathfunc::max {*}$offsets]
    row macro_clock_pins "$macros clock pins from mean, $corner" "within [format %.1f $window] ps" \
      [format "%.1f to %.1f ps (%d pins)" $earliest $latest [llength $offsets]] \
      [expr {max(-$earliest, $latest) <= $window}]
  }

  # The four partitions' clock pins
  if {$level eq "tcc_top"} {
    foreach corner {slow fast} {
      set arrivals {}
      foreach pin [get_pins -quiet u_port*/$clock_port] {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $arrival clk_core $corner]} {
          lappend arrivals [sta::time_sta_ui [dict get $arrival clk_core $corner]]
        }
      }
      if {[llength $arrivals] != 4} {
        row partition_clock_pins "partition clock pins, $corner" "within $partition_pin_limit ps" \
          "[llength $arrivals] of 4 pins timed" {}
        continue
      }
      set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
      row partition_clock_pins "partition clock pins, $corner" "within $partition_pin_limit ps" \
        [format "%.1f ps apart, %.1f to %.1f ps" $spread [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals]] [expr {$spread <= $partition_pin_limit}]
    }
  }
}

# PENDING
# A miss passes only while signoff/pending holds a row with its key, either
# LEVEL.KEY for this level alone or KEY for both. The project's own keys have
# no colon, and the row's text gives the figure.
set pending [dict create]
if {![file readable $pending_file]} {
  puts "TARGETS FAILED: $pending_file is missing"
  exit 1
}
set handle [open $pending_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^(\S+)\s+(.*)$} $line -> key text] && [string first : $key] < 0} {
    dict set pending $key $text
  }
}
close $handle

# TABLE
set table {}
set notes {}
set unexcused 0
foreach item $rows {
  lassign $item key target limit figure met
  set excuse ""
  foreach name [list $level.$key $key] {
    if {$excuse eq "" && [dict exists $pending $name]} {
      set excuse $name
    }
  }
  if {$met eq "1"} {
    set result PASS
  } elseif {$excuse ne ""} {
    set result "MISS, pending"
    set text [dict get $pending $excuse]
    if {"pending $excuse: $text" ni $notes} {
      lappend notes "pending $excuse: $text"
    }
    if {[regexp {^-?\d+\.?\d*} $figure number] && [string first [format %.1f $number] $text] < 0} {
      lappend notes "note: the row $excuse does not give the figure measured here, [format %.1f $number]"
    }
  } else {
    set result MISS
    incr unexcused
  }
  lappend table [list $target $limit $figure $result]
}
set widths {0 0 0}
foreach line [linsert $table 0 {target limit figure result}] {
  foreach column {0 1 2} {
    lset widths $column [expr {max([lindex $widths $column], [string length [lindex $line $column]])}]
  }
}
puts ""
puts "targets of $level from $db_file"
foreach line [linsert $table 0 {target limit figure result}] {
  lassign $line target limit figure result
  puts [format "%-*s  %-*s  %-*s  %s" [lindex $widths 0] $target [lindex $widths 1] $limit [lindex $widths 2] $figure $result]
}
foreach note [concat $notes_before $notes] {
  puts $note
}
if {$unexcused > 0} {
  puts "TARGETS FAILED: $unexcused misses without a row in $pending_file"
  exit 1
}
puts "TARGETS PASSED"
