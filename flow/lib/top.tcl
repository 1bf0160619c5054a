# CLOCK DOMAINS
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port that a clock pin hangs from, through buffers, inverters and
# clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
}

# SCAN ENTRY AND EXIT
# The partitions are chained in the RTL, so u_port3's scan_out reaches the
# top's scan_out port, through the port buffer. The top's own segment goes in
# at the buffer's input, or at the port where there is no buffer.
proc scan_tail {index} {
  set output [[ord::get_db_block] findBTerm scan_out\[$index\]]
  set driver [net_driver [$output getNet]]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return $output
}

proc tail_xy {index} {
  if {[catch {pin_xy [scan_tail $index]} xy]} {
    return [port_xy scan_out\[$index\]]
  }
  return $xy
}

# The instance pin that drives a net, behind any buffers
proc source_behind_buffers {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc add_lockup {name master_name data_net clock_net location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "lockup cell $master_name not found"
  }
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  lassign $location x y
  $latch setLocation [expr {$x - [$master getWidth] / 2}] $y
  $latch setPlacementStatus PLACED
  return $latch
}

# STITCHING
# segments holds a clock and its ordered flops for each stretch of the chain.
# Where the clock changes, a lockup latch on the clock of the stretch before
# passes the bit on half a cycle later. It is set down beside the last flop
# of that stretch, so that both hang on the same part of its clock tree, and
# left for the legalizer. Returns the chain as a list of {kind inst clock}.
proc stitch_top_chain {index segments lockup_master} {
  set block [ord::get_db_block]
  set tail [scan_tail $index]
  set driver [$tail getNet]
  $tail disconnect

  set chain {}
  set previous ""
  set lockups 0
  foreach {clock flops} $segments {
    if {$previous ne "" && $clock ne $previous} {
      set clock_net [[$block findBTerm $previous] getNet]
      set latch [add_lockup scan_lockup_${index}_$lockups $lockup_master $driver $clock_net \
        [pin_xy [[lindex $chain end 1] findITerm QN]]]
      lappend chain [list lockup $latch $previous]
      set driver [odb::dbNet_create $block scan_lockup_${index}_${lockups}_q]
      [$latch findITerm Q] connect $driver
      incr lockups
    }
    foreach inst $flops {
      [$inst findITerm SI] connect $driver
      set driver [net_of [$inst findITerm QN] [$inst getName]_scan]
      lappend chain [list flop $inst $clock]
    }
    set previous $clock
  }

  $tail connect $driver
  return $chain
}

# CHAIN DEFINITIONS
proc write_top_chain_file {path chains} {
  set file [open $path w]
  puts $file "# chain INDEX SCAN_IN SCAN_OUT ENTRY LENGTH LOCKUPS PARITY"
  puts $file "#   Chip chain INDEX runs from SCAN_IN through chain INDEX of u_port0, u_port1, u_port2 and u_port3,"
  puts $file "#   as the partition's own definitions list them, and leaves u_port3 at ENTRY into the top segment below"
  puts $file "#   LENGTH counts the top segment's flops and LOCKUPS its lockup latches"
  puts $file "#   PARITY 1: a bit leaves SCAN_OUT inverted, LENGTH shifts after it left ENTRY"
  puts $file "# POSITION INSTANCE MASTER CLOCK LOAD UNLOAD"
  puts $file "#   POSITION counts from ENTRY, and every flop inverts (SI in, QN out)"
  puts $file "#   LOAD 1: the flop stores the inverse of the bit that left ENTRY"
  puts $file "#   UNLOAD 1: SCAN_OUT shows the inverse of the bit that the flop stores"
  puts $file "#   INSTANCE is the database name, with its brackets escaped"
  puts $file "# lockup INSTANCE MASTER CLOCK"
  puts $file "#   a DLLx1 latch between the flops around it, transparent while CLOCK is low; it does not invert"

  # TEST PROCEDURE
  # The periods are those of the shift and capture constraints. rst_core_n
  # settles for the two core periods that its multicycle path in capture
  # assumes.
  set shift_period 10.0
  set capture_period 1.111
  puts $file "# procedure STEP NAME VALUE ..."
  puts $file "#   Each pattern is loaded by shift, captured, and unloaded by the shift that loads the next pattern"
  puts $file "#   Times are in ns, and a clock port stays low outside its pulses"
  puts $file "#   setup: held for the whole test, with tap_tdi and the descriptor and AHB inputs that it does not name at 0"
  puts $file "#   test_mode 1 takes the core reset from rst_core_n past its synchronizer, and trst_n 0 holds the TAP"
  puts $file "#   controller, which is on no chain, in Test-Logic-Reset"
  puts $file "#   shift: scan_en 1 selects every scan input and opens every clock gate, and CLOCKS pulse together"
  puts $file "#   at PERIOD, rising at mid period, with scan_in driven and scan_out strobed while they are low"
  puts $file "#   capture: scan_en 0, so that the clock gates follow their enables, then one or more pulses of CLOCKS"
  puts $file "#   at PERIOD with the other clock ports low, then scan_en 1 again"
  puts $file "#   rst_core_n: set by the pattern during shift, and held from SETTLE before the first capture pulse"
  puts $file "#   until scan_en is 1 again"
  puts $file "# procedure setup test_mode 1 trst_n 0 hresetn 1 ahb_hready 1 ahb_hsize 2 tap_tms 1"
  puts $file [format "# procedure shift scan_en 1 clocks clk_core,hclk,tck period %.3f" $shift_period]
  puts $file [format "# procedure capture scan_en 0 clocks clk_core period %.3f" $capture_period]
  puts $file [format "# procedure rst_core_n settle %.3f" [expr {2 * $capture_period}]]

  foreach {index chain} $chains {
    set flops [lsearch -all -inline -index 0 $chain flop]
    set length [llength $flops]
    set lockups [expr {[llength $chain] - $length}]
    puts $file ""
    puts $file "chain $index scan_in\[$index\] scan_out\[$index\] u_port3/scan_out\[$index\] $length $lockups [expr {$length % 2}]"
    set position 1
    foreach element $chain {
      lassign $element kind inst clock
      if {$kind eq "lockup"} {
        puts $file "lockup [$inst getName] [[$inst getMaster] getName] $clock"
        continue
      }
      puts $file [format "%d %s %s %s %d %d" $position [$inst getName] [[$inst getMaster] getName] $clock \
        [expr {($position - 1) % 2}] [expr {($length - $position + 1) % 2}]]
      incr position
    }
  }
  close $file
}

