# CLOCK STRUCTURE
# clk_core enters at the middle of the south edge, below the four partition
# clock pins, which sit at the middle of each partition's south edge. The
# partitions hang on a trunk of their own: a root buffer beside the port, a
# buffer in each channel, and in each channel a tap that drives the pin. The
# trunk reaches the lower channels first, so their taps wait behind delay
# buffers spread along the channel at the trunk's own spacing, which makes
# each branch the same cells and about the same wire. Tap sizes then balance
# the four pins at both corners.
#
# The top's own registers, clock gates and lockup latches get the tree
# builder's tree from the same port, which balances the gated branches
# against the free ones. Each partition's timing view gives the latency inside
# it, and the top's registers are clocked that much after the partition pins,
# so that the flops on both sides of a partition port see the same edge.
# Delay buffers at the root of whichever side is early make up the rest.
#
# The log macros' clock pins are taken off before the tree is built, so that
# they are not clocked early on a macro tree, and each then gets a buffer of
# its own on the register tree, beside a leaf buffer whose registers are
# clocked near the mean.
#
# hclk and tck enter beside clk_core on the south edge and serve only the
# strip. They get the tree builder's trees.

source flow/tcc_top/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/scan.tcl
source flow/lib/route.tcl
source flow/lib/top.tcl
set_thread_count 6

read_views $macros
read_partition $partition $partition_dir
open_stage $stage_dir/4_scan.odb $sdc_file
set block [ord::get_db_block]
set report $stage_dir/5_cts.rpt
file delete $report
set log_macro fakeram7_256x256
set clock_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L

# PARTITION LATENCY
# A view written before the partition has its tree carries an ideal clock in
# its arcs, and shows it by a minimum clock tree path of zero. Its latency is
# then taken as zero.
set partition_latency [dict create]
foreach corner {slow fast} {
  lassign [view_clock_tree $partition_dir/${partition}_$corner.lib $clock_port] earliest latest
  set mean [expr {$earliest == 0 ? 0.0 : ($earliest + $latest) / 2.0}]
  dict set partition_latency $corner $mean
  append_report $report [format "partition view %s: clock tree path min %.1f max %.1f ps, latency taken %.1f ps" \
    $corner $earliest $latest $mean]
}

# MACRO CLOCK PINS OFF
set root_net [[$block findBTerm $clock_port] getNet]
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_macros $partition]]
foreach inst $partitions {
  [$inst findITerm $clock_port] disconnect
}
set log_macros [find_macros $log_macro]
foreach inst $log_macros {
  [$inst findITerm clk] disconnect
}

# LOCKUP LATCHES OFF
# A lockup latch should see the edge of the register that feeds it. Left to
# the tree builder, the two tck latches in the channels shared one long branch
# of their own, and one saw 72.9 ps of clock slew at TT against the limit of
# 60 ps (run T4). Their clock pins are taken off here, and each is joined
# after the tree to the leaf net of the register ahead of it in its chain.
set lockups {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    lappend lockups [list $inst [$clock_pin getNet]]
    $clock_pin disconnect
  }
}

# REGISTER TREES
set_routing_layers -clock M4-M7 -signal M2-M7
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]

# CLOCK WIRE ESTIMATE
# The tree is built on M5's figures, but its long nets are routed higher and
# came out faster. On run T16's routed top, register clock arrivals estimated
# with M6's figures from the extraction correlation put 967 of 1,010 leaves
# within 10 ps of the extraction (relative to the mean), against 922 with
# M5's, and the widest miss at 58 ps instead of 89 ps. The balancing below
# uses M6's figures.
set handle [open flow/tcc_top/layer_rc.tcl]
if {![regexp {set_layer_rc -layer M6 -resistance (\S+) -capacitance (\S+)} [read $handle] - resistance capacitance]} {
  error "flow/tcc_top/layer_rc.tcl gives no figures for M6"
}
close $handle
set_wire_rc -clock -resistance $resistance -capacitance $capacitance
estimate_parasitics -placement

