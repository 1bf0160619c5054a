set chain_count 8
set partitions {u_port0 u_port1 u_port2 u_port3}
set balance_limit_pct 2.0
set scan_enable scan_en
set clock_ports {clk_core hclk tck}
set lockup_master DLLx1_ASAP7_75t_R
set first_stage_pattern *meta_q*
# The TAP controller, its instruction register (shift and update stages), the
# TDO flops and the MBIST mode bits that trst_n clears stay off the chains
set unscanned_patterns {u_tap.state_q* u_tap.instruction_q* u_tap.ir_shift_q* tap_tdo* tap_bist_mode* tap_bist_toggle*}
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc unscanned {name} {
  foreach pattern $::unscanned_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Scan inputs that a net reaches through buffers: SI of a scan flop, D of a
# lockup latch, a partition's scan_in pin or an output port
proc scan_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName] $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend loads [list partition "[$inst getName]/$pin" $inst]
      }
    } elseif {[is_buffer $inst]} {
      lappend loads {*}[scan_loads [[output_of $inst] getNet]]
    } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      lappend loads [list flop [$inst getName] $inst]
    } elseif {[$master getName] eq $::lockup_master && $pin eq "D"} {
      lappend loads [list lockup [$inst getName] $inst]
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The input port that a net comes from, through buffers, inverters and, for
# clocks, clock gates
proc port_behind {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "nothing"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return "nothing"
}

proc clock_of {inst} {
  return [port_behind [[$inst findITerm CLK] getNet]]
}

if {[catch {
  read_db $::env(TCC_CHECK_DB)
  set block [ord::get_db_block]

  # TRACE
  # Through the four partitions in order, then the top segment to scan_out
  set on_chain [dict create]
  set chains [dict create]
  for {set index 0} {$index < $chain_count} {incr index} {
    set input [$block findBTerm scan_in\[$index\]]
    set output [$block findBTerm scan_out\[$index\]]
    if {$input eq "NULL" || $output eq "NULL"} {
      fail "chain $index: scan_in or scan_out port is missing"
      continue
    }
    set net [$input getNet]
    set from "scan_in\[$index\]"
    set threaded 1
    foreach partition $partitions {
      set loads [scan_loads $net]
      if {[lmap load $loads {lindex $load 1}] ne [list "$partition/scan_in\[$index\]"]} {
        fail "chain $index: $from reaches [lmap load $loads {lindex $load 1}], not $partition/scan_in\[$index\] alone"
        set threaded 0
        break
      }
      set inst [$block findInst $partition]
      set net [[$inst findITerm scan_out\[$index\]] getNet]
      set from "$partition/scan_out\[$index\]"
    }
    if {!$threaded} {
      continue
    }

    set elements {}
    set previous_clock ""
    set pending_lockup ""
    set ended 0
    while {!$ended} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        fail "chain $index: $from reaches [llength $loads] scan inputs ([lmap load $loads {lindex $load 1}]), not one"
        break
      }
      lassign [lindex $loads 0] kind name inst
      switch $kind {
        flop {
          if {[dict exists $on_chain $name]} {
            fail "chain $index: $name is already on chain [dict get $on_chain $name]"
            break
          }
          dict set on_chain $name $index
          set clock [clock_of $inst]
          if {$clock ni $clock_ports} {
            fail "chain $index: $name is clocked from $clock"
          }
          set enable [port_behind [[$inst findITerm SE] getNet]]
          if {$enable ne $scan_enable} {
            fail "chain $index: SE of $name comes from $enable, not $scan_enable"
          }
          if {$previous_clock ne "" && $clock ne $previous_clock && $pending_lockup eq ""} {
            fail "chain $index: $from ($previous_clock) feeds $name ($clock) without a lockup latch"
          }
          if {$pending_lockup ne "" && $clock eq $previous_clock} {
            fail "chain $index: lockup $pending_lockup stands where the clock stays $clock"
          }
          if {$pending_lockup ne "" && [string match $first_stage_pattern $from]} {
            fail "chain $index: the stretch before $pending_lockup ends on $from, the first stage of a synchronizer"
          }
          lappend elements [list flop $name $clock]
          set previous_clock $clock
          set pending_lockup ""
          set from $name
          set net [[$inst findITerm QN] getNet]
        }
        lockup {
          set clock [clock_of $inst]
          if {$previous_clock eq ""} {
            fail "chain $index: lockup $name follows u_port3, whose chain already ends in one"
          } elseif {$clock ne $previous_clock} {
            fail "chain $index: lockup $name is clocked from $clock, not $previous_clock of the flop before it"
          }
          if {$pending_lockup ne ""} {
            fail "chain $index: lockups $pending_lockup and $name follow each other"
          }
          lappend elements [list lockup $name $clock]
          set pending_lockup $name
          set from $name
          set net [[$inst findITerm Q] getNet]
        }
        port {
          if {$name ne "scan_out\[$index\]"} {
            fail "chain $index: $from reaches port $name"
          } elseif {$pending_lockup ne ""} {
            fail "chain $index: lockup $pending_lockup stands before scan_out without a clock change"
          }
          if {[string match $first_stage_pattern $from]} {
            fail "chain $index ends on $from, the first stage of a synchronizer"
          }
          set ended 1
          dict set chains $index $elements
        }
        partition {
          fail "chain $index: $from reaches $name again"
          set ended 1
        }
      }
    }
  }

  # COVERAGE
  set off_chain {}
  set wrongly_on {}
  set plain_flops {}
  set kept_out 0
  set stray_latches {}
  set scan_flops 0
  set lockups {}
  dict for {index elements} $chains {
    foreach element $elements {
      if {[lindex $element 0] eq "lockup"} {
        lappend lockups [lindex $element 1]
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr scan_flops
      if {[unscanned $name]} {
        incr kept_out
        if {[dict exists $on_chain $name]} {
          lappend wrongly_on $name
        }
      } elseif {![dict exists $on_chain $name]} {
        lappend off_chain $name
      }
    } elseif {[string match DFF* $master] || [string match ASYNC_DFF* $master]} {
      if {[unscanned $name]} {
        incr kept_out
      } else {
        lappend plain_flops $name
      }
    } elseif {([string match DLL* $master] || [string match DHL* $master]) && $name ni $lockups} {
      lappend stray_latches $name
    }
  }
  if {$scan_flops == 0} {
    fail "no scan flip-flops found"
  }
  if {[llength $off_chain] > 0} {
    fail "[llength $off_chain] scan flip-flops are on no chain, first [lrange $off_chain 0 4]"
  } else {
    pass "[dict size $on_chain] scan flip-flops are on exactly one chain"
  }
  if {[llength $wrongly_on] > 0} {
    fail "[llength $wrongly_on] TAP flip-flops are on a chain, first [lrange $wrongly_on 0 4]"
  } else {
    pass "$kept_out TAP flip-flops (controller, instruction register, TDO, MBIST mode) are on no chain"
  }
  if {[llength $plain_flops] > 0} {
    fail "[llength $plain_flops] flip-flops without scan outside the TAP, first [lrange $plain_flops 0 4]"
  }
  if {[llength $stray_latches] > 0} {
    fail "[llength $stray_latches] latches are not chain lockups, first [lrange $stray_latches 0 4]"
  }

  # BALANCE
  if {[dict size $chains] != $chain_count} {
    fail "[dict size $chains] of $chain_count chains reach their scan_out"
  }
  set lengths {}
  dict for {index elements} $chains {
    set length [llength [lsearch -all -index 0 $elements flop]]
    lappend lengths $length
    puts "chain $index top segment length $length lockups [llength [lsearch -all -index 0 $elements lockup]]"
  }
  if {[llength $lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
    if {$spread > $balance_limit_pct} {
      fail [format "top segment lengths %d to %d differ by %.2f%%, limit %.1f%%" $shortest $longest $spread $balance_limit_pct]
    } else {
      pass [format "top segment lengths %d to %d differ by %.2f%%" $shortest $longest $spread]
    }
  }

  # CHAIN DEFINITIONS
  # The hand-off file must list each top segment exactly as traced, lockups
  # and clocks included
  set file [open $::env(TCC_CHECK_CHAINS)]
  set listed [dict create]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] u_port3/scan_out\[(\d+)\] (\d+) (\d+) ([01])$} $line - \
        current in out entry length lockup_count parity]} {
      if {$in != $current || $out != $current || $entry != $current} {
        fail "chain $current names the ports of another chain: $line"
      }
      dict set listed $current {}
      set header($current) [list $length $lockup_count $parity]
    } elseif {[regexp {^(\d+) (\S+) (\S+) (\S+) ([01]) ([01])$} $line - position name master clock load unload] \
        && [info exists current]} {
      dict lappend listed $current [list flop $name $clock]
    } elseif {[regexp {^lockup (\S+) (\S+) (\S+)$} $line - name master clock] && [info exists current]} {
      dict lappend listed $current [list lockup $name $clock]
    } else {
      fail "unreadable line in the chain definitions: $line"
    }
  }
  close $file
  set before $failures
  dict for {index elements} $chains {
    if {![dict exists $listed $index]} {
      fail "chain $index is missing from the chain definitions"
      continue
    }
    set members [dict get $listed $index]
    lassign $header($index) length lockup_count parity
    set flops [llength [lsearch -all -index 0 $members flop]]
    if {$members ne $elements || $length != $flops || $lockup_count != [llength $members] - $flops || $parity != $flops % 2} {
      fail "chain $index differs from the chain definitions"
    }
  }
  if {[dict size $listed] != [dict size $chains]} {
    fail "the chain definitions list [dict size $listed] chains, the database [dict size $chains]"
  } elseif {$failures == $before} {
    pass "the chain definitions match the database"
  }
} message]} {
  fail "check could not run: $message"
}

if {$failures > 0} {
  puts "TOP SCAN CHAIN CHECK FAILED: $failures"
  exit 1
}
puts "TOP SCAN CHAIN CHECK PASSED"
