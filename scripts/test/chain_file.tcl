source scripts/test/cells.tcl
set_thread_count 2

set level $::env(TCC_LEVEL)
set database $::env(TCC_CHAIN_DB)
set definitions $::env(TCC_CHAIN_FILE)
set chain_count 8
set partitions {u_port0 u_port1 u_port2 u_port3}
set sequential [read_sequential_cells $sequential_liberty]

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc clocking_of {inst} {
  set base [cell_base [master_of $inst]]
  return [expr {[dict exists $::sequential $base] ? [dict get $::sequential $base] : ""}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# TRACING
# The input port behind a net and the inverters passed on the way, through
# buffers, inverters and clock gates. Anything else ends the search at its
# output pin.
proc source_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "undriven net [plain_name [$net getName]]" $inversions]
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[is_inverter $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[is_clock_gate $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list "[plain_name [$inst getName]]/[[$driver getMTerm] getName]" $inversions]
    }
  }
  return [list "unconnected pin" $inversions]
}

# Scan inputs that a net reaches: SI of a flip-flop, D of a latch, scan_in of
# a partition or a scan_out port. The way there may pass buffers, inverters
# and AND gates whose other input is scan_en. Each load is
# {kind inst pin link}, where link is {buffers inverters gates}.
proc scan_loads {net {link {0 {} {}}}} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName] "" $link]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [master_of $inst]
    set pin [[$iterm getMTerm] getName]
    set clocking [clocking_of $inst]
    lassign $link buffers inverters gates
    if {[[$inst getMaster] isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend loads [list partition $inst $pin $link]
      }
    } elseif {[lindex $clocking 0] eq "ff" && $pin eq "SI"} {
      lappend loads [list flop $inst $pin $link]
    } elseif {[lindex $clocking 0] eq "latch" && $pin eq "D"} {
      lappend loads [list lockup $inst $pin $link]
    } elseif {[is_buffer $master]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] [list [expr {$buffers + 1}] $inverters $gates]]
    } elseif {[is_inverter $master]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] \
        [list $buffers [concat $inverters [list [list $inst $master]]] $gates]]
    } elseif {[string match AND2* $master] && $pin in {A B}} {
      set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
      lassign [source_of [$other getNet]] enable inversions
      if {$enable eq "scan_en"} {
        set level [expr {$inversions % 2 ? 0 : 1}]
        lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] \
          [list $buffers $inverters [concat $gates [list [list $inst $master $level]]]]]
      }
    }
  }
  return $loads
}

# Clock port of a flip-flop or latch and its edge or open level there
proc clock_of {inst} {
  lassign [source_of [[$inst findITerm CLK] getNet]] port inversions
  if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
    error "[plain_name [$inst getName]] is clocked from $port, not a port"
  }
  return [list $port [port_edge [clocking_of $inst] $inversions]]
}

# One chain from net onwards, until a partition or the port named. Returns
# the elements, each {kind inst link clock edge}, and the last load.
proc walk {index net stop_kinds} {
  set elements {}
  set from "scan_in\[$index\]"
  set count 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {plain_name [expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]}]}]
      error "chain $index: $from reaches [llength $loads] scan inputs ($names), not one"
    }
    lassign [lindex $loads 0] kind inst pin link
    if {$kind in $stop_kinds} {
      return [list $elements [lindex $loads 0]]
    }
    switch $kind {
      flop -
      lockup {
        lappend elements [list $kind $inst $link {*}[clock_of $inst]]
        set net [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
        set from [plain_name [$inst getName]]
      }
      default {
        error "chain $index: $from reaches $kind [expr {$kind eq "port" ? $inst : [plain_name [$inst getName]]}]"
      }
    }
    if {[incr count] > 100000} {
      error "chain $index does not end"
    }
  }
}