# FAR SINKS
# The tree builder can hang a register far from its leaf buffer: on run T9,
# tap_tdo, which stands by its port on the south edge, was clocked over
# 111.6 um of wire with eight TAP flops near y = 112 um, and sign-off read
# 86.7 ps of clock slew at its pin at TT against 60 ps. The placement
# estimate of that tree at TT read 92.3 ps there and 81 to 82 ps at six
# u_tap.dr_q flops 86 to 91 um from their leaf, the only register clock pins
# over 55 ps. Every register more than far_sink_distance from the buffer that
# clocks it gets a buffer of its own kind halfway there, one for all such
# registers of one leaf, ahead of the balancing below, which sees the latency
# it adds. On run T9's tree this left no register clock pin over 55 ps at TT
# in the placement estimate (scratch probe).
#
# A far register hangs instead on the nearest leaf of its own branch within
# half that distance, where there is one. On run T16's tree a free register
# in the channel between ports 1 and 2 hung on a leaf in the channel below,
# 90 um away, and behind its far-sink buffer was clocked 51 ps after the
# registers' mean at the fast corner, with a leaf of its branch 35 um away
# (scratch run of the clock stage).
set far_sink_distance 80.0
set leaf_nets {}
set far_candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set input [[$driver getInst] findITerm A]
  if {[catch {clock_source $input} source]} {
    continue
  }
  set gate [clock_gate_of $input]
  set branch $source/[expr {$gate eq "" ? "" : [$gate getName]}]
  lassign [$driver getAvgXY] found driver_x driver_y
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    incr registers
    lassign [$iterm getAvgXY] found x y
    if {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0 > $far_sink_distance} {
      lappend far_candidates [list $iterm $net $branch]
    }
  }
  if {$registers > 0} {
    lappend leaf_nets [list $net $driver_x $driver_y $branch]
  }
}
set far_sinks [dict create]
set rehung 0
foreach candidate $far_candidates {
  lassign $candidate iterm net branch
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set nearest_distance [expr {$far_sink_distance / 2.0}]
  foreach leaf $leaf_nets {
    lassign $leaf leaf_net leaf_x leaf_y leaf_branch
    set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / 1000.0}]
    if {$leaf_branch eq $branch && $leaf_net ne $net && $distance < $nearest_distance} {
      set nearest $leaf_net
      set nearest_distance $distance
    }
  }
  if {$nearest ne ""} {
    $iterm disconnect
    $iterm connect $nearest
    append_report $report [format "far sink %s moved from %s to %s, %.1f um away" \
      [[$iterm getInst] getName] [$net getName] [$nearest getName] $nearest_distance]
    incr rehung
  } else {
    dict lappend far_sinks [$net getName] $iterm
  }
}
set far_count 0
dict for {name iterms} $far_sinks {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  set middle [list [expr {($driver_x + $sum_x / $count) / 2000.0}] [expr {($driver_y + $sum_y / $count) / 2000.0}]]
  set buffer [add_clock_buffer clk_far_sink_$far_count [[[$driver getInst] getMaster] getName] $net $middle]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect [output_net $buffer]
  }
  puts "far sinks: [llength $iterms] registers of $name behind [$buffer getName]"
  incr far_count
}

# GATE DRIVERS
# A clock gate drives the first buffer of its own tree, which the tree
# builder puts in the middle of the gate's registers. On run T16 gate
# _37766_, whose 402 MBIST result registers lie in three channels and the
# strip, drove 84 um of wire from an ICGx1 at 252 ps of slew on the estimate
# and 187 ps on the extraction, and its registers were clocked 65 to 89 ps
# earlier than estimated, where other branches moved by 10 ps or less. A
# gate whose loads are more than gate_drive_distance away gets a tree buffer
# beside its output, which drives that wire instead.
set gate_drive_distance 20.0
set gate_drivers {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$output getAvgXY] found gate_x gate_y
  set farthest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set farthest [expr {max($farthest, (abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0)}]
    }
  }
  if {$farthest > $gate_drive_distance} {
    set name clk_gate_drive[$inst getName]
    set buffer [add_clock_buffer $name $clock_buffer $net \
      [list [expr {$gate_x / 1000.0 + 2.0}] [expr {$gate_y / 1000.0}]]]
    move_loads $net [output_net $buffer] [list $name]
    lappend gate_drivers $buffer
    append_report $report [format "gate %s drives loads up to %.1f um away through %s" [$inst getName] $farthest $name]
  }
}
detailed_placement
estimate_parasitics -placement

# LEAF BUFFERS
# A leaf buffer drives no other clock cell, so a delay ahead of it moves its
# own registers alone. The tree builder's dummy loads, inverters whose output
# drives nothing, do not count, and the registers behind a far-sink buffer
# count with the leaf ahead of it.
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

proc drives_only_sinks {inst} {
  foreach iterm [[output_net $inst] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG|HB)} [[$load getMaster] getName]]
        && ![dummy_load $load] && ![string match clk_far_sink_* [$load getName]]} {
      return 0
    }
  }
  return 1
}

proc leaf_latencies {clock} {
  set sums [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver ne "" && [string match clk_far_sink_* [[$driver getInst] getName]]} {
      set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || ![drives_only_sinks [$driver getInst]]} {
      continue
    }
    dict lappend sums [[$driver getInst] getName] \
      [list [sta::time_sta_ui [dict get $corners slow]] [sta::time_sta_ui [dict get $corners fast]]]
  }
  return [dict map {key values} $sums {
    set count [llength $values]
    list [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]] / $count}] \
      [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 1}]] / $count}] $count
  }]
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# The count of delay buffers that brings a leaf closest to its target at the
# worse corner, if it is farther than the tolerance and one gains 3 ps
proc delay_count {gap_slow gap_fast step_slow step_fast tolerance} {
  set best [expr {max(abs($gap_slow), abs($gap_fast))}]
  set count 0
  if {$best <= $tolerance} {
    return 0
  }
  for {set n 1} {$n <= 8} {incr n} {
    set miss [expr {max(abs($gap_slow + $n * $step_slow), abs($gap_fast + $n * $step_fast))}]
    if {$miss < $best - 3.0} {
      set best $miss
      set count $n
    }
  }
  return $count
}

# Mean delay of one buffer at each corner over the leaves just delayed,
# given as {count slow fast} before the delay, or the steps given
proc measured_steps {added now step_slow step_fast} {
  set slow_steps {}
  set fast_steps {}
  dict for {leaf entry} $added {
    lassign $entry count slow fast
    lappend slow_steps [expr {([lindex [dict get $now $leaf] 0] - $slow) / $count}]
    lappend fast_steps [expr {([lindex [dict get $now $leaf] 1] - $fast) / $count}]
  }
  if {[llength $slow_steps] == 0} {
    return [list $step_slow $step_fast]
  }
  return [list [expr {max(5.0, [tcl::mathop::+ {*}$slow_steps] / [llength $slow_steps])}] \
    [expr {max(3.0, [tcl::mathop::+ {*}$fast_steps] / [llength $fast_steps])}]]
}

