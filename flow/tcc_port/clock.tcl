# CLOCK STRUCTURE
# clk_core enters at the middle of the south edge. The tree builder gives the
# clock gates a tree of their own beside the register tree and balances the
# two at the root, so that the registers and register files behind a gate are
# clocked with the free registers. Each bank has a read and a write gate, and
# each drives that bank's three register files, one in each macro pair.

source flow/tcc_port/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/route.tcl
source flow/lib/region.tcl
source flow/lib/scan.tcl
source flow/lib/top.tcl
set_thread_count 4

read_views $macros
open_stage $stage_dir/4_scan.odb $sdc_file
set report $stage_dir/5_cts.rpt
file delete $report

# TREE
# Clock nets take the M5 wire figures (set_parasitics), and the tree is built
# of wide buffers so that it stays shallow.
set_routing_layers -clock M4-M6 -signal M2-M6
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# DESIGN REPAIR
# scan_en and test_mode reach every scan flop but are held by case analysis,
# which repair_design leaves alone. They are released for the repair so that
# their nets get buffer trees, and the SDC below holds them again.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
adopt_region_cells update_loop
detailed_placement
estimate_parasitics -placement

# REGISTER WINDOW
# Sign-off keeps every register's clock within 5% of the period of the
# registers' mean (55.6 ps), and the wire estimate here does not see it. On
# run K the ten leaves under clkbuf_3_1_0_clk_core_regs read 27 ps after the
# mean on this estimate, 62 and 65 ps at SS and FF on the global routes, and
# 77 and 79 ps extracted, where SLVT twins of the subtree's buffers did not
# bring them in at FF. The tree is therefore judged on a global route of its
# own, which nothing keeps. Leaves more than late_limit after the mean there
# keep their path from the port, and on each net of that path the other
# loads go behind a chain of clock buffers, so that every other register
# and the register files are clocked later. One buffer moved run K's late
# leaves 29 ps nearer the mean at SS and 18 ps at FF on those routes, and
# the chain takes as many as the larger gap needs at those steps. Since the
# late leaves are late by wire, which is as slow at FF as at SS, a chain
# sized at FF moves them further at SS: four buffers for a limit of 25 ps
# put leaves at -112 ps at SS on the next routes. The limit of 40 ps keeps
# the leaves that are only a little late out of the moved set.
set late_limit 40.0
set wait_steps {slow 30.0 fast 18.0}
set clock_buffer BUFx12f_ASAP7_75t_L
set block [ord::get_db_block]
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.15
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/5_cts_congestion.rpt
estimate_parasitics -global_routing
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock_port]
set late_leaves {}
set wait_count 0
foreach corner {slow fast} {
  set times [dict values [dict map {pin corners} $latencies {sta::time_sta_ui [dict get $corners $corner]}]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set latest [tcl::mathfunc::max {*}$times]
  append_report $report [format "registers on a global route, %s: %.1f to %+.1f ps from the mean of %.1f ps" \
    $corner [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {$latest - $mean}] $mean]
  set gap [expr {$latest - $mean - $late_limit}]
  if {$gap > 0} {
    set wait_count [expr {max($wait_count, int(ceil($gap / [dict get $wait_steps $corner])))}]
  }
  dict for {pin corners} $latencies {
    if {[sta::time_sta_ui [dict get $corners $corner]] - $mean > $late_limit} {
      set leaf [[net_driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
      if {[$leaf getName] ni $late_leaves} {
        lappend late_leaves [$leaf getName]
      }
    }
  }
}

# The path's nets, from the leaves up to the port
set path {}
set path_nets [dict create]
foreach leaf [expr {$wait_count > 0 ? $late_leaves : {}}] {
  set inst [$block findInst $leaf]
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
    dict set path_nets [$net getName] $net
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set inst [[net_driver $net] getInst]
    if {[$inst getName] in $path} {
      break
    }
    lappend path [$inst getName]
  }
}
set kept [list {*}$path {*}$late_leaves]
set window_buffers {}
dict for {name net} $path_nets {
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $kept} {
      lappend others $iterm
    }
  }
  if {[llength $others] == 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    lassign [port_xy $clock_port] x y
    set y [expr {max($y, [[$block getCoreArea] yMin])}]
  } else {
    lassign [pin_xy $driver] x y
  }
  set source $net
  for {set k 0} {$k < $wait_count} {incr k} {
    set buffer [add_clock_buffer clk_window_wait_[string map {. _} $name]_$k $clock_buffer $source \
      [list [expr {[ord::dbu_to_microns $x] + 2.0 * ($k + 1)}] [ord::dbu_to_microns $y]]]
    lappend window_buffers $buffer
    set source [output_net $buffer]
  }
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $source
  }
}
append_report $report [format "register window: %d leaves later than %.1f ps keep their path, %d clock buffers ahead of the other loads" \
  [expr {$wait_count > 0 ? [llength $late_leaves] : 0}] $late_limit [llength $window_buffers]]
adopt_region_cells update_loop
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS ON THE TREE
# The port budgets count from the registers' mean arrival, which exists only
# now, so the SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $sdc_file
report_stage_timing tree $report
report_clock_tree $clock_port fakeregfile_128x64 $report

# REPAIR
# Hold is repaired with both corners loaded, by the kit's delay cells. The
# hold margin covers the few picoseconds that hold inside the partition loses
# in flat timing. Global routing costs the update loop about 30 ps of setup,
# so no delay cell may take a path below that here. Without the limit, cells
# on the loop's shared fan-out left it at -30.7 ps after the repairs at global
# route (run H0).
repair_timing -setup -repair_tns 100 -max_passes 10
repair_hold_with_delay_cells 5 $report 30

# DETAILED PLACEMENT
adopt_region_cells update_loop
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_stage_timing cts $report
report_clock_tree $clock_port fakeregfile_128x64 $report
report_hold_buffers $report
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {report_design_area}
tee -file $report -append -quiet {report_cell_usage}
report_runtime $report
write_db $stage_dir/5_cts.odb
