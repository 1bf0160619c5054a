Top run T7: routing time, the capture reset, IR in both scenarios
=================================================================

Run T7 is the top rebuilt by ``make`` from the floorplan on commit
``80cef44`` (RTL frozen at ``24cdf9b``, the partition's layout and views
those of run E with commit ``54edb38``). Against run T6 it changes:

.. list-table::
   :header-rows: 1

   * - change
     - files
     - aimed at
   * - the V7, M8, V8 and M9 supply mesh is taken out for detailed routing
       and put back after it, shape for shape; each routing pass writes its
       markers
     - ``flow/lib/mesh.tcl``, ``flow/tcc_top/route.tcl``,
       ``flow/tcc_top/eco.tcl``
     - detailed routing time
   * - ``rst_core_n`` has two core periods for setup in capture, as the test
       procedure holds it; the procedure stands in the top's chain
       definitions and the scan simulation asserts it; the hold of the
       reset path from repair at global route goes
     - ``constraints/tcc_top/capture.sdc``, ``constraints/tcc_top/flow.sdc``,
       ``flow/lib/top.tcl``, ``tb/gate/scan_shift_tb.sv``
     - slack: the capture path into ``u_port3`` (-6.4 ps on run T6's
       global routes, closed there only by holding it from repair)

Where detailed routing spends its time
--------------------------------------

Run T5's detailed routing (10,676 s at fourteen threads) and the
partition's (2,462 s at eight) pass by pass, from the router's logs:

.. list-table::
   :header-rows: 1

   * - pass
     - top markers after
     - top minutes
     - top CPU
     - partition markers after
     - partition minutes (8 threads)
   * - 0
     - 12,026
     - 43.3
     - 8 h 47
     - 8,260
     - 12.8
   * - 1
     - 2,264
     - 55.4
     - 11 h 22
     - 1,133
     - 15.1
   * - 2
     - 1,456
     - 32.6
     - 6 h 15
     - 726
     - 9.6
   * - 3
     - 47
     - 21.1
     - 3 h 45
     - 14
     - 5.1

The first pass gives every worker, a window of 7 x 7 routing cells
(0.57 um each), its share of the routes. Its CPU time per worker is about
the same at both levels (6 s at the top, 7 s in the partition), and the top
has 6.4 times the partition's routing cells, because the die is 174.74 x
483.57 um. Over the partitions (62% of the die) a worker has only the M7
buses to route, yet costs about as much as one over standard cells: it
builds the same grid of every layer from M2 to M7, and it loads the fixed
shapes there. The top's region query lists 502,537 V7 and 1,303,204 V8 cuts
of the supply mesh, above M7, the highest signal layer, which no route can
reach. A profile of a first pass spends 8% in ``frLayer::getMinSpacingValue``
and 4% in ``modMinSpacingCostViaHelper``, the router's spacing costs of
fixed shapes.

The later passes are most of the run (109 of 178 minutes). They reroute
only workers with markers, and per marker a top worker took 3 to 4 times
the partition's CPU time in passes 1 to 3.

Probe: the first pass without the mesh
--------------------------------------

On run T6's global database, in scratch sessions (not committed) that
repeated the detail step up to the router and ran its first pass:

.. list-table::
   :header-rows: 1

   * - session
     - threads
     - first 10% of workers
     - first pass
   * - mesh in place
     - 4
     - 3 min 25 s
     - killed by the kernel at 15 GB (three sessions of 15 GB each had been
       started side by side)
   * - V7 to M9 taken out
     - 4
     - 2 min 41 s
     - stopped
   * - V6 to M9 taken out, M7 straps too
     - 4
     - 2 min 48 s
     - stopped
   * - V7 to M9 taken out
     - 12
     - 1 min 03 s
     - 38 min 28 s, 11,880 markers (6 h 37 CPU)

The three four-thread sessions ran side by side, so their first 10% compare
directly: without the mesh above M7 the router took 21% less time, and
taking the M7 straps out as well gave nothing more. The twelve-thread
session's first pass took 38 min 28 s against run T5's 43 min 19 s at
fourteen threads, with 6 h 37 of CPU against 8 h 47 (-25%). The router's
memory grows through the pass to 15 to 22 GB whatever the thread count, so
at most two such sessions fit on this machine.

Run T7: detailed routing
------------------------

The detail step's second global route read setup +15.6 ps SS and hold
+7.3 ps SS, +1.9 ps FF, with no miss: the core reset's capture paths now
have two core periods. 10,342 supply shapes were held out of detailed
routing.

The first pass took 39 min 20 s (6 h 42 of CPU against run T5's 8 h 47,
-24%) and left 12,051 markers; the second took 41 min 35 s (8 h 06 of CPU
against 11 h 22, -29%) and left 2,141. For the first 14 minutes the machine
also carried a forgotten twelve-thread probe session and the partition's two
sign-off runs, so the CPU times compare better than the wall times.