# LEAVES WITHIN A BRANCH
# The tree that the tree builder gives one clock gate can reach its leaves
# over very different wire: on run T16 the 402 MBIST result registers behind
# _37766_, in three channels and the strip, were clocked from 79 ps before to
# 50 ps after the registers' mean. Before the gates are balanced against
# each other, each leaf buffer that is early against the 90th percentile of
# its branch's leaves gets delay buffers ahead of it, as many as leave the
# smaller miss at the worse corner. Raising every leaf to its branch's latest
# instead took 1,094 delay buffers against 513 on scratch runs of this stage,
# with 82 ps more latency and the same window within 3 ps.
set leaf_tolerance 15.0
set branch_target 0.9
set branch_leaf_delays {}
set step_slow 22.0
set step_fast 14.5
foreach pass {1 2} {
  set branches [dict create]
  dict for {leaf values} [leaf_latencies $clock_port] {
    set gate [clock_gate_of [[$block findInst $leaf] findITerm A]]
    dict set branches [expr {$gate eq "" ? "free" : [$gate getName]}] $leaf $values
  }
  set added [dict create]
  dict for {branch members} $branches {
    if {[dict size $members] < 2} {
      continue
    }
    set target_slow [quantile [lmap {leaf values} $members {lindex $values 0}] $branch_target]
    set target_fast [quantile [lmap {leaf values} $members {lindex $values 1}] $branch_target]
    dict for {leaf values} $members {
      lassign $values slow fast
      set count [delay_count [expr {$slow - $target_slow}] [expr {$fast - $target_fast}] $step_slow $step_fast $leaf_tolerance]
      if {$count > 0} {
        lappend branch_leaf_delays {*}[delay_pin [[$block findInst $leaf] findITerm A] \
          clk_leaf_wait_[string map {. _} $leaf] $delay_buffer $count]
        dict set added $leaf [list $count $slow $fast]
      }
    }
  }
  estimate_parasitics -placement
  lassign [measured_steps $added [leaf_latencies $clock_port] $step_slow $step_fast] step_slow step_fast
  append_report $report [format "leaves within a branch, pass %d: %d delayed, step %.1f ps slow, %.1f ps fast" \
    $pass [dict size $added] $step_slow $step_fast]
}
append_report $report "leaf delay buffers within branches [llength $branch_leaf_delays]"

# GATED BRANCHES
# The tree builder leaves the registers behind different clock gates up to
# 50 ps apart, which scan chains that pass from one gate to the next turn
# into hold misses. Each gate whose registers are clocked early gets delay
# buffers ahead of its clock pin, as many as bring its registers' mean
# closest to the free registers' mean at the worse corner, in two passes, the
# second with the step that the first showed.
set gate_delays {}
set gate_tolerance 5.0
set before [gate_latencies $clock_port]
lassign [dict get $before free] free_slow free_fast
set step_slow 22.0
set step_fast 12.0
foreach pass {1 2} {
  set groups [gate_latencies $clock_port]
  set added [dict create]
  dict for {gate values} $groups {
    if {$gate eq "free"} {
      continue
    }
    lassign $values slow fast
    set count [delay_count [expr {$slow - $free_slow}] [expr {$fast - $free_fast}] $step_slow $step_fast $gate_tolerance]
    if {$count > 0} {
      set inst [$block findInst $gate]
      lappend gate_delays {*}[delay_pin [$inst findITerm CLK] clk_gate_wait$gate $delay_buffer $count]
      dict set added $gate [list $count $slow $fast]
    }
  }
  estimate_parasitics -placement
  lassign [measured_steps $added [gate_latencies $clock_port] $step_slow $step_fast] step_slow step_fast
}
foreach {label groups} [list before $before after [gate_latencies $clock_port]] {
  set slows {}
  set fasts {}
  dict for {gate values} $groups {
    if {$gate ne "free"} {
      lappend slows [lindex $values 0]
      lappend fasts [lindex $values 1]
    }
  }
  append_report $report [format "clock gates %s balancing: %d gates, register means %.1f to %.1f ps slow, %.1f to %.1f ps fast, free registers %.1f ps slow, %.1f ps fast" \
    $label [llength $slows] [tcl::mathfunc::min {*}$slows] [tcl::mathfunc::max {*}$slows] \
    [tcl::mathfunc::min {*}$fasts] [tcl::mathfunc::max {*}$fasts] {*}[lrange [dict get $groups free] 0 1]]
}
append_report $report "gate delay buffers [llength $gate_delays]"