# PARTITION CHAINS
# The top takes each partition chain's length, lockups and parity from the
# partition's own definitions.
proc read_partition_chains {path} {
  set handle [open $path]
  set chains [dict create]
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) \S+ \S+ (\d+) (\d+) ([01]) (\d+)$} $line - index length lockups parity buffers]} {
      dict set chains $index [list $length $lockups $parity]
    }
  }
  close $handle
  if {[dict size $chains] != $::chain_count} {
    error "$path lists [dict size $chains] chains, not $::chain_count"
  }
  return $chains
}

read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$database holds [$block getName], not $level"
}

# TRACE
# Each chain keeps its segments, {owner index entry elements}, and the link
# into each and out to scan_out. At the top the four partition segments come
# first, then the top's own.
set chains [dict create]
set on_chain [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set input [$block findBTerm scan_in\[$index\]]
  set output [$block findBTerm scan_out\[$index\]]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan_in\[$index\] or scan_out\[$index\] is missing"
  }
  set net [$input getNet]
  set entry "scan_in\[$index\]"
  set segments {}
  set links {}
  if {$level eq "tcc_top"} {
    foreach partition $partitions {
      lassign [walk $index $net {partition port}] elements load
      lassign $load kind inst pin link
      if {[llength $elements] > 0 || $kind ne "partition" || [$inst getName] ne $partition || $pin ne "scan_in\[$index\]"} {
        error "chain $index: $entry does not lead straight to $partition/scan_in\[$index\]"
      }
      lappend links $link
      lappend segments [list $partition $index $entry]
      set net [[$inst findITerm scan_out\[$index\]] getNet]
      set entry "$partition/scan_out\[$index\]"
    }
  }
  lassign [walk $index $net {port partition}] elements load
  lassign $load kind name pin link
  if {$kind ne "port" || $name ne "scan_out\[$index\]"} {
    error "chain $index ends at $kind $name, not scan_out\[$index\]"
  }
  lappend links $link
  lappend segments [list $level $index $entry $elements]
  foreach element $elements {
    set name [[lindex $element 1] getName]
    if {[dict exists $on_chain $name]} {
      error "[plain_name $name] is on chains [dict get $on_chain $name] and $index"
    }
    dict set on_chain $name $index
  }
  dict set chains $index [list $segments $links]
}

# OFF THE CHAINS
set unscanned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $on_chain [$inst getName]]} {
    continue
  }
  set master [master_of $inst]
  set clocking [clocking_of $inst]
  if {$clocking eq ""} {
    if {[regexp {DFF|^DHL|^DLL|^SDF} $master]} {
      error "[plain_name [$inst getName]] ($master) is sequential but not in $sequential_liberty"
    }
    continue
  }
  lappend unscanned [list $inst {*}[clock_of $inst]]
}

# TEST PROCEDURE
# Shift and capture follow the mode constraints. Capture pulses clk_core
# alone, so the hclk and tck registers keep what the load put in them.
set functional [read_mode_sdc constraints/$level/func.sdc]
set shift [read_mode_sdc constraints/$level/shift.sdc]
set capture [read_mode_sdc constraints/$level/capture.sdc]
set top_shift [read_mode_sdc constraints/tcc_top/shift.sdc]
set top_capture [read_mode_sdc constraints/tcc_top/capture.sdc]
set setup {}
dict for {key value} $shift {
  lassign $key kind port
  if {$kind ne "case" || $port eq "scan_en"} {
    continue
  }
  if {![dict exists $capture $key] || [dict get $capture $key] != $value} {
    error "$port is $value in shift but not in capture"
  }
  lappend setup $port $value
}
# Top inputs that the test holds away from 0
if {$level eq "tcc_top"} {
  lappend setup hresetn 1 ahb_hready 1 ahb_hsize 2 tap_tms 1
}
set shift_clocks {}
set shift_period ""
dict for {key value} $shift {
  if {[lindex $key 0] eq "period"} {
    lappend shift_clocks [lindex $key 1]
    if {$shift_period ne "" && $value != $shift_period} {
      error "the shift clocks run at different periods"
    }
    set shift_period $value
  }
}
set capture_period [dict get $capture "period clk_core"]
if {![dict exists $top_capture "multicycle rst_core_n"]} {
  error "the top's capture constraints give rst_core_n no multicycle path"
}
set settle [expr {[dict get $top_capture "multicycle rst_core_n"] * [dict get $top_capture "period clk_core"]}]
set input_by [dict get $top_shift "input scan_in*"]
set output_by [expr {$shift_period - [dict get $top_shift "output scan_out*"]}]

