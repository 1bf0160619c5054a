Top clock tree on the routed partition's views
==============================================

Run T2 takes ``tcc_top`` through synthesis, floorplan, placement, scan and
the clock tree on the frozen RTL (``24cdf9b``) with the partition's views
written from its routed, extracted block (commit ``4ec6255`` for the scan,
clock and routing scripts). It stops after the tree: hold is not met, so
routing was not started.

An earlier run (T1) of the same stages used a netlist synthesized before the
last two RTL changes and the partition's views from its placement, whose
clock is ideal. The top's tree then had nothing to balance the partitions
against, and its registers came out at a mean of 832 ps at SS. That run's
scratch global routes first overflowed and, with other layer settings, left
-300 ps of setup and -325 ps of hold. Nothing of T1 is kept.

Results
-------

From ``build/tcc_top/4_scan.rpt`` and ``5_cts.rpt``:

.. list-table::
   :header-rows: 1

   * - item
     - slow
     - fast
   * - partition latency in the views
     - 233.2 ps
     - 150.5 ps
   * - partition clock pins, spread
     - 2.2 ps
     - 2.4 ps
   * - top registers after the partition pins
     - 249.1 ps (15.9 ps late)
     - 134.5 ps (16.0 ps early)
   * - mean register insertion
     - 524.9 ps
     - 317.2 ps
   * - setup after the tree's repair, WNS
     - +8.9 ps
     - +426.2 ps
   * - hold after the tree's repair, WNS / TNS
     - -82.3 / -1,113.8 ps
     - -85.5 / -15,812.1 ps

Scan: 8,733 flops in eight chains of 1,091 to 1,092 (0.09%), lockups where
a chain changes clock, the four TAP instruction-register flops left out, scan
share of signal HPWL 3.64%. ``make check_top_scan`` passes, and fails on a
copy with a lockup bypassed. The chip-level scan shift through the four
partitions' final netlists and the top's scan netlist passes on all eight
chains (3,375 to 3,380 flops, ``make check_scan_sim_top`` with
``TOP_SIM_NETLIST=build/checks_sim/tcc_top/4_scan.v``).

Diagnosis
---------

Matching the top registers to the partitions' latency at the slow corner
alone left 85 ps of hold at FF on T1's tree, where partition outputs such as
``bist_addr`` reached the top's result registers clocked 235 ps after the
partition pin against 150 ps of partition latency. With the real views the
remainders are 16 ps either way, so the corners now track. Hold still fails
by up to 85 ps: the repair stopped on RSZ-0060 (its buffer limit) with
7,444 hold buffers in place, 8.97% of cell area against the top's 10%, and
the worst remaining endpoints are the log RAMs' write-data pins (-38 ps),
whose 55 ps hold the tree does not give.

The endpoints that still fail hold on the tree's database, grouped by start
and end (``find_timing_paths -path_delay min``, placement parasitics):

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints
     - worst
   * - ``u_port3/bist_addr``, ``u_port2/bist_addr`` to ``bist_results``
     - 168 at FF, 112 at SS
     - -51.9 ps FF, -16.1 ps SS
   * - ``u_port3/bist_fail``, ``u_port2/bist_fail`` to ``bist_results``
     - 24
     - -45.6 ps FF
   * - ``u_tap.dr_q`` to ``u_tap.dr_q`` (``tck``)
     - 18
     - -72.7 ps FF
   * - ``u_core_regs.first_conn`` to ``sticky`` and ``bist_results``
     - 16
     - -25.6 ps FF
   * - ``descN_data`` to ``u_portN/desc_data``
     - 32
     - -8.6 ps FF

The ``tck`` tree spreads its 427 registers over 113 ps at FF (200.8 to
313.8 ps), which is where the TAP's shift register loses hold, and the
MBIST result registers beside the northern partitions are clocked late
against those partitions' outputs.

Next: find which paths take the hold buffers (the scan chains through the
lockups and the partition crossings are the first suspects), give the log
RAMs' clock pins the lead their hold needs, and then global route.

Global route
------------

The first global route of T2 (``make build/tcc_top/6_route.odb`` at commit
``8ec3a7e``, 3D router, signals to M7) ended with 0 overflow after 50 extra
iterations. Before any repair it read SS setup -40.7 ps (TNS -2,084.5) and
hold -48.3 ps at SS and -57.0 ps at FF (TNS -12,099.7). The script then
stopped on a ``return`` outside a procedure, so nothing after the global
step ran; commit ``63bbb10`` fixes that and the detailed step's fill and
routing layers.

A second run of the stage on ``63bbb10`` (its clock tree rebuilt from a
working copy of ``flow/tcc_top/clock.tcl`` that is not committed, with the
same figures to within 3 ps: SS setup +12.1 ps, FF hold -85.5 ps) repaired
on the global routes: 2,794 cells added, hold buffers 10,227 cells or 11.93%
of cell area, over the top's 10%. Global routing again in the detailed step
read SS setup +19.7 ps, SS hold +3.2 ps and FF hold -15.2 ps (TNS -547.2),
with the partition pins within 2.4 ps.

Not run
-------

Global and detailed routing of the top, its GDS, its sign-off, flat timing,
MBIST and the reset check on the top's final netlist.