# TCK LEAVES
# The tree builder leaves the TAP's data register, which runs through the
# channels between the partitions, on leaves from 324 to 421 ps at SS (run
# T2), and its own shift path then misses hold by up to 73 ps. Each leaf
# buffer of tck whose registers are early gets delay buffers ahead of its
# input, up to the 90th percentile of the leaves' means at each corner: whole
# nominal steps first, then the count that leaves the smaller miss at the
# worse corner, with the step just seen.
set leaf_delays {}
set leaves [leaf_latencies tck]
set leaf_target_slow [quantile [lmap {leaf values} $leaves {lindex $values 0}] 0.9]
set leaf_target_fast [quantile [lmap {leaf values} $leaves {lindex $values 1}] 0.9]
set step_slow 22.0
set step_fast 14.5
foreach pass {1 2} {
  set groups [leaf_latencies tck]
  set added [dict create]
  dict for {leaf values} $groups {
    lassign $values slow fast
    set gap_slow [expr {$leaf_target_slow - $slow}]
    set gap_fast [expr {$leaf_target_fast - $fast}]
    if {$pass == 1} {
      set count [expr {int(floor(min($gap_slow / $step_slow, $gap_fast / $step_fast)))}]
    } else {
      set count 0
      set best [expr {max(abs($gap_slow), abs($gap_fast))}]
      for {set n 1} {$n <= 3} {incr n} {
        set miss [expr {max(abs($gap_slow - $n * $step_slow), abs($gap_fast - $n * $step_fast))}]
        if {$miss < $best - 1.0} {
          set best $miss
          set count $n
        }
      }
    }
    if {$count > 0} {
      set inst [$block findInst $leaf]
      lappend leaf_delays {*}[delay_pin [$inst findITerm A] clk_leaf_wait_[string map {. _} $leaf] $delay_buffer $count]
      dict set added $leaf $count
    }
  }
  estimate_parasitics -placement
  set now [leaf_latencies tck]
  set slow_steps {}
  set fast_steps {}
  dict for {leaf count} $added {
    lappend slow_steps [expr {([lindex [dict get $now $leaf] 0] - [lindex [dict get $groups $leaf] 0]) / $count}]
    lappend fast_steps [expr {([lindex [dict get $now $leaf] 1] - [lindex [dict get $groups $leaf] 1]) / $count}]
  }
  if {[llength $slow_steps] > 0} {
    set step_slow [expr {max(5.0, [tcl::mathop::+ {*}$slow_steps] / [llength $slow_steps])}]
    set step_fast [expr {max(3.0, [tcl::mathop::+ {*}$fast_steps] / [llength $fast_steps])}]
  }
}
foreach {label groups} [list before $leaves after [leaf_latencies tck]] {
  set slows [lmap {leaf values} $groups {lindex $values 0}]
  set fasts [lmap {leaf values} $groups {lindex $values 1}]
  append_report $report [format "tck leaves %s balancing: %d leaves, means %.1f to %.1f ps slow, %.1f to %.1f ps fast" \
    $label [llength $slows] [tcl::mathfunc::min {*}$slows] [tcl::mathfunc::max {*}$slows] \
    [tcl::mathfunc::min {*}$fasts] [tcl::mathfunc::max {*}$fasts]]
}
append_report $report [format "tck leaf delay buffers %d, target %.1f ps slow, %.1f ps fast" [llength $leaf_delays] \
  $leaf_target_slow $leaf_target_fast]

# LATE SUBTREES
# Wire is as slow at the fast corner as at the slow one, so leaves at the
# end of long wires run later against the mean at the fast corner, and no
# delay elsewhere in their branch helps: on run T16 the free leaves in the
# east of the channel between ports 1 and 2, 92 um above their buffer in
# the channel below, extracted 99 ps after the mean at the fast corner, 19 ps
# later than their estimate with M6's figures. Every leaf more than late_limit after the mean at
# either corner keeps its path from the tree's top, and at each cell of that
# path the other loads go behind a tree buffer, which clocks every other
# register one buffer later. This repeats while a late leaf remains, at
# most late_rounds times.
set late_limit 20.0
set late_rounds 3

proc register_means {clock} {
  set groups [register_latencies $clock]
  return [list [lindex [dict get $groups slow,all] 1] [lindex [dict get $groups fast,all] 1]]
}

proc clock_input {inst} {
  set pin [$inst findITerm A]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK]
  }
  return $pin
}

proc clock_output {inst} {
  set pin [$inst findITerm Y]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm GCLK]
  }
  return $pin
}

proc report_register_extremes {report label clock} {
  set groups [register_latencies $clock]
  foreach corner {slow fast} {
    lassign [dict get $groups $corner,all] low mean high count
    append_report $report [format "%s registers %s, %s: %.1f to %+.1f ps from the mean of %.1f ps" \
      $clock $label $corner [expr {$low - $mean}] [expr {$high - $mean}] $mean]
  }
}

set late_buffers {}
for {set round 1} {$round <= $late_rounds} {incr round} {
  lassign [register_means $clock_port] mean_slow mean_fast
  set late {}
  dict for {leaf values} [leaf_latencies $clock_port] {
    lassign $values slow fast
    if {$slow - $mean_slow > $late_limit || $fast - $mean_fast > $late_limit} {
      lappend late $leaf
      append_report $report [format "late subtrees, round %d: %s %+.1f ps slow, %+.1f ps fast" \
        $round $leaf [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}]]
    }
  }
  if {[llength $late] == 0} {
    break
  }

  # The path stops below the tree's top, whose input is the clock port
  set path {}
  foreach leaf $late {
    set inst [$block findInst $leaf]
    while {1} {
      set net [[clock_input $inst] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        break
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[$inst getName] in $path} {
        break
      }
      lappend path [$inst getName]
    }
  }
  set kept [list {*}$path {*}$late]
  foreach name $path {
    set inst [$block findInst $name]
    set net [[clock_output $inst] getNet]
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $kept} {
        incr others
      }
    }
    if {$others == 0} {
      continue
    }
    set buffer_name clk_late_wait_[string map {. _} $name]_$round
    lassign [pin_xy [clock_output $inst]] x y
    set buffer [add_clock_buffer $buffer_name $clock_buffer $net \
      [list [expr {[ord::dbu_to_microns $x] + 2.0}] [ord::dbu_to_microns $y]]]
    move_loads $net [output_net $buffer] [list {*}$kept $buffer_name]
    lappend late_buffers $buffer
  }
  detailed_placement
  estimate_parasitics -placement
}
report_register_extremes $report "after the late subtrees" $clock_port
append_report $report "late subtree buffers [llength $late_buffers]"