Where the markers stand after the second pass (``6_route_drc.rpt-1.rpt``,
counted by ``scripts/flow/drc_map.py``; a partition edge band is 2 um):

.. code-block:: text

   markers 2141
   area                          count    M1    M2    M3    M4    M5    M6    M7    V3    V4    V5    V6
   strip                          1989    39   607   964   179    41    20     2    89    29    14     5
   channel between partitions       86     0    11    50    11     1     0     0     5     6     1     1
   side channel                     66     0     0     0     0     0     0     0    66     0     0     0

Nothing is left over the partitions or at their pins: 93% of the markers
that the later passes work on lie in the south strip, on M2 and M3, spread
over its logic between x = 50 and 140 um, not bunched at the log macros'
pins. The side channel's 66 are V3 cut spacing at the descriptor input pins
on the die's west edge.

The router writes a marker report from its second pass on, so the first
pass's 12,051 markers are known only by layer and rule (the router's own
table: 2,002 M3 spacing, 2,376 M2 end-of-line keep-out, 1,108 M3 and 737 M2
rechecks, 495 V3 cut spacing). After the third pass (1,399 markers) the
strip still holds 1,294, the channels between the partitions 40, and the 65
V3 markers at the west edge stand nearly unchanged. Those lie at the
die-edge M4 pins of the descriptor inputs, where the router drops to M3
within 0.2 um of the edge next to the neighbouring pin's via; their cause is
not traced further.

Detailed routing ended with 0 markers and 0 antenna violations after eight
passes, in 2 h 32 min 47 s of the router (25 h 44 of CPU) against run T5's
2 h 53 min 27 s (33 h 03), and the detail step took 9,745 s against
10,682 s:

.. list-table::
   :header-rows: 1

   * - pass
     - T5 markers after
     - T5 wall, CPU
     - T7 markers after
     - T7 wall, CPU
   * - 0
     - 12,026
     - 43:19, 8:47:13
     - 12,051
     - 39:20, 6:42:12
   * - 1
     - 2,264
     - 55:26, 11:22:28
     - 2,141
     - 41:35, 8:06:07
   * - 2
     - 1,456
     - 32:35, 6:15:13
     - 1,399
     - 38:19, 6:32:18
   * - 3
     - 47
     - 21:04, 3:45:18
     - 67
     - 20:37, 3:42:58
   * - 4 and later
     - 4, 4, 0
     - 21:00, 2:52:37
     - 3, 2, 2, 0
     - 12:51, 0:40:35

Holding the mesh out saved 22% of the router's CPU, all of it in the first
two passes, which visit every worker. The later passes visit only workers
with markers, nearly all in the strip, and cost what they did. The aim of
about one hour is not reached. The next causes to take on, from this run:

* the strip's M2 and M3 congestion, which the third pass still works on
  (1,294 markers). The top's global route runs with no layer adjustment,
  where the partition's takes 0.25 on M2 to M6 and leaves its detailed
  router spare tracks;
* the cost of a worker over the partitions in the first two passes, where
  only M7 is free. A probe with the partition's obstructions on fewer layers
  would show how much of it the obstructions make;
* the 65 stuck V3 markers at the west-edge pins.

The ECO stage
-------------

The extracted top read setup +7.7 ps SS and hold +3.5 ps SS, -6.8 ps FF
(TNS -309.8 ps), and the partition clock pins 18.4 ps apart at SS. The
stage's first two attempts stopped before any repair with ``[ERROR
EST-0104] inconsistent parasitics state``. The placement estimate that the
pin balancing uses registers the estimator's database callbacks, and the
fillers removed after it marked the nets around them for a new estimate,
which ``repair_design`` refuses to start with. The fillers now go before
the balancing, and the marks left by the resized branch cells are cleared
by a second estimate before the extraction is read again
(``flow/tcc_top/eco.tcl``). The third attempt balanced the pins to 5.4 ps
on the corrected estimate, added 110 cells (10.1 um2), changed 112 and
rerouted 279 nets.

The second attempt's routing named two more pins without access points
(``u_core_regs.first_conn[329]/SI``, ``u_log.g_buffer[2]...beat_q[1250]/D``),
whose nets were rerouted, and the third attempt was in its first pass
(29 min in) when the session ended. Each attempt reruns the router's first
pass over the whole die (about 25 min). Run T7 therefore has no final
views, GDS or sign-off. Next: ``make build/tcc_top/7_final.gds
build/tcc_top/7_final.odb`` (from the ECO stage, if the build folder
survives), then the top's sign-off, ``signoff/tcc_top_mbist.toml --only
power,ir``, ``make check_flat``, ``check_sim``, ``check_targets`` and
``bump_sources``. The ECO's routing should also be limited to the changed
nets' neighbourhood, since three full first passes cost more than an hour.