# PARTITION LATENCY
# The partition's view gives the earliest and latest arrival of its clock at
# its registers as min and max clock tree paths, in the view's time unit.
# Returns both in ps.
proc view_clock_tree {lib_file clock_pin} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text - unit]} {
    error "$lib_file gives no time unit"
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  set start [string first "pin(\"$clock_pin\")" $text]
  if {$start < 0} {
    error "$lib_file has no pin $clock_pin"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set pin_text [string range $text $start $end]
  set found {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}]
    if {![regexp $pattern $pin_text - value]} {
      error "$lib_file gives no $side clock tree path at $clock_pin"
    }
    lappend found [expr {$value * $scale}]
  }
  return $found
}

# CLOCK BUFFERS
proc add_clock_buffer {name master_name input_net location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "buffer $master_name not found"
  }
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  # The output net is named apart from the cell: a net that shares its
  # driver's name loses its parasitics in the SPEF reader (STA-1652)
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lassign $location x y
  set x [expr {round(($x - [ord::dbu_to_microns [$master getWidth]] / 2) / $::site_width) * $::site_width}]
  set y [expr {round($y / $::row_height) * $::row_height}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# Moves every load of a net, except the instances named, onto another net
proc move_loads {from to keep} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $keep} {
      $iterm disconnect
      $iterm connect $to
    }
  }
}

# CLOCK ARRIVALS
# Latency of a rising edge at a pin, midway between early and late, in ps
proc pin_latency {name clock corner} {
  return [vertex_latency [get_pins $name] $clock $corner]
}

proc vertex_latency {pin clock corner} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival $clock $corner]} {
    error "[get_full_name $pin] has no $corner arrival of $clock"
  }
  return [sta::time_sta_ui [dict get $arrival $clock $corner]]
}

proc behind_clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# The clock gate that a clock pin hangs from, or nothing
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Mean register latency behind each clock gate, and of the free registers
# under the name free, as {slow fast count} in ps
proc gate_latencies {clock} {
  set sums [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
    set key [expr {$gate eq "" ? "free" : [$gate getName]}]
    dict lappend sums $key [list [sta::time_sta_ui [dict get $corners slow]] [sta::time_sta_ui [dict get $corners fast]]]
  }
  return [dict map {key values} $sums {
    set count [llength $values]
    list [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]] / $count}] \
      [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 1}]] / $count}] $count
  }]
}

# Buffers ahead of an instance pin, next to its instance
proc delay_pin {iterm prefix master count} {
  set inst [$iterm getInst]
  lassign [pin_xy $iterm] x y
  set added {}
  for {set k 0} {$k < $count} {incr k} {
    set index 0
    while {[[ord::get_db_block] findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set name ${prefix}_$index
    set buffer [add_clock_buffer $name $master [$iterm getNet] \
      [list [expr {[ord::dbu_to_microns $x] - 1.0 * ($k + 1)}] [ord::dbu_to_microns $y]]]
    $iterm disconnect
    $iterm connect [output_net $buffer]
    lappend added $buffer
  }
  return $added
}

# Earliest, mean and latest register latency at each corner, for the
# registers behind a clock gate and the others, in ps
proc register_latencies {clock} {
  set found [dict create]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    error "no register latency of $clock"
  }
  dict for {pin corners} [dict get $all $clock] {
    set group [expr {[behind_clock_gate [sta::sta_to_db_pin $pin]] ? "gated" : "free"}]
    dict for {corner time} $corners {
      dict lappend found $corner,$group [sta::time_sta_ui $time]
      dict lappend found $corner,all [sta::time_sta_ui $time]
    }
  }
  return [dict map {key values} $found {
    list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values] [llength $values]
  }]
}