# REGISTER LEAVES
# In capture, scan_en reaches every clk_core register, and sign-off holds
# each one to within 5% of the period of their mean at every corner. Leaves
# can still lie outside after the balancing above, where their own wire is
# long: wire is as slow at the fast corner as at the slow one, and on run
# T16 the free leaves in the east of the channel between ports 1 and 2 were
# clocked 60 ps after the mean at the fast corner. Each leaf buffer whose registers are more than leaf_tolerance from the mean
# at either corner takes whichever move brings the worse corner closest:
# delay buffers ahead of it, or its input moved to an earlier buffer of the
# same branch (behind the same clock gate, or behind none) within
# rehook_distance. A move that reads worse on the next estimate is undone.
set rehook_distance 60.0
set window [expr {0.05 * [get_property [get_clocks $clock_port] period]}]

# Buffers and gates of a clock's tree that drive other clock cells, as
# {output_iterm context} by instance name, where the context is the clock
# gate in front of them, or the gate itself
proc tree_drivers {clock} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
      set output [$inst findITerm GCLK]
      set context [$inst getName]
    } elseif {[string match BUF* $master] && ![string match clk_*_wait* [$inst getName]]} {
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
      set gate [clock_gate_of $input]
      set context [expr {$gate eq "" ? "" : [$gate getName]}]
    } else {
      continue
    }
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" || [$input getNet] eq "NULL"
        || [catch {clock_source $input} source] || $source ne $clock} {
      continue
    }
    if {[string match BUF* $master] && [drives_only_sinks $inst]} {
      continue
    }
    dict set found [$inst getName] [list $output $context]
  }
  return $found
}

proc leaf_miss {slow fast} {
  return [expr {max(abs($slow), abs($fast))}]
}

set register_leaf_delays {}
set rehooks 0
report_register_extremes $report "before the leaf balancing" $clock_port
foreach pass {1 2 3} {
  lassign [register_means $clock_port] mean_slow mean_fast
  set leaves [leaf_latencies $clock_port]
  set drivers [tree_drivers $clock_port]
  set driver_times [dict create]
  dict for {name entry} $drivers {
    lassign $entry output context
    set pin [get_pins $name/[[$output getMTerm] getName]]
    dict set driver_times $name [list [vertex_latency $pin $clock_port slow] [vertex_latency $pin $clock_port fast]]
  }
  set added [dict create]
  set moved [dict create]
  dict for {leaf values} $leaves {
    lassign $values slow fast
    set gap_slow [expr {$slow - $mean_slow}]
    set gap_fast [expr {$fast - $mean_fast}]
    set best [leaf_miss $gap_slow $gap_fast]
    if {$best <= $leaf_tolerance} {
      continue
    }
    set choice ""
    set count [delay_count $gap_slow $gap_fast $step_slow $step_fast $leaf_tolerance]
    if {$count > 0} {
      set best [leaf_miss [expr {$gap_slow + $count * $step_slow}] [expr {$gap_fast + $count * $step_fast}]]
      set choice [list delay $count]
    }
    set inst [$block findInst $leaf]
    set input [$inst findITerm A]
    set gate [clock_gate_of $input]
    set context [expr {$gate eq "" ? "" : [$gate getName]}]
    lassign [pin_xy $input] leaf_x leaf_y
    set input_slow [pin_latency $leaf/A $clock_port slow]
    set input_fast [pin_latency $leaf/A $clock_port fast]
    set old_driver [[net_driver [$input getNet]] getInst]
    dict for {name entry} $drivers {
      lassign $entry output driver_context
      if {$driver_context ne $context || $name eq [$old_driver getName]} {
        continue
      }
      lassign [pin_xy $output] x y
      set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / 1000.0}]
      if {$distance > $rehook_distance} {
        continue
      }
      lassign [dict get $driver_times $name] out_slow out_fast
      set miss [leaf_miss [expr {$gap_slow - $input_slow + $out_slow + 0.3 * $distance}] \
        [expr {$gap_fast - $input_fast + $out_fast + 0.2 * $distance}]]
      if {$miss < $best - 3.0} {
        set best $miss
        set choice [list move $name]
      }
    }
    switch [lindex $choice 0] {
      delay {
        set count [lindex $choice 1]
        lappend register_leaf_delays {*}[delay_pin $input clk_leaf_wait_[string map {. _} $leaf] $delay_buffer $count]
        dict set added $leaf [list $count $slow $fast]
      }
      move {
        set old_net [$input getNet]
        $input disconnect
        $input connect [[lindex [dict get $drivers [lindex $choice 1]] 0] getNet]
        dict set moved $leaf [list $old_net [leaf_miss $gap_slow $gap_fast]]
      }
    }
  }
  estimate_parasitics -placement

  # Undo the moves that did not pay
  lassign [register_means $clock_port] mean_slow mean_fast
  set now [leaf_latencies $clock_port]
  set undone 0
  dict for {leaf entry} $moved {
    lassign $entry old_net miss_before
    lassign [dict get $now $leaf] slow fast
    if {[leaf_miss [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}]] >= $miss_before} {
      set input [[$block findInst $leaf] findITerm A]
      $input disconnect
      $input connect $old_net
      incr undone
    } else {
      incr rehooks
    }
  }
  if {$undone > 0} {
    estimate_parasitics -placement
    set now [leaf_latencies $clock_port]
  }
  lassign [measured_steps $added $now $step_slow $step_fast] step_slow step_fast
  append_report $report [format "register leaves pass %d: %d delayed, %d moved, %d moves undone, step %.1f ps slow, %.1f ps fast" \
    $pass [dict size $added] [dict size $moved] $undone $step_slow $step_fast]
}