# Capture takes the functional value of scan_en, and shift the other. The
# top's shift and capture constraints time its change at the port. The time
# to the next rise is the larger of the two modes' bounds, so that one figure
# meets both, and the time after the last rise is given for each mode.
if {![dict exists $functional "case scan_en"]} {
  error "the functional constraints do not hold scan_en"
}
set capture_scan_en [dict get $functional "case scan_en"]
set shift_scan_en [expr {!$capture_scan_en}]
foreach {step constraints period} [list shift $top_shift $shift_period capture $top_capture $capture_period] {
  foreach key {"case scan_en" "input scan_en"} {
    if {[dict exists $constraints $key] != ($key eq "input scan_en")} {
      error "the top's $step constraints do not time scan_en from its port"
    }
  }
  set setup_cycles [expr {[dict exists $constraints "multicycle scan_en"] ? [dict get $constraints "multicycle scan_en"] : 1}]
  set hold_cycles [expr {[dict exists $constraints "hold multicycle scan_en"] ? [dict get $constraints "hold multicycle scan_en"] : 0}]
  dict set scan_enable_before $step [expr {$setup_cycles * $period - [dict get $constraints "input scan_en"]}]
  dict set scan_enable_after $step [expr {($hold_cycles - $setup_cycles + 1) * $period}]
}
set scan_enable_settle [tcl::mathfunc::max {*}[dict values $scan_enable_before]]

# CHAIN DEFINITIONS
proc database_stamp {path} {
  return "$path, [clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
}

