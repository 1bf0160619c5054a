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
# Sign-off times hold at SS, TT and FF, so the typical corner is loaded too:
# on run T12 its only hold miss was at TT, from tap_tms into
# u_tap.state_q[3] (-5.7 ps), where SS and FF were met.
set corners {slow typical fast}
read_views $macros $corners
read_partition $partition $partition_dir $corners
# The extraction is read before the SDC, as open_built_stage does, so that
# the port budgets count from a register picked on the routed wires; the
# guard against nets named as cells runs first, since the SPEF holds the
# renamed nets.
read_db $stage_dir/6_route.odb
set_parasitics
set_dont_use $dont_use
set ::clock_tree_built 1
set report $stage_dir/6_swap.rpt
file delete $report
rename_nets_named_as_cells $report

source flow/lib/swap.tcl
set swap_spef $stage_dir/6_route.spef
read_extraction
read_sdc $sdc_file
report_port_reference $sdc_file
report_stage_timing extracted $report

# SETUP
# On run T17 the last global route read setup -10.4 ps at SS into a log
# macro's data input, launched from a register at the late end of the clock
# window, through three hold buffers that the macro's 55 ps of hold had put
# on the path. Cells on a path short of setup take their SLVT twins first,
# where the endpoint gains and no hold gets worse below 0, so that the hold
# swaps below start from met setup, which they then keep.
mend_setup slow 60 1.0
report_stage_timing setup $report

# PARTITION CLOCK PINS
# The four partition pins read 1.3 ps apart on run T9's last global route and
# 24.7 ps at SS, 22.3 ps at FF on its extraction, u_port1 the earliest and
# u_port2 the latest, which left u_port2's descriptor inputs short of hold at
# FF. Each branch cell of one partition alone takes whichever of its LVT, RVT
# and SLVT twins narrows the spread most at SS and FF, measured on the
# extraction; the twins share layout and pins, so no wire changes.
source flow/lib/top.tcl
proc vt_twins {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $name -> base]} {
    return {}
  }
  set twins {}
  foreach vt {L R SL} {
    set twin ${base}_ASAP7_75t_$vt
    if {$twin ne $name && [[ord::get_db] findMaster $twin] ne "NULL"} {
      lappend twins $twin
    }
  }
  return $twins
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_macros $partition]]
foreach corner {slow fast} {
  append_report $report [format "partition pins %s: %s ps" $corner \
    [join [lmap t [partition_latencies $partitions $clock_port $corner] {format %.1f $t}] " "]]
}
set spread [pin_spread $partitions $clock_port]
append_report $report [format "partition pins spread %.1f ps" $spread]
set branch_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clk_partition_(?:delay|tap)_\d+} [$inst getName]]} {
    lappend branch_cells $inst
  }
}
# The global route left the branch cells dont_touch, so that later repairs
# keep them; they are released here and held again after
foreach inst $branch_cells {
  unset_dont_touch [get_cells [$inst getName]]
}
foreach round {1} {
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $branch_cells] {
    set name [$inst getName]
    set kept [[$inst getMaster] getName]
    foreach twin [vt_twins $inst] {
      replace_cell $name $twin
      read_extraction
      set new_spread [pin_spread $partitions $clock_port]
      if {$new_spread < $spread - 0.05} {
        append_report $report [format "%s %s to %s: partition pins spread %.1f to %.1f ps" $name $kept $twin $spread $new_spread]
        set spread $new_spread
        set kept $twin
      }
    }
    if {[[$inst getMaster] getName] ne $kept} {
      replace_cell $name $kept
      read_extraction
    }
  }
}
foreach inst $branch_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach corner {slow fast} {
  append_report $report [format "partition pins %s after the swaps: %s ps" $corner \
    [join [lmap t [partition_latencies $partitions $clock_port $corner] {format %.1f $t}] " "]]
}
report_stage_timing balanced $report