report_register_extremes $report "after the leaf balancing" $clock_port
append_report $report [format "register leaf delay buffers %d, leaves moved %d, window %.1f ps" \
  [llength $register_leaf_delays] $rehooks $window]

# COMMON ROOT
# The port's driver sees one buffer, which then feeds the register tree and
# the partition trunk alike. Their delays then add up as their own cells say,
# whatever the port drives.
set common_root [add_clock_buffer clk_core_root $clock_buffer $root_net \
  [list [ord::dbu_to_microns [lindex [port_xy $clock_port] 0]] \
    [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 1.0}]]]
move_loads $root_net [output_net $common_root] [list [$common_root getName]]
set root_net [output_net $common_root]

# LOG MACROS
# A log macro needs 55 ps of hold at its inputs, while its registers launch
# about 30 ps of clock-to-Q and wire after their edge at the fast corner. Its
# clock pin is therefore set about 50 ps (30 ps at the fast corner) ahead of
# the registers' mean, which costs its inputs nothing of their period. The
# macro gets a buffer of its own beside a buffer of the tree builder whose
# output comes at or before that time near the pin, and delay buffers make up
# the rest. The delay buffers that this stage adds at leaves and gates are no
# siblings: hung on their input nets on run T17, the macros read -5 and -19 ps
# from the mean on this estimate and came out 37 ps after it at the fast
# corner on the first global route, and their inputs took 1,250 hold cells.
set macro_lead_slow 50.0
set macro_lead_fast 30.0
set register_mean [mean_clock_arrival $clock_port slow]
set register_mean_fast [mean_clock_arrival $clock_port fast]
set target_slow [expr {$register_mean - $macro_lead_slow}]
set target_fast [expr {$register_mean_fast - $macro_lead_fast}]
set tree_buffers {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]
      || $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  if {[catch {clock_source [$inst findITerm A]} source] || $source ne $clock_port
      || [behind_clock_gate [$inst findITerm A]]} {
    continue
  }
  lappend tree_buffers [list $inst [pin_latency [$inst getName]/Y $clock_port slow]]
}
set macro_buffers {}
set repeat_length 40.0
foreach inst $log_macros {
  lassign [pin_xy [$inst findITerm clk]] pin_x pin_y
  set ranked {}
  foreach candidate $tree_buffers {
    lassign $candidate buffer arrival
    lassign [pin_xy [$buffer findITerm Y]] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    set estimate [expr {$arrival + $distance / 4.0 + ($distance > $repeat_length ? $step_slow : 0.0)}]
    if {$estimate <= $target_slow} {
      lappend ranked [list [expr {$target_slow - $estimate + $distance / 4.0}] $buffer]
    }
  }
  if {$ranked eq {}} {
    error "no tree buffer reaches [$inst getName]/clk ahead of [format %.1f $target_slow] ps"
  }
  set sibling [lindex [lsort -real -index 0 $ranked] 0 1]
  set source_net [[$sibling findITerm A] getNet]
  set name clk_[string map {. _} [$inst getName]]

  # The buffer stands 2 um from the pin, towards the middle of the strip, or
  # just above the macro where that spot lies inside it. Legalized from
  # inside, macro A's buffer went to the far side of the macro, 35 um away.
  set die_middle [expr {[[$block getDieArea] xMax] / 2}]
  set x [expr {$pin_x + ($pin_x < $die_middle ? 2000 : -2000)}]
  set y $pin_y
  set box [$inst getBBox]
  if {$x > [$box xMin] && $x < [$box xMax]} {
    set y [expr {[$box yMax] + [ord::microns_to_dbu $row_height]}]
  }
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]

  # A far source gets a repeater beside its driver, which then drives the
  # long wire on a net of its own. Hung straight on a tree net 100 um away,
  # macro B's buffer saw a 64 ps input slew on this estimate and 99 ps on the
  # global route, where it came 31 ps later.
  lassign [pin_xy [net_driver $source_net]] driver_x driver_y
  set driver_x [ord::dbu_to_microns $driver_x]
  set driver_y [ord::dbu_to_microns $driver_y]
  if {abs($driver_x - $x) + abs($driver_y - $y) > $repeat_length} {
    set repeater [add_clock_buffer ${name}_repeater $clock_buffer $source_net \
      [list [expr {$driver_x + ($x > $driver_x ? 2.0 : -2.0)}] $driver_y]]
    lappend macro_buffers $repeater
    set source_net [output_net $repeater]
  }
  set buffer [add_clock_buffer $name $clock_buffer $source_net [list $x $y]]
  [$inst findITerm clk] connect [output_net $buffer]
  lappend macro_buffers $buffer

  estimate_parasitics -placement
  set pin_slow [pin_latency [$inst getName]/clk $clock_port slow]
  set pin_fast [pin_latency [$inst getName]/clk $clock_port fast]
  set count [delay_count [expr {$pin_slow - $target_slow}] [expr {$pin_fast - $target_fast}] \
    $step_slow $step_fast 5.0]
  if {$count > 0} {
    lappend macro_buffers {*}[delay_pin [$inst findITerm clk] clk_macro_wait_[string map {. _} [$inst getName]] \
      $delay_buffer $count]
    estimate_parasitics -placement
  }
  append_report $report [format "log macro %s clocked beside %s with %d delay buffers: %.1f ps slow, %.1f ps fast from the mean" \
    [$inst getName] [$sibling getName] $count \
    [expr {[pin_latency [$inst getName]/clk $clock_port slow] - $register_mean}] \
    [expr {[pin_latency [$inst getName]/clk $clock_port fast] - $register_mean_fast}]]
}

