source flow/tcc_top/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/scan.tcl
source flow/lib/route.tcl
source flow/lib/top.tcl
source flow/lib/mesh.tcl
source flow/lib/eco.tcl
source flow/lib/finish.tcl
# Fourteen threads in every step, so that a rerun repeats the routes exactly.
# Detailed routing works over the partitions' whole area on M7, and at eight
# threads took 4 h 35 min in run T3.
set_thread_count 14

# Routing runs in three sessions. The first routes globally, judges the
# result and repairs on the global routes; the second routes the repaired
# placement globally again and repairs slew on those routes; the third routes
# globally once more and then in detail. The 3D global router runs only once
# in a session, and incremental routing after it did not end in 28 minutes.
set step $env(ROUTE_STEP)
read_views $macros
read_partition $partition $partition_dir
set report $stage_dir/6_route.rpt
set step_input [dict get {global 5_cts slew 6_global detail 6_slew} $step]
open_built_stage $stage_dir/$step_input.odb $sdc_file -placement
if {$step eq "global"} {
  file delete $report
}

# WIRE PARASITICS
# The kit's resistance and capacitance per layer are a correlation over other
# designs. On run T8's routed top, extraction gave M7 30% more capacitance per
# micron than the kit's figure (the supply mesh on M8 above it, and the
# crossing buses beside each other), and M3 to M7 5 to 22% more resistance.
# The global-route estimates take this level's own figures
# (scripts/flow/rc_correlation.py, make rc_correlation).
source flow/tcc_top/layer_rc.tcl

# GLOBAL ROUTE
# Signals end at M7, the only layer that crosses the partitions, and M8 and M9
# carry the supply alone. The default router kept the partition pins' M5 over
# the partitions below, where M5 has no room, and left 152,000 overflow. The 3D
# router takes M7 there.
set_routing_layers -signal M2-M7 -clock M4-M7
tee -file $stage_dir/6_${step}_route.log [list global_route -use_cugr -allow_congestion -verbose]
set overflow [route_overflow $stage_dir/6_${step}_route.log]
append_report $report "$step: global route overflow $overflow"
estimate_parasitics -global_routing
report_stage_timing $step $report
# The first session judges the placement and must leave no overflow. The
# later two route a placement that the first session's repairs have filled in,
# and may leave a few tracks over at one place. In run T15 both left the same
# gcell over (M4 at x 165.9, y 300.4 um, 7 and 10 tracks of overflow on 15
# and 23 nets): the bottom rows of the channel between ports 1 and 2 at the
# east strip, where the channel's nets to the strip below turn south and an M6
# strap pair of the supply grid leaves M4 as the only horizontal layer. This
# router has no rip-up-and-reroute after its maze stage, which works on a
# sparse grid; the detailed router works on tracks and has the channel's other
# rows beside it. The later sessions therefore go on below 20 tracks, and the
# detailed route must end with no violation.
set overflow_limit [dict get {global 0 slew 20 detail 20} $step]
if {$overflow > $overflow_limit} {
  append_report $report "$step: runtime [expr {[clock seconds] - $stage_start}] s"
  error "global route left $overflow overflow, over the $overflow_limit that this session allows, so nothing more is run"
}

set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_macros $partition]]
append_report $report [format "%s: partition pins spread %.1f ps" $step [pin_spread $partitions $clock_port]]
set register_groups [register_latencies $clock_port]
set log_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"] -filter "is_clock"]
set log_routed [dict create]
foreach corner {slow fast} {
  lassign [dict get $register_groups $corner,all] low mean high
  foreach pin $log_clock_pins {
    dict set log_routed [get_full_name $pin] $corner [expr {[vertex_latency $pin $clock_port $corner] - $mean}]
  }
  append_report $report [format "%s: %s registers %s %.1f to %+.1f ps from the mean of %.1f ps, log macros %s ps" \
    $step $clock_port $corner [expr {$low - $mean}] [expr {$high - $mean}] $mean \
    [join [lmap pin $log_clock_pins {format %+.1f [dict get $log_routed [get_full_name $pin] $corner]}] " "]]
}

# The partition pins' latencies on these routes, for the balancing after the
# repairs of the first two sessions
set routed_latency [dict create]
foreach corner {slow fast} {
  dict set routed_latency $corner [partition_latencies $partitions $clock_port $corner]
}