# REGISTER ARRIVALS
# The requirements keep every register's clock within 5% of the period of
# its clock's mean arrival. On run T12 the MBIST result registers on two
# leaf buffers of clk_core arrived up to 56.7 ps before the mean at SS,
# against 55.6 ps. A leaf buffer with a register beyond the window takes its
# RVT twin where the register is early, or its SLVT twin where it is late;
# the twins share layout and pins, so no wire changes. A swap stands where
# the registers come nearer the mean, no hold at any corner gets worse below
# 0 and setup at SS holds.
proc arrival_offsets {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [sta::time_sta_ui [dict get $means $corner]]
  set offsets [dict create]
  dict for {pin by_corner} $pins {
    if {[dict exists $by_corner $corner]} {
      dict set offsets $pin [expr {[sta::time_sta_ui [dict get $by_corner $corner]] - $mean}]
    }
  }
  return $offsets
}
# The most that a register lies beyond the window, and how many lie beyond
# it, at SS and FF
proc arrival_excess {clock window} {
  set excess 0.0
  set outside 0
  foreach corner {slow fast} {
    dict for {pin offset} [arrival_offsets $clock $corner] {
      set excess [expr {max($excess, abs($offset) - $window)}]
      if {abs($offset) > $window} {
        incr outside
      }
    }
  }
  return [list $excess $outside]
}
# How far the registers of one leaf buffer reach beyond the window, at SS or FF
proc leaf_excess {clock window leaf_name} {
  set excess -1e9
  foreach corner {slow fast} {
    dict for {pin offset} [arrival_offsets $clock $corner] {
      set leaf [leaf_buffer $pin]
      if {$leaf ne "" && [$leaf getName] eq $leaf_name} {
        set excess [expr {max($excess, abs($offset) - $window)}]
      }
    }
  }
  return $excess
}
proc leaf_buffer {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
}
set window [expr {0.05 * [get_property [get_clocks $clock_port] period]}]
lassign [arrival_excess $clock_port $window] excess outside
append_report $report [format "%s registers beyond %.1f ps of the mean: %d, by %.1f ps at most" $clock_port $window $outside $excess]
set leaves [dict create]
foreach corner {slow fast} {
  dict for {pin offset} [arrival_offsets $clock_port $corner] {
    if {abs($offset) > $window} {
      set leaf [leaf_buffer $pin]
      if {$leaf ne "" && [regexp {^BUF} [[$leaf getMaster] getName]]} {
        dict set leaves [$leaf getName] [expr {$offset < 0 ? "early" : "late"}]
      }
    }
  }
}
dict for {name side} $leaves {
  set inst [[ord::get_db_block] findInst $name]
  set twin [expr {$side eq "early" ? [rvt_twin $inst] : [slvt_twin $inst]}]
  if {$twin eq ""} {
    append_report $report "$name: its registers are $side and it has no twin to take"
    continue
  }
  set master [[$inst getMaster] getName]
  set setup [worst slow max]
  set hold [worst_hold]
  set own [leaf_excess $clock_port $window $name]
  replace_cell $name $twin
  read_extraction
  set new_own [leaf_excess $clock_port $window $name]
  lassign [arrival_excess $clock_port $window] new_excess new_outside
  set new_setup [worst slow max]
  set new_hold [worst_hold]
  # A leaf's own registers must come nearer the mean, and fewer registers lie
  # beyond the window. Moving some registers moves the mean a little, so the
  # worst of the others may move by a fraction of a picosecond.
  if {$new_own < $own - 0.05 && $new_outside < $outside && $new_hold >= min(0.0, $hold) - 0.001 \
      && $new_setup >= min(0.0, $setup)} {
    append_report $report [format "%s %s to %s (%s registers): its registers beyond the window by %.1f to %.1f ps; registers beyond %d to %d, by %.1f to %.1f ps at most; worst hold %.2f to %.2f ps, setup SS %.2f to %.2f ps" \
      $name $master $twin $side $own $new_own $outside $new_outside $excess $new_excess $hold $new_hold $setup $new_setup]
    set excess $new_excess
    set outside $new_outside
    incr swaps
  } else {
    append_report $report [format "%s %s to %s (%s registers) not kept: its registers beyond the window by %.1f to %.1f ps; registers beyond %d to %d, by %.1f to %.1f ps at most; worst hold %.2f to %.2f ps, setup SS %.2f to %.2f ps" \
      $name $master $twin $side $own $new_own $outside $new_outside $excess $new_excess $hold $new_hold $setup $new_setup]
    replace_cell $name $master
    read_extraction
  }
}
append_report $report [format "%s registers beyond the window after the swaps: %d, by %.1f ps at most" $clock_port $outside $excess]

mend_hold fast 1