# PARTITION TRUNK
set pin_x [ord::dbu_to_microns [lindex [pin_xy [[lindex $partitions 0] findITerm $clock_port]] 0]]
set channels {}
foreach inst $partitions {
  lappend channels [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - $partition_channel / 2.0}]
}
set spacing [expr {[lindex $channels 1] - [lindex $channels 0]}]
lassign [port_xy $clock_port] port_x port_y
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set trunk_root [add_clock_buffer clk_partition_root $clock_buffer $root_net \
  [list [expr {[ord::dbu_to_microns $port_x] + 3.0}] [expr {$core_bottom + 2.0}]]]
set trunk_cells [list $trunk_root]
set branch_cells [dict create]
set driver $trunk_root
set count [llength $partitions]
for {set k 0} {$k < $count} {incr k} {
  set y [lindex $channels $k]
  set trunk [add_clock_buffer clk_partition_trunk_$k $clock_buffer [output_net $driver] [list $pin_x $y]]
  lappend trunk_cells $trunk
  set driver $trunk

  # Delay buffers alternate half a spacing west and east of the pins, so each
  # link has the length of a trunk link
  set feed $trunk
  for {set j 0} {$j < $count - 1 - $k} {incr j} {
    set x [expr {$pin_x + ($j % 2 ? 0.5 : -0.5) * $spacing}]
    set delay [add_clock_buffer clk_partition_delay_${k}_$j $clock_buffer [output_net $feed] [list $x $y]]
    dict lappend branch_cells $k $delay
    set feed $delay
  }
  set tap [add_clock_buffer clk_partition_tap_$k $clock_buffer [output_net $feed] [list [expr {$pin_x + 1.5}] $y]]
  dict lappend branch_cells $k $tap
  [[lindex $partitions $k] findITerm $clock_port] connect [output_net $tap]
}

# The hand-built cells are legalized once and then held, so that later
# legalizing moves only the cells around them
proc hold_in_place {cells} {
  detailed_placement
  foreach inst $cells {
    $inst setPlacementStatus FIRM
  }
  estimate_parasitics -placement
}
hold_in_place [list $common_root {*}$macro_buffers {*}$trunk_cells {*}[concat {*}[dict values $branch_cells]]]

set tap_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
append_report $report [format "partition pins balanced to %.1f ps" [balance_taps $partitions $clock_port $branch_cells $tap_sizes]]

# LATENCY MATCH
# The register tree should reach the top's registers the partition latency
# after the partition pins. Delay buffers go in at the root of the early side,
# as many as neither corner overshoots, until less than one is missing.
proc latency_gap {corner} {
  global clock_port partition_latency partitions
  set pins [partition_latencies $partitions $clock_port $corner]
  set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
  return [expr {[mean_clock_arrival $clock_port $corner] - $pin_mean - [dict get $partition_latency $corner]}]
}

# A positive gap delays the partitions behind the trunk root, a negative one
# the registers behind the port
proc add_delays {gap count} {
  global trunk_root trunk_delays register_delays root_net delay_buffer port_x core_bottom
  for {set k 0} {$k < $count} {incr k} {
    if {$gap > 0} {
      set after [lindex [list $trunk_root {*}$trunk_delays] end]
      set name clk_partition_wait_[llength $trunk_delays]
      lassign [pin_xy [$after findITerm Y]] x y
      set delay [add_clock_buffer $name $delay_buffer [output_net $after] \
        [list [expr {[ord::dbu_to_microns $x] + 1.5}] [ord::dbu_to_microns $y]]]
      move_loads [output_net $after] [output_net $delay] [list $name]
      lappend trunk_delays $delay
    } else {
      set from [expr {[llength $register_delays] ? [output_net [lindex $register_delays end]] : $root_net}]
      set name clk_register_wait_[llength $register_delays]
      set keep [list [$trunk_root getName] $name]
      set x [expr {[ord::dbu_to_microns $port_x] - 3.0 - 1.5 * [llength $register_delays]}]
      set delay [add_clock_buffer $name $delay_buffer $from [list $x [expr {$core_bottom + 2.0}]]]
      move_loads $from [output_net $delay] $keep
      lappend register_delays $delay
    }
  }
  estimate_parasitics -placement
}

set register_delays {}
set trunk_delays {}
proc gaps {} {
  return [list [latency_gap slow] [latency_gap fast]]
}
set start_gaps [gaps]
lassign $start_gaps slow_gap fast_gap
append_report $report [format "registers less partition pins less partition latency: %.1f ps slow, %.1f ps fast" \
  $slow_gap $fast_gap]