# The figures that flow/tcc_top/layer_rc.tcl gives each layer, as
# {resistance capacitance}
proc read_layer_rc {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set figures [dict create]
  foreach {match layer resistance capacitance} [regexp -all -inline \
      {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
    dict set figures $layer [list $resistance $capacitance]
  }
  foreach layer {M3 M4 M5 M6} {
    if {![dict exists $figures $layer]} {
      error "$path gives no figures for $layer"
    }
  }
  return $figures
}

# Each branch's cells are balanced on the placement estimate, each pin
# corrected by the difference that these routes showed, and held again.
proc balance_partition_pins_on_routes {step report partitions clock_port routed_latency} {
  lassign [rebalance_partition_pins $partitions $clock_port $routed_latency] balanced_spread offsets branch_cells
  append_report $report [format "%s: partition pins balanced again to %.1f ps, routed less estimated %s ps slow" \
    $step $balanced_spread [join [lmap offset [dict get $offsets slow] {format %.1f $offset}] " "]]
  global_connect
  foreach inst [concat {*}[dict values $branch_cells]] {
    set_dont_touch [get_cells [$inst getName]]
  }
}

if {$step eq "global"} {
  # REPAIR ON GLOBAL ROUTES
  # The cells that repair adds are placed but not routed, so they count at
  # the next global route.
  set before_repair [instance_names]
  # Hold read +1.9 ps FF on run T7's second global route after a repair with
  # 5 ps of margin, and -5.0 ps at sign-off on 23 endpoints: detailed
  # routing takes about 7 ps. The margin here covers that, at the cost of
  # hold buffers (3.0% of the top's cell area on run T7, against 10%).
  # Hold is repaired first, on the global routes' parasitics. A cell that
  # the slew or setup repair resizes puts each of its nets, its clock net
  # too, on an estimate that no longer follows the route: on run T11 a
  # resized register on a leaf net made the wire to the far-sink buffer
  # clk_far_sink_0 read 146 ps instead of 14 ps at FF, hold -117.8 ps
  # behind it, and hold repair after the other repairs made no progress in
  # 46 minutes (runs/2026-12-24-top-run-t11.rst).
  repair_hold_with_delay_cells 15 $report
  # Detailed routes came out longer than the global ones: 38 input pins were
  # over the 320 ps slew limit at SS after routing, by up to 19% (run T4),
  # with none over at this stage. A margin of 20% still left 22 pins over,
  # by up to 32% (424 ps, run T7), and the top's ECO, which repaired them on
  # the extraction, has not yet routed in the time of a session. The margin
  # is therefore 40%.
  repair_design -slew_margin 40
  # The setup repair takes out no buffer. Taking one out hangs its loads on
  # a routed net whose route does not reach them, and the repair then stopped
  # on RSZ-0074 (a scratch run on the mended RTL's placement: net _09740_
  # reached 10 of its 14 pins).
  repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffer_removal
  lassign [added_area $before_repair] added_count added_area
  append_report $report [format "cells added at global route %d, %.1f um2" $added_count $added_area]
  report_hold_buffers $report

  # PARTITION PINS ON GLOBAL ROUTES
  # The trunk was balanced on the M5 wire estimate and runs on M7 over the
  # partitions. A resized cell loses its nets' global-route parasitics, so
  # the branches are balanced again on the placement estimate, each pin
  # corrected by the difference that the global routes showed. This comes
  # after the repairs, which stop on the parasitics that resizing leaves
  # behind (EST-0104).
  balance_partition_pins_on_routes $step $report $partitions $clock_port $routed_latency

  # LOG MACRO CLOCK PINS ON GLOBAL ROUTES
  # The clock stage leads the log macros by 50 ps at SS and 30 ps at FF on
  # its wire estimate, and these routes put them about 25 ps earlier still,
  # outside the window of 5% of the period. Delay buffers ahead of each
  # macro's own clock buffer bring it to 40 ps ahead at SS and 24 ps at FF on
  # these routes, the count that leaves the smaller miss at the worse corner
  # (one buffer is about 26.5 ps at SS and 15 ps at FF there). They go in
  # here, so that the next session's hold repair sees them.
  set macro_lead {slow 40.0 fast 24.0}
  set macro_step {slow 26.5 fast 15.0}
  foreach pin $log_clock_pins {
    set name [get_full_name $pin]
    set gap_slow [expr {[dict get $log_routed $name slow] + [dict get $macro_lead slow]}]
    set gap_fast [expr {[dict get $log_routed $name fast] + [dict get $macro_lead fast]}]
    set count 0
    set best [expr {max(abs($gap_slow), abs($gap_fast))}]
    for {set n 1} {$n <= 4} {incr n} {
      set miss [expr {max(abs($gap_slow + $n * [dict get $macro_step slow]), abs($gap_fast + $n * [dict get $macro_step fast]))}]
      if {$miss < $best} {
        set best $miss
        set count $n
      }
    }
    set macro_buffer [[net_driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
    if {$count > 0} {
      set input [$macro_buffer findITerm A]
      set held [list [$input getNet] $macro_buffer]
      foreach object $held {
        $object setDoNotTouch 0
      }
      foreach buffer [delay_pin $input clk_macro_route_wait_[string map {. _} [[[sta::sta_to_db_pin $pin] getInst] getName]] \
          BUFx4_ASAP7_75t_L $count] {
        lappend held $buffer [output_net $buffer]
      }
      # global_connect skips cells marked dont_touch, so the new buffers'
      # supply pins are joined first
      global_connect
      foreach object $held {
        $object setDoNotTouch 1
      }
    }
    append_report $report [format "%s: log macro %s %+.1f ps slow, %+.1f ps fast on these routes, %d delay buffers ahead of %s" \
      $step $name [dict get $log_routed $name slow] [dict get $log_routed $name fast] $count [$macro_buffer getName]]
  }

  # LEGALIZE
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_connect
  append_report $report "$step: runtime [expr {[clock seconds] - $stage_start}] s"
  write_db $stage_dir/6_global.odb
} elseif {$step eq "slew"} {
  # REPAIR ON THE ROUTES THAT DETAILED ROUTING FOLLOWS
  # The first session's hold repair puts its buffers after the slew repair,
  # and legalizing moves cells, so the routes of the next global route differ:
  # run T8's database, routed globally again, had 1,630 slew misses against
  # the repair's margin, and four pins over the 320 ps limit remained after
  # detailed routing (429.6 ps at the worst, on a 172 um M3 wire in the east
  # channel from a partition's output). Slew is therefore repaired again on
  # these routes. Hold is repaired first here too, on these routes'
  # parasitics (see the first session), and the 15 ps margin covers the
  # faster edges that the slew repair after it gives.
  append_report $report "$step: pins over their slew limit before repair [sta::max_slew_violation_count]"
  set before_repair [instance_names]
  repair_hold_with_delay_cells 15 $report
  # The detail step routes globally once more, and its router may move a run
  # to another layer of the same direction. On run T12 the 139 um vertical
  # runs of net6933 and net7093 in the east channel lay on M5 in this
  # session's routes and on M3 in the detail step's, and place6932/A read
  # 343 ps at SS against the 320 ps limit after detailed routing, the only
  # pin over it. Slew is therefore repaired here as if every M5 run lay on M3
  # and every M6 run on M4, the slower layer of each direction in the strip
  # and the channels. M7, the only layer over the partitions, keeps its own
  # figures.
  set layer_rc [read_layer_rc flow/tcc_top/layer_rc.tcl]
  foreach {layer slower} {M5 M3 M6 M4} {
    lassign [dict get $layer_rc $slower] resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  estimate_parasitics -global_routing
  append_report $report "$step: pins over their slew limit with M5 and M6 taken as M3 and M4 [sta::max_slew_violation_count]"
  repair_design -slew_margin 40
  source flow/tcc_top/layer_rc.tcl
  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffer_removal
  lassign [added_area $before_repair] added_count added_area
  append_report $report [format "cells added at the second global route %d, %.1f um2" $added_count $added_area]
  report_hold_buffers $report

  # PARTITION PINS ON THESE ROUTES
  # The first session's balancing holds on its own routes only: run T12's
  # second global route read the pins 8.7 ps apart after 2.8 ps at the end
  # of the first session, as the branches were routed again. They are
  # balanced again here, on the routes that detailed routing follows.
  balance_partition_pins_on_routes $step $report $partitions $clock_port $routed_latency

  # LEGALIZE
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_connect
  append_report $report "$step: runtime [expr {[clock seconds] - $stage_start}] s"
  write_db $stage_dir/6_slew.odb
} else {
  # ANTENNAS
  # The ASAP7 technology LEF has no antenna rules and the library no diode,
  # so the check can only find nothing.
  check_antennas -report_file $stage_dir/6_antenna.rpt

  # DECAPS AND FILL
  # Every decap is an even number of sites wide, so the half-site fillers go
  # in with them to close odd gaps (DPL-0002 otherwise)
  place_fill

  # DETAILED ROUTE
  # Each pass writes its markers, so that the first pass's can be mapped
  set_routing_layers -signal M2-M7 -clock M4-M7
  set mesh [lift_supply_mesh {V7 M8 V8 M9}]
  append_report $report "supply shapes above M7 held out of detailed routing: [llength $mesh]"
  detailed_route -output_drc $stage_dir/6_route_drc.rpt -output_maze $stage_dir/6_maze.log \
    -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1
  set markers [detailed_route_num_drvs]
  append_report $report "router violations $markers"
  restore_supply_mesh $mesh
  if {$markers != 0} {
    write_db $stage_dir/6_route_failed.odb
    append_report $report "$step: runtime [expr {[clock seconds] - $stage_start}] s"
    error "detailed routing left $markers violations"
  }

  # REPORTS
  check_antennas -report_file $stage_dir/6_antenna_routed.rpt
  append_report $report "antenna violations [ant::antenna_violation_count]"
  append_report $report "$step: runtime [expr {[clock seconds] - $stage_start}] s"
  write_db $stage_dir/6_route.odb
}