# LAUNCH CLOCK OF A HOLD MISS
# A scan link from one register to the next has no cell on its data side to
# swap, and where the launching register's clock arrives far ahead of the
# capturing one's, the capture leaf's SLVT twin is not enough. On run T16 the
# MBIST result registers' gated branch of clk_core runs from its clock gate in
# the channel between ports 0 and 1 to the channel between ports 1 and 2 and
# back to the strip; extracted, its wires were faster than their estimate
# and the launch came 89 ps earlier than at placement. The scan links from
# bist_results[92], [82] and [391] read hold -54.7 ps at SS and -27.4 ps at
# FF. The buffers and clock gates from the launching register's clock pin
# back towards the root take their RVT twins, nearest the register first,
# which delays the launch at the cost of setup out of their registers and
# hold into them. A swap stands by the rules of mend_hold: the endpoint
# gains, the worst hold at neither corner gets worse, and setup at SS holds.
proc launch_clock_cells {path_end depth} {
  set start [sta::sta_to_db_pin [get_property $path_end startpoint]]
  if {$start eq "NULL" || $start eq ""} {
    return {}
  }
  set clock_iterm [[$start getInst] findITerm CLK]
  set cells {}
  while {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL" && [llength $cells] < $depth} {
    set driver ""
    foreach driver_iterm [[$clock_iterm getNet] getITerms] {
      if {[$driver_iterm isOutputSignal]} {
        set driver [$driver_iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set clock_iterm [$driver findITerm A]
    } elseif {[regexp {^ICG} $master]} {
      set clock_iterm [$driver findITerm CLK]
    } else {
      break
    }
    lappend cells $driver
  }
  return $cells
}
proc mend_hold_at_launch {corner depth} {
  global report swaps
  set tried [dict create]
  set unmended [dict create]
  for {set round 0} {$round < 120} {incr round} {
    set hold [worst $corner min]
    if {$hold >= 0} {
      break
    }
    set path_end ""
    foreach path [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 200 \
        -endpoint_path_count 1 -slack_max 0] {
      if {![dict exists $unmended [get_full_name [$path pin]]]} {
        set path_end $path
        break
      }
    }
    if {$path_end eq ""} {
      break
    }
    set pin [$path_end pin]
    set endpoint [get_full_name $pin]
    set setup [worst slow max]
    set both [worst_hold]
    set before [hold_slack $pin]
    set swapped 0
    foreach inst [launch_clock_cells $path_end $depth] {
      set name [$inst getName]
      set twin [rvt_twin $inst]
      if {$twin eq "" || [dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set master [[$inst getMaster] getName]
      set held [$inst isDoNotTouch]
      if {$held} {
        unset_dont_touch [get_cells $name]
      }
      replace_cell $name $twin
      read_extraction
      set new_hold [worst $corner min]
      set new_both [worst_hold]
      set new_setup [worst slow max]
      set after [hold_slack $pin]
      if {$after > $before + 0.05 && $new_hold >= $hold - 0.001 && $new_both >= min(0.0, $both) - 0.001 \
          && $new_setup >= min(0.0, $setup)} {
        append_report $report [format "%s %s to %s on the launch clock of %s: hold %.2f to %.2f ps, worst hold %s %.2f to %.2f ps, setup SS %.2f to %.2f ps" \
          $name $master $twin $endpoint $before $after $corner $hold $new_hold $setup $new_setup]
        incr swaps
        set swapped 1
      } else {
        replace_cell $name $master
        read_extraction
      }
      if {$held} {
        set_dont_touch [get_cells $name]
      }
      if {$swapped} {
        break
      }
    }
    if {!$swapped} {
      append_report $report [format "no swap on the launch clock mends %s (%.2f ps)" $endpoint $before]
      dict set unmended $endpoint 1
    }
  }
}
foreach corner {slow fast} {
  mend_hold_at_launch $corner 8
}

# TAP INPUTS AT EACH CORNER'S OWN REFERENCE
# Sign-off times each corner in a session of its own, where a port budget
# counts from the register nearest that corner's mean arrival. With both
# corners loaded the SDC picks one register for both. The tck registers
# spread over about 110 ps, so the two choices differ: on run T10 the FF
# reference was 30 ps earlier than this session's, and sign-off found hold
# 13.3 ps short from tap_tms into u_tap.state_q[3], which sits on the tck
# register tree behind its balancing delay buffers, 68 ps after the
# reference. The TAP inputs are timed here from each corner's own reference
# with sign-off's budget of 0 ps, and their misses mended, also by the SLVT
# twins of the buffers along the capture clock path.
proc corner_reference {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means $corner]
  set best ""
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} {
      continue
    }
    set off [expr {abs([dict get $rising $name $corner] - $mean)}]
    if {$best eq "" || $off < $best_off} {
      set best $pin
      set best_off $off
    }
  }
  if {$best eq ""} {
    error "no register of $clock to time the TAP inputs from at the $corner corner"
  }
  return $best
}
set tap_inputs [get_ports {tap_tms tap_tdi}]
foreach corner {fast slow typical} {
  set reference [corner_reference tck $corner]
  append_report $report "TAP inputs at $corner timed from [get_full_name $reference]"
  set_input_delay -clock tck -reference_pin $reference -min 0 $tap_inputs
  mend_hold $corner 40
}

append_report $report "swaps $swaps"
# The loop above leaves the last corner's reference on every corner. Each
# corner is read again with its own, as sign-off times it, and its paths are
# reported under that reference: setup at the slow corner, hold at the fast.
foreach corner $corners {
  set reference [corner_reference tck $corner]
  set_input_delay -clock tck -reference_pin $reference -min 0 $tap_inputs
  append_report $report [format "%-8s setup WNS %.1f ps, hold WNS %.1f ps, the TAP inputs from %s" \
    $corner [worst $corner max] [worst $corner min] [get_full_name $reference]]
  if {$corner eq "slow"} {
    tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -scenes slow \
      -fields {slew capacitance fanout} -digits 1}
  } elseif {$corner eq "fast"} {
    tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1}
  }
}
report_runtime $report
write_db $stage_dir/6_swap.odb