# One buffer first gives the step at each corner. The first one also takes
# the load off the port, so each batch after it is sized by the step of the
# batch before, at most eight at a time, as long as neither corner goes past
# zero. A last one goes in only if it brings the worse corner closer.
if {$slow_gap * $fast_gap > 0} {
  set sign [expr {$slow_gap > 0 ? 1 : -1}]
  set added 0
  set count 1
  while {$added < 60} {
    if {$count == 0} {
      set before [expr {max(abs($slow_gap), abs($fast_gap))}]
      set after [expr {max(abs(abs($slow_gap) - $slow_step), abs(abs($fast_gap) - $fast_step))}]
      if {$after >= $before} {
        break
      }
      set count 1
    }
    add_delays $sign $count
    incr added $count
    lassign [list $slow_gap $fast_gap] slow_before fast_before
    lassign [gaps] slow_gap fast_gap
    set slow_step [expr {max(1.0, $sign * ($slow_before - $slow_gap) / $count)}]
    set fast_step [expr {max(1.0, $sign * ($fast_before - $fast_gap) / $count)}]
    append_report $report [format "%d delay buffers: %.1f ps slow, %.1f ps fast" $added $slow_gap $fast_gap]
    if {$slow_gap * $sign <= 0 || $fast_gap * $sign <= 0} {
      break
    }
    if {$sign * ($slow_before - $slow_gap) <= 0 || $sign * ($fast_before - $fast_gap) <= 0} {
      error "a delay buffer did not close the latency gap"
    }
    set count [expr {min(8, int(min(abs($slow_gap) / $slow_step, abs($fast_gap) / $fast_step)))}]
  }
}
append_report $report "delay buffers added: [llength $trunk_delays] ahead of the partitions, [llength $register_delays] ahead of the registers"
hold_in_place [list {*}$trunk_delays {*}$register_delays]
append_report $report [format "partition pins balanced to %.1f ps after the latency match" [balance_taps $partitions $clock_port $branch_cells $tap_sizes]]

# LOCKUP LATCHES ON
# The register ahead of a latch is found through any buffers or inverters on
# its scan output. A latch without one would go back on its old net.
proc feeding_register {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set inputs [lsearch -all -inline -not [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}
foreach entry $lockups {
  lassign $entry inst old_net
  set register [feeding_register $inst]
  if {$register ne "" && [[$register findITerm CLK] getNet] ne "NULL"} {
    set leaf [[$register findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    append_report $report "lockup [$inst getName] on [$leaf getName], the clock of [$register getName]"
  } else {
    [$inst findITerm CLK] connect $old_net
    append_report $report "lockup [$inst getName] back on [$old_net getName]: no register ahead of it"
  }
}
estimate_parasitics -placement

# KEEP THE HAND-BUILT CLOCK CELLS
# global_connect skips cells marked dont_touch, so their supply pins are
# joined first
global_connect
set built [list $common_root {*}$gate_drivers {*}$branch_leaf_delays {*}$gate_delays {*}$leaf_delays {*}$late_buffers {*}$register_leaf_delays {*}$trunk_cells {*}[concat {*}[dict values $branch_cells]] {*}$trunk_delays {*}$register_delays {*}$macro_buffers]
foreach inst $built {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[output_net $inst] getName]]
}

# PARTITION TRUNK SPACING
# The trunk and branch nets are routed at twice the layers' spacing. Without
# a rule their capacitance depended on whichever buses the router laid beside
# them: on run T9's extraction clk_partition_trunk_1_net carried 30.0 fF
# against 21.1 fF on its two siblings of the same shape (9 fF more coupling,
# 11 ps on u_port2 and u_port3), and the branches moved 10 to 24 ps apart
# between global route and extraction after being balanced within 1.3 ps
# (runs/2026-12-24-top-run-t9.rst). The tree builder gives its own root nets
# such a rule; this one covers the hand-built trunk the same way.
create_ndr -name clk_partition_trunk -spacing {*2}
set ndr [[ord::get_db_block] findNonDefaultRule clk_partition_trunk]
set ndr_nets 0
foreach inst [list {*}$trunk_cells {*}$trunk_delays {*}[concat {*}[dict values $branch_cells]]] {
  [output_net $inst] setNonDefaultRule $ndr
  incr ndr_nets
}
append_report $report "partition trunk and branch nets given double spacing: $ndr_nets"

# LEGALIZE
detailed_placement
estimate_parasitics -placement
append_report $report [format "partition pins after legalizing: spread %.1f ps" [pin_spread $partitions $clock_port]]

# DESIGN REPAIR
# scan_en and test_mode reach every scan flop but are held by case analysis,
# which repair_design leaves alone. They are released for the repair so that
# their nets get buffer trees, and the SDC below holds them again.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
read_sdc $sdc_file
report_stage_timing tree $report

# REPAIR
# Hold is repaired with both corners loaded. The margin covers the few
# picoseconds that hold inside a partition loses in flat timing.
repair_timing -setup -repair_tns 100 -max_passes 10
repair_hold_with_delay_cells 5 $report

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_stage_timing cts $report
report_top_clocks $report $clock_port $partitions $partition_latency $log_macro
report_hold_buffers $report
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {report_design_area}
append_report $report "overflow and router violations: not routed at this stage"
report_runtime $report

# REGISTER WINDOW
# The stage stops, and writes no database, where a clk_core register already
# lies outside the sign-off window on its own estimate
report_register_extremes $report "at the end of the stage" $clock_port
set groups [register_latencies $clock_port]
foreach corner {slow fast} {
  lassign [dict get $groups $corner,all] low mean high
  if {$mean - $low > $window || $high - $mean > $window} {
    error [format "clk_core registers reach %.1f to %+.1f ps from the mean at the %s corner, outside %.1f ps" \
      [expr {$low - $mean}] [expr {$high - $mean}] $corner $window]
  }
}
write_db $stage_dir/5_cts.odb
