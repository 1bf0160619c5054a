# THRESHOLD-VOLTAGE SWAPS ON A ROUTED BLOCK
# A cell takes the twin of its master in another threshold voltage, whose
# layout and pins are the same, so the wires stay as they are.
# replace_cell drops the parasitics of the cell's nets, so the extraction
# (swap_spef) is read again after each swap, at every corner loaded.
proc read_extraction {} {
  foreach corner $::corners {
    read_spef -corner $corner $::swap_spef
  }
}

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

# The buffers on the clock path of an endpoint's cell, its clock leaf or a
# partition's clock tap first, back towards the root while they are buffers
proc capture_clock_buffers {iterm depth} {
  set inst [$iterm getInst]
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL"} {
    set clock_iterm [$inst findITerm $::clock_port]
  }
  set buffers {}
  while {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL" && [llength $buffers] < $depth} {
    set driver ""
    foreach driver_iterm [[$clock_iterm getNet] getITerms] {
      if {[$driver_iterm isOutputSignal]} {
        set driver [$driver_iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    lappend buffers $driver
    set clock_iterm [$driver findITerm A]
  }
  return $buffers
}

proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# SWAPS
# A swap stands only where it mends the path without a setup miss at SS and
# without a worse hold at FF elsewhere. The cells that drive the endpoint
# take their RVT twin, which delays the data; failing that, the buffer that
# clocks the endpoint takes its SLVT twin, which brings the capture edge
# earlier at the cost of setup into that buffer's registers and hold out of
# them. On run T9 the misses left after the partition pins' balance were scan
# links between registers on clock leaves up to 42 ps apart at FF, which the
# launching flop's RVT twin did not mend, and u_port2's and u_port3's
# descriptor inputs, whose clock taps remained the latest at FF.
set swaps 0
proc hold_slack {pin} {
  return [get_property $pin slack_min]
}
proc worst_hold {} {
  return [tcl::mathfunc::min {*}[lmap corner $::corners {worst $corner min}]]
}

# One endpoint a round, the worst at the corner named, until it is met or no
# endpoint is left that a swap can mend. A swap stands where the endpoint
# gains, the worst hold at neither corner gets worse, and setup at SS holds.
proc mend_hold {corner depth} {
  global report swaps
  set tried [dict create]
  set unmended [dict create]
  for {set round 0} {$round < 120} {incr round} {
    set hold [worst $corner min]
    if {$hold >= 0} {
      break
    }
    set pin ""
    foreach path [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 200 \
        -endpoint_path_count 1 -slack_max 0] {
      if {![dict exists $unmended [get_full_name [$path pin]]]} {
        set pin [$path pin]
        break
      }
    }
    if {$pin eq ""} {
      break
    }
    set setup [worst slow max]
    set both [worst_hold]
    set endpoint [get_full_name $pin]
    set before [hold_slack $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set candidates {}
    foreach inst [driving_cells $iterm] {
      lappend candidates $inst [rvt_twin $inst]
    }
    foreach inst [capture_clock_buffers $iterm $depth] {
      lappend candidates $inst [slvt_twin $inst]
    }
    set swapped 0
    foreach {inst twin} $candidates {
      set name [$inst getName]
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
        append_report $report [format "%s %s to %s at %s: hold %.2f to %.2f ps, worst hold %s %.2f to %.2f ps, setup SS %.2f to %.2f ps" \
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
      append_report $report [format "no swap mends %s (%.2f ps)" $endpoint $before]
      dict set unmended $endpoint 1
    }
  }
}

# The cells whose outputs lie on a path's data side, nearest the endpoint
# first. The path's pins include its launch clock, whose buffers are left
# alone, since they clock other registers too.
proc path_cells {path_end} {
  set cells {}
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    lappend cells [$iterm getInst]
  }
  return $cells
}

# One endpoint a round, the worst at the corner named, until setup reaches
# the margin (ps) or no endpoint is left that a swap can mend. A cell on the
# path takes its SLVT twin, and the swap stands where the endpoint gains,
# setup at the corner gets no worse and hold at no corner gets worse below 0.
proc mend_setup {corner rounds margin} {
  global report swaps
  set tried [dict create]
  set unmended [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set setup [worst $corner max]
    if {$setup >= $margin} {
      break
    }
    set path_end ""
    foreach candidate [find_timing_paths -path_delay max -corner $corner -sort_by_slack -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $margin] {
      if {![dict exists $unmended [get_full_name [$candidate pin]]]} {
        set path_end $candidate
        break
      }
    }
    if {$path_end eq ""} {
      break
    }
    set pin [$path_end pin]
    set endpoint [get_full_name $pin]
    set before [get_property $pin slack_max]
    set hold [worst_hold]
    set swapped 0
    foreach inst [path_cells $path_end] {
      set name [$inst getName]
      set twin [slvt_twin $inst]
      if {$twin eq "" || [dict exists $tried $name] || [$inst isDoNotTouch]} {
        continue
      }
      dict set tried $name 1
      set master [[$inst getMaster] getName]
      replace_cell $name $twin
      read_extraction
      set new_setup [worst $corner max]
      set new_hold [worst_hold]
      set after [get_property $pin slack_max]
      if {$after > $before + 0.05 && $new_setup >= $setup - 0.001 && $new_hold >= min(0.0, $hold) - 0.001} {
        append_report $report [format "%s %s to %s at %s: setup %.2f to %.2f ps, worst setup %s %.2f to %.2f ps, worst hold %.2f to %.2f ps" \
          $name $master $twin $endpoint $before $after $corner $setup $new_setup $hold $new_hold]
        incr swaps
        set swapped 1
        break
      }
      replace_cell $name $master
      read_extraction
    }
    if {!$swapped} {
      append_report $report [format "no swap mends %s (%.2f ps)" $endpoint $before]
      dict set unmended $endpoint 1
    }
  }
}

# CLOCK SLEW
# A register clock pin over the limit at the corner named (macro pins aside)
# takes the SLVT
# twin of the leaf buffer that drives it, which drives harder. The swap
# stands where that leaf's worst pin slew falls, setup at SS gets no worse
# and hold at no corner gets worse below 0.
proc clock_pin_slew {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  return [tcl::mathfunc::max [sta::Vertex_slew_scenes_string $vertex rise [list $scene] max 0 3] \
    [sta::Vertex_slew_scenes_string $vertex fall [list $scene] max 0 3]]
}
proc leaf_slews {corner} {
  set scene [sta::find_scene $corner]
  set slews [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set leaf [[[sta::sta_to_db_pin $driver] getInst] getName]
    set slew [clock_pin_slew $pin $scene]
    if {![dict exists $slews $leaf] || $slew > [dict get $slews $leaf]} {
      dict set slews $leaf $slew
    }
  }
  return $slews
}
proc mend_clock_slew {corner limit} {
  global report swaps
  dict for {leaf slew} [leaf_slews $corner] {
    if {$slew <= $limit} {
      continue
    }
    set inst [[ord::get_db_block] findInst $leaf]
    set twin [slvt_twin $inst]
    if {$twin eq ""} {
      append_report $report [format "%s: clock pins at %.1f ps at %s and no SLVT twin to take" $leaf $slew $corner]
      continue
    }
    set master [[$inst getMaster] getName]
    set setup [worst slow max]
    set hold [worst_hold]
    replace_cell $leaf $twin
    read_extraction
    set new_slew [dict get [leaf_slews $corner] $leaf]
    set new_setup [worst slow max]
    set new_hold [worst_hold]
    set line [format "%s %s to %s: clock pins %.1f to %.1f ps at %s, worst setup SS %.2f to %.2f ps, worst hold %.2f to %.2f ps" \
      $leaf $master $twin $slew $new_slew $corner $setup $new_setup $hold $new_hold]
    if {$new_slew < $slew && $new_setup >= min(0.0, $setup) && $new_hold >= min(0.0, $hold) - 0.001} {
      append_report $report $line
      incr swaps
    } else {
      append_report $report "$line, not kept"
      replace_cell $leaf $master
      read_extraction
    }
  }
}