set file [open $definitions w]
puts $file "# Scan chains of $level, written by scripts/test/chain_file.tcl from [database_stamp $database]"
puts $file "#"
puts $file "# chain INDEX SCAN_IN SCAN_OUT LENGTH LOCKUPS PARITY BUFFERS"
if {$level eq "tcc_top"} {
  puts $file "#   the chip-level chain from SCAN_IN to SCAN_OUT, through chain INDEX of u_port0 to u_port3 and then"
  puts $file "#   the top's own segment; LENGTH counts its flip-flops and LOCKUPS its lockup latches at both levels"
  puts $file "#   BUFFERS counts the buffers of the top's netlist on the chain, and the partitions' definitions their own"
} else {
  puts $file "#   LENGTH counts flip-flops and LOCKUPS lockup latches; BUFFERS counts the buffers on the chain's links"
}
puts $file "#   PARITY 1: a bit leaves SCAN_OUT inverted, LENGTH shifts after it entered at SCAN_IN"
if {$level eq "tcc_top"} {
  puts $file "# segment OWNER CHAIN FIRST LAST ENTRY EXIT"
  puts $file "#   partition OWNER's own chain CHAIN, or the top's segment (OWNER tcc_top), holds chip positions FIRST"
  puts $file "#   to LAST, entered at pin ENTRY and left at EXIT; a partition's cells are listed in its own definitions"
}
puts $file "# POSITION INSTANCE MASTER CLOCK EDGE LOAD UNLOAD"
puts $file "#   POSITION counts flip-flops from SCAN_IN; each stores its SI and drives QN, so each inverts"
puts $file "#   CLOCK is the clock port and EDGE the edge of that port on which the flip-flop takes its input"
puts $file "#   LOAD 1: the flip-flop stores the inverse of the bit shifted in at SCAN_IN"
puts $file "#   UNLOAD 1: SCAN_OUT shows the inverse of the bit that the flip-flop stores"
puts $file "#   INSTANCE is the netlist name without its escape"
puts $file "# lockup INSTANCE MASTER CLOCK OPEN"
puts $file "#   a latch between the cells around it, transparent while CLOCK is at level OPEN; it does not invert"
puts $file "# gate INSTANCE MASTER ENABLE LEVEL"
puts $file "#   passes the chain while port ENABLE is at LEVEL and holds it at 0 otherwise"
puts $file "# inverter INSTANCE MASTER"
puts $file "#   an inverter on a link, counted in LOAD, UNLOAD and PARITY"
puts $file "# unscanned INSTANCE MASTER CLOCK EDGE"
puts $file "#   a flip-flop or latch on no chain"
puts $file "#"
puts $file "# procedure STEP NAME VALUE ..."
puts $file "#   setup: ports held for the whole test; every other data input is held at 0"
puts $file "#   shift: scan_en at its value, and CLOCKS pulse together at PERIOD"
puts $file "#   capture: scan_en at its value, then one or more pulses of CLOCKS at PERIOD, the other clocks low"
puts $file "#   rst_core_n: set by the pattern during the load, and held from SETTLE before the first capture pulse"
puts $file "#   until scan_en returns to its shift value"
puts $file "#   scan_en: changes only while every clock is low, at least SETTLE before the next rise of any clock,"
puts $file "#   and at least AFTER_SHIFT after the last rise of a shift pulse or AFTER_CAPTURE after that of a capture pulse"
puts $file "#   Each pattern is loaded by shift, captured, and unloaded by the shift that loads the next one"
if {$level ne "tcc_top"} {
  puts $file "#   The partition's pins are driven as the top drives them under its own procedure"
}
puts $file "# waveform STEP CLOCK PERIOD RISE FALL"
puts $file "#   times in ns within one cycle of the tester; a clock stays low outside its pulses"
puts $file "# window shift INPUT_BY OUTPUT_FROM"
puts $file "#   scan_in changes at most INPUT_BY after the rise, and scan_out is valid from OUTPUT_FROM after it"
puts $file "#   until the next rise, as the top's shift constraints time them"
puts $file [format "# procedure setup %s" [join $setup " "]]
puts $file [format "# procedure shift scan_en %d clocks %s period %.3f" $shift_scan_en [join $shift_clocks ,] $shift_period]
puts $file [format "# procedure capture scan_en %d clocks clk_core period %.3f" $capture_scan_en $capture_period]
puts $file [format "# procedure rst_core_n settle %.3f" $settle]
puts $file [format "# procedure scan_en settle %.3f after_shift %.3f after_capture %.3f" $scan_enable_settle \
  [dict get $scan_enable_after shift] [dict get $scan_enable_after capture]]
foreach clock $shift_clocks {
  puts $file [format "# waveform shift %s %.3f 0.000 %.3f" $clock $shift_period [expr {$shift_period / 2}]]
}
puts $file [format "# waveform capture clk_core %.3f 0.000 %.3f" $capture_period [expr {$capture_period / 2}]]
puts $file [format "# window shift %.3f %.3f" $input_by $output_by]