# PARTITION PINS
proc partition_latencies {partitions clock corner} {
  return [lmap inst $partitions {pin_latency [$inst getName]/$clock $clock $corner}]
}

# Worst spread of the partition clock pins over both corners. offsets, by
# corner, adds a correction to each pin's latency.
proc pin_spread {partitions clock {offsets {}}} {
  set worst 0.0
  foreach corner {slow fast} {
    set times [partition_latencies $partitions $clock $corner]
    if {[dict exists $offsets $corner]} {
      set times [lmap time $times offset [dict get $offsets $corner] {expr {$time + $offset}}]
    }
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
  }
  return $worst
}

# replace_cell drops the parasitics of the cell's nets, so they are estimated
# again from whatever source the session uses
proc resize_cell {name master} {
  replace_cell $name $master
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
}

# Each branch's own cells take the size that brings the spread down the most
proc balance_taps {partitions clock branch_cells sizes {offsets {}}} {
  set best [pin_spread $partitions $clock $offsets]
  foreach round {1 2} {
    dict for {k cells} $branch_cells {
      foreach cell $cells {
        set name [$cell getName]
        set kept [[$cell getMaster] getName]
        foreach size $sizes {
          if {$size eq $kept} {
            continue
          }
          resize_cell $name $size
          set spread [pin_spread $partitions $clock $offsets]
          if {$spread < $best - 0.05} {
            set best $spread
            set kept $size
          }
        }
        resize_cell $name $kept
      }
    }
  }
  return $best
}

# Register latencies, gated and free, the partition pins against the
# registers less the partition latency, and the log macros' clock pins
# against the registers' mean
proc report_top_clocks {report clock partitions partition_latency macro} {
  set groups [register_latencies $clock]
  set macro_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro"] -filter "is_clock"]
  foreach corner {slow fast} {
    lassign [dict get $groups $corner,all] low mean high count
    append_report $report [format "clock %s %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps" \
      $clock $corner $count $low $high $mean]
    foreach group {gated free} {
      if {[dict exists $groups $corner,$group]} {
        lassign [dict get $groups $corner,$group] group_low group_mean group_high group_count
        append_report $report [format "clock %s %s: %d %s registers, latency %.1f to %.1f ps, mean %.1f ps" \
          $clock $corner $group_count $group $group_low $group_high $group_mean]
      }
    }
    set pins [lmap inst $partitions {pin_latency [$inst getName]/$clock $clock $corner}]
    set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
    append_report $report [format "clock %s %s: partition pins %s ps, spread %.1f ps" $clock $corner \
      [join [lmap time $pins {format %.1f $time}] " "] [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
    set latency [dict get $partition_latency $corner]
    append_report $report [format "clock %s %s: registers %.1f ps after the partition pins, partition latency %.1f ps, remainder %.1f ps" \
      $clock $corner [expr {$mean - $pin_mean}] $latency [expr {$mean - $pin_mean - $latency}]]
    foreach pin $macro_pins {
      append_report $report [format "clock %s %s: %s at %.1f ps, %.1f ps from the mean" $clock $corner \
        [get_full_name $pin] [vertex_latency $pin $clock $corner] [expr {[vertex_latency $pin $clock $corner] - $mean}]]
    }
  }
  foreach other {hclk tck} {
    set other_groups [register_latencies $other]
    foreach corner {slow fast} {
      lassign [dict get $other_groups $corner,all] low mean high count
      append_report $report [format "clock %s %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps" \
        $other $corner $count $low $high $mean]
    }
  }
  tee -file $report -append -quiet {report_clock_skew -setup -scenes slow -digits 1}
  tee -file $report -append -quiet {report_clock_skew -hold -scenes fast -digits 1}

  # Macro inputs need the Liberty's 50 ps of hold, 55 ps with the derate
  set macro_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro"] -filter "direction == input"]
  foreach corner {fast slow} {
    tee -file $report -append -quiet [list report_checks -path_delay min -to $macro_inputs -scenes $corner \
      -format end -group_path_count 3 -digits 1]
  }
}

# ROUTING FIGURES
# Total overflow from a global route log: the last congestion table of the
# default router, or the summary line of the 3D router
proc route_overflow {log} {
  set handle [open $log]
  set text [read $handle]
  close $handle
  set rows [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text]
  lappend rows {*}[regexp -all -inline -line {^Total wire overflow:\s+(\d+)\s*$} $text]
  if {[llength $rows] == 0} {
    error "$log holds no overflow figure"
  }
  return [lindex $rows end]
}

