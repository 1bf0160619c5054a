Run T11: the top on the corrected partition views (stopped at global route)
===========================================================================

Session 12. Purpose: rebuild the top from its floorplan on the partition
views whose arcs are measured again from the derated timing (commit
``b623eb3``, ``runs/2026-12-24-view-arcs-study.rst``), so that the top's own
repairs see the two interface paths that flat timing failed on run T10, and
then sign off and time both levels flat.

Outcome: not completed. The run was stopped in the hold repair of its first
global-route session and the cause was traced to an estimate artefact. Two
fixes did not remove it; a third, hold repaired first, did, and is in the
flow, but it leaves the hold buffers at 10.59% of cell area against 10%.
Run T10's databases stay the final ones (restored from a copy).

Stages run (``make tcc_top_back``, layout of ``b623eb3``)
---------------------------------------------------------

* Views: ``make abstract`` on run E's routed block wrote the LEF and the
  three timing views, one corner a session (slow 832 arcs corrected, 122 s;
  typical 832, 133 s; fast 1,620, 107 s).
* Floorplan, placement and scan: 18 s, about 2 min, 26 s.
* Clock stage (311 s, ``build/tcc_top/5_cts.rpt``): partition pins 1.5 ps
  apart at SS and 2.7 ps at FF; after the stage's repair, setup -43.5 ps at
  SS (TNS -60.4 ps) and hold -9.6 ps at FF, against +13.8 and +3.2 ps on run
  T10. The misses are the paths into the partitions' inputs that the new
  views read more pessimistically: ``u_reset_sync.sync_q`` into
  ``u_port3``/``u_port2`` (-100.1 ps before repair) and ``bist_mode`` into
  ``u_port3`` (-66.4 ps). Hold buffers 3.84% of cell area (run T10: 2.71%).
* First global-route session: no overflow (the router itself took 3 s),
  setup +0.4 ps at SS and hold -19.5 ps at FF before repair (run T10: -38.1
  and -13.8 ps). ``repair_design`` then resized 60 cells and inserted 479
  buffers, setup repair swapped 3 cells, and hold repair started at
  -117.8 ps (5,364 endpoints; run T10: -13.8 ps, 5,129). It had made no
  reported progress after 46 minutes of CPU, where run T10's whole session
  took 855 s, and was stopped.

Cause (scratch probes on the clock stage's database, not committed)
-------------------------------------------------------------------

The four worst endpoints, ``bist_results[265]`` and ``bist_results[217]``
(SI and D), are clocked through the far-sink buffer ``clk_far_sink_0``,
84 um from its leaf buffer ``clkbuf_leaf_19_clk_core_regs``. On the global
routes that leaf net has 19.2 fF of wire and the wire to the far-sink buffer
takes 14.4 ps at FF (hold at ``bist_results[265]/SI`` +23.4 ps).
``repair_design`` resized another register on the same leaf net,
``bist_results[104]`` (SDFHx1 L to SDFHx2 R). The resizer then estimates
that net again, and the new estimate does not follow its global route: 37.8
fF of wire, 146.4 ps and 440 ps of slew at the far-sink buffer's input,
hold -117.8 ps. ``estimate_parasitics -global_routing`` again in the same
session gave the same figures.

Fixes tried, neither kept:

* Holding every cell on a clock net with ``dont_touch`` during the slew and
  setup repairs: ``repair_design`` stopped at once (RSZ-3006, it may not
  insert a buffer ahead of a held load pin such as an ICG's ENA).
* Setting back, after those repairs, every clock sink that they had given a
  master of another width (47 of 11,204), then estimating from the global
  routes again: hold repair still started at -117.8 ps. The net stays on
  the fallback estimate once any of its pins has changed, whatever the
  cell's size afterwards.

Hold repair first (kept)
------------------------

``flow/tcc_top/route.tcl`` now repairs hold first in both repair sessions,
on the global routes' parasitics, and slew and setup after it (the 15 ps
margin covers the faster edges that the slew repair then gives). Tried on
run T11's clock-stage database in a scratch folder (both sessions of the
route step as the flow runs them, 14 threads):

* First session: hold repair started at -19.5 ps (5,359 endpoints) and
  ended at the margin in about 19 minutes; 6,200 cells added (534.7 um2);
  partition pins balanced again to 1.6 ps.
* Second session (routes the repaired placement globally again, 49 s):
  before its repairs setup +8.6 ps at SS, hold +22.0 ps at SS and +8.1 ps at
  FF; one pin over the slew limit, 302 cells added.
* Hold buffers: 8,939 cells, 651.7 um2, 10.59% of the top's cell area,
  against the target of under 10% (run T10: 9.25%). The corrected views add
  hold paths at the partitions' outputs, and the 15 ps margin applies to
  every endpoint, the scan shift paths included. This is not yet settled.

``make build/tcc_top/6_slew.odb`` at commit ``57cab4f`` then rebuilt the
top from its floorplan through both sessions and gave the same figures to
the digit (clock stage 217 s, second session 51 s). Detailed routing, the
swap stage and sign-off on the corrected views were not run in the session
(the route alone takes about an hour).

Sign-off of run T10 with the corrected views
--------------------------------------------

``signoff run signoff/tcc_top.toml --only timing -j 8`` on run T10's final
databases, with the views of ``b623eb3``: parasitics, electrical and corners
pass; slack fails, and only on the interface paths.

.. list-table::
   :header-rows: 1

   * - check
     - corrected views
     - flat timing (run T10)
   * - setup, func / jtag / capture, SS
     - -8.2 ps, ``bist_mode`` register into ``u_port3/bist_mode``
     - -5.3 ps
   * - setup, mbist, SS
     - -1.6 ps, ``u_reset_sync.sync_q`` into ``u_port3/rst_core_n``
     - +1.3 ps
   * - hold, every mode, FF
     - -8.5 ps, ``u_port0/ctx_data[61]`` into the log buffer, 90 endpoints,
       TNS -239.7 ps
     - -7.1 ps, TNS -138.9 ps

These are the figures of the one-corner probes in the view study, so the
corrected views give sign-off what flat timing sees, 1 to 3 ps worse.

Next
----

* Bring the hold buffers under 10%, then route in detail, swap, and sign
  off. Each hold buffer was followed forward to the first cell that is not
  a hold buffer (scratch probe on the second global route's databases; a
  chain counts once per buffer):

  .. list-table::
     :header-rows: 1

     * - first load
       - run T11, hold first
       - run T10
     * - register SI (scan shift)
       - 4,586
       - 4,629
     * - register D
       - 2,347
       - 1,991
     * - BUFx2 input
       - 943
       - 541
     * - partition ``desc_data`` pins
       - 159
       - 0
     * - other cells and pins
       - the rest
       - the rest

  The growth is at register D pins, at buffers, and at the partitions'
  descriptor inputs, whose hold checks the corrected views raised; the scan
  shift paths hold about half of all hold buffers at both runs, and are the
  place to look for the 0.6 points (the 15 ps margin, or chains that cross
  clock-gate groups at skew).
* Whether the estimate artefact added hold buffers on run T10 has not been
  checked.