# Inversions are counted along the chain: each flip-flop, each inverter on a
# link and each partition chain of odd parity.
if {$level eq "tcc_top"} {
  set partition_chains [read_partition_chains $::env(TCC_PORT_CHAINS)]
}
set summary {}
dict for {index chain} $chains {
  lassign $chain segments links
  set rows {}
  set position 0
  set lockups 0
  set buffers 0
  set inverted 0
  set link_number 0
  foreach segment $segments {
    lassign $segment owner chain_index entry elements
    if {$owner ne $level} {
      lassign [dict get $partition_chains $chain_index] length partition_lockups parity
      lassign [lindex $links $link_number] link_buffers link_inverters
      incr link_number
      incr buffers $link_buffers
      incr inverted [llength $link_inverters]
      foreach inverter $link_inverters {
        lappend rows [list inverter [plain_name [[lindex $inverter 0] getName]] [lindex $inverter 1]]
      }
      lappend rows [list segment $owner $chain_index [expr {$position + 1}] [expr {$position + $length}] \
        [string map [list /scan_out /scan_in] $owner/scan_out\[$index\]] $owner/scan_out\[$index\]]
      incr position $length
      incr lockups $partition_lockups
      incr inverted $parity
      continue
    }
    set exit "scan_out\[$index\]"
    set own_start $position
    if {$level eq "tcc_top"} {
      lappend rows [list segment $owner $chain_index [expr {$position + 1}] LAST $entry $exit]
    }
    foreach element $elements {
      lassign $element kind inst link clock edge
      lassign $link link_buffers link_inverters link_gates
      incr buffers $link_buffers
      foreach gate $link_gates {
        lappend rows [list gate [plain_name [[lindex $gate 0] getName]] [lindex $gate 1] scan_en [lindex $gate 2]]
      }
      foreach inverter $link_inverters {
        lappend rows [list inverter [plain_name [[lindex $inverter 0] getName]] [lindex $inverter 1]]
        incr inverted
      }
      set name [plain_name [$inst getName]]
      if {$kind eq "lockup"} {
        lappend rows [list lockup $name [master_of $inst] $clock $edge]
        incr lockups
      } else {
        incr position
        lappend rows [list flop $position $name [master_of $inst] $clock $edge [expr {$inverted % 2}]]
        incr inverted
      }
    }
    lassign [lindex $links end] link_buffers link_inverters link_gates
    incr buffers $link_buffers
    foreach gate $link_gates {
      lappend rows [list gate [plain_name [[lindex $gate 0] getName]] [lindex $gate 1] scan_en [lindex $gate 2]]
    }
    foreach inverter $link_inverters {
      lappend rows [list inverter [plain_name [[lindex $inverter 0] getName]] [lindex $inverter 1]]
      incr inverted
    }
  }

  # UNLOAD is the parity of every inversion after the flop's store, its own
  # QN included
  set total $inverted
  puts $file ""
  puts $file "chain $index scan_in\[$index\] scan_out\[$index\] $position $lockups [expr {$total % 2}] $buffers"
  foreach row $rows {
    switch [lindex $row 0] {
      flop {
        lassign $row - number name master clock edge load
        puts $file "$number $name $master $clock $edge $load [expr {($total - $load) % 2}]"
      }
      segment {
        puts $file [join [lmap word $row {expr {$word eq "LAST" ? $position : $word}}] " "]
      }
      default {
        puts $file [join $row " "]
      }
    }
  }
  lappend summary $index $position [expr {$position - $own_start}] $lockups [expr {$total % 2}] $buffers
}

if {[llength $unscanned] > 0} {
  puts $file ""
}
foreach entry [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unscanned] {
  lassign $entry inst clock edge
  puts $file "unscanned [plain_name [$inst getName]] [master_of $inst] $clock $edge"
}
close $file

# SUMMARY
set labels [expr {$level eq "tcc_top" ? {length 1 "top segment length" 2} : {length 1}}]
foreach {index length own lockups parity buffers} $summary {
  set segment [expr {$level eq "tcc_top" ? ", top segment $own" : ""}]
  puts "chain $index length $length$segment, lockups $lockups, parity $parity, buffers $buffers"
}
foreach {label field} $labels {
  set lengths [lmap {index length own lockups parity buffers} $summary {expr {$field == 1 ? $length : $own}}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts [format "%s %d to %d, spread %.2f%%" $label $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]
}
puts "[llength $unscanned] flip-flops and latches off the chains"
puts "wrote $definitions"
