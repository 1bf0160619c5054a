source flow/tcc_top/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/scan.tcl
source flow/lib/route.tcl
source flow/lib/top.tcl
set_thread_count 6

read_views $macros
read_partition $partition $partition_dir
open_stage $stage_dir/3_place.odb $sdc_file
set block [ord::get_db_block]
set report $stage_dir/4_scan.rpt
file delete $report

# FLOPS BY CLOCK
# The TAP controller, its instruction register and the TDO flop stay off the
# chains. Synthesis left all but the instruction shift stage without scan, and
# that stage keeps its SI tie.
set chain_count 8
set clocks {hclk tck clk_core}
set unscanned {u_tap.ir_shift_q*}
set flops {}
set left_out {}
set clock_of [dict create]
foreach inst [scan_flops] {
  set skip 0
  foreach pattern $unscanned {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend left_out [$inst getName]
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock ni $clocks} {
    error "[$inst getName] is clocked from $clock"
  }
  dict set clock_of $inst $clock
  lappend flops $inst
}
set ties_removed [remove_scan_ties $flops {}]
set hpwl_before [signal_hpwl]

# ENTRY
# Each top segment continues the chain that leaves u_port3
set entries {}
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[scan_tail $index] getNet]
  set source [source_behind_buffers $net]
  if {$source eq "" || [[$source getInst] getName] ne "u_port3" || [[$source getMTerm] getName] ne "scan_out\[$index\]"} {
    error "scan_out\[$index\] is not reached from u_port3/scan_out\[$index\]"
  }
  lappend entries [pin_xy [net_driver $net]]
}

# ORDER
# The flops are cut into sectors around the scan pins as in the partition,
# and sector i becomes chain i. Within a sector each clock gets a stretch of
# its own, so that a chain changes clock at most twice. The stretches run
# hclk, tck, then clk_core, which ends at scan_out on the clock that the
# port is timed against.
#
# Within a stretch, the flops behind each clock gate, and the free flops, run
# together. Each clock gate has a subtree of its own, so a link between two
# gates' flops leaves the tree near its root, where the derates on the two
# branches cost more than the link's clock-to-Q. On run T2's tree, 5,988 of
# the 6,706 links between gates' flops took hold buffers, against 64 of the
# 2,019 links within one gate's flops. The gates' groups are visited in the
# order that their centres give, each ordered towards the centre of the next.
# The flops of one stretch grouped by clock gate, free flops as one group, in
# the order that 2-opt gives the groups' centres from start to end. Each
# group comes with the point that its own order should end at: the centre of
# the next group, or end.
proc gate_groups {points centre start end} {
  set members [dict create]
  foreach point $points {
    set gate [clock_gate_of [[lindex $point 0] findITerm CLK]]
    dict lappend members [expr {$gate eq "" ? "free" : [$gate getName]}] $point
  }
  set centres {}
  dict for {key group} $members {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
    lassign $centre centre_x centre_y
    lappend centres [list $key $x $y [list $x $y] [expr {atan2($y - $centre_y, $x - $centre_x)}]]
  }
  set order [lmap point [lrange [order_sector $centres $centre $start $end] 1 end-1] {
    list [lindex $point 0] [lindex $point 1] [lindex $point 2]
  }]
  set groups {}
  foreach this $order next [lrange $order 1 end] {
    set group_end [expr {$next eq "" ? $end : [lrange $next 1 2]}]
    lappend groups [list [dict get $members [lindex $this 0]] $group_end]
  }
  return $groups
}

set xs {}
set ys {}
for {set index 0} {$index < $chain_count} {incr index} {
  foreach port [list scan_in\[$index\] scan_out\[$index\]] {
    lassign [port_xy $port] x y
    lappend xs $x
    lappend ys $y
  }
}
set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set chains {}
set scan_wire 0.0
set index 0
foreach sector [scan_sectors $flops $chain_count $centre] {
  set groups [dict create]
  foreach point $sector {
    dict lappend groups [dict get $clock_of [lindex $point 0]] $point
  }
  set present [lmap clock $clocks {if {[dict exists $groups $clock]} {set clock} else continue}]
  set start [lindex $entries $index]
  set segments {}
  foreach clock $present next [lrange $present 1 end] {
    set points [dict get $groups $clock]
    if {$next eq ""} {
      set end [tail_xy $index]
    } else {
      set next_points [dict get $groups $next]
      set end [list [expr {round([tcl::mathop::+ {*}[lmap point $next_points {lindex $point 1}]] / [llength $next_points])}] \
        [expr {round([tcl::mathop::+ {*}[lmap point $next_points {lindex $point 2}]] / [llength $next_points])}]]
    }
    set ordered {}
    foreach group [gate_groups $points $centre $start $end] {
      lassign $group group_points group_end
      set path [order_sector $group_points $centre $start $group_end]
      set scan_wire [expr {$scan_wire + [path_wire $path]}]
      lappend ordered {*}[lmap point [lrange $path 1 end-1] {lindex $point 0}]
      set start [pin_xy [[lindex $ordered end] findITerm QN]]
    }
    set ordered [keep_off_chain_end $ordered *meta_q*]
    lappend segments $clock $ordered
    set start [pin_xy [[lindex $ordered end] findITerm QN]]
  }
  lappend chains $index $segments
  incr index
}

# STITCH
set stitched {}
foreach {index segments} $chains {
  lappend stitched $index [stitch_top_chain $index $segments DLLx1_ASAP7_75t_R]
}

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
set hpwl_after [signal_hpwl]
append_report $report "scan flops [llength $flops] on chains, [llength $left_out] left out ([join $left_out { }])"
append_report $report "placeholder cells removed [llength $ties_removed] ($ties_removed)"
set lengths {}
foreach {index chain} $stitched {
  set kinds [lmap element $chain {lindex $element 0}]
  set length [llength [lsearch -all $kinds flop]]
  lappend lengths $length
  set stretches {}
  foreach element $chain {
    lassign $element kind inst clock
    if {$kind eq "flop" && ([llength $stretches] == 0 || [lindex $stretches end-1] ne $clock)} {
      lappend stretches $clock 0
    }
    if {$kind eq "flop"} {
      lset stretches end [expr {[lindex $stretches end] + 1}]
    }
  }
  append_report $report "chain $index length $length lockups [llength [lsearch -all $kinds lockup]] stretches $stretches"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
append_report $report [format "length max %d min %d spread %.2f%%" $longest $shortest \
  [expr {100.0 * ($longest - $shortest) / $shortest}]]
append_report $report [format "signal HPWL before stitching %.1f um, after %.1f um" $hpwl_before $hpwl_after]
append_report $report [format "scan share of signal HPWL %.2f%%" [expr {100.0 * ($hpwl_after - $hpwl_before) / $hpwl_after}]]
append_report $report [format "scan links to the nearest pin of each QN net %.1f um, %.2f%% of signal HPWL" $scan_wire \
  [expr {100.0 * $scan_wire / $hpwl_after}]]
append_report $report "overflow and router violations: not routed at this stage"
report_stage_timing scan $report
report_runtime $report

write_db $stage_dir/4_scan.odb
write_top_chain_file $stage_dir/scan_chains.txt $stitched
