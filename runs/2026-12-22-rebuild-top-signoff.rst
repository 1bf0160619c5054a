Rebuild on a new machine and the top's first sign-off: run T4
=============================================================

The build folder was empty at the start of this session, so ``make``
rebuilt both levels from the committed files (commit ``107bb4c`` for the
flow, RTL frozen at ``24cdf9b``). Run T4 is the top's run on those files. It
differs from run T3 (``runs/2026-12-22-top-route.rst``) in three ways:

- The tree script names each hand-built clock buffer's output net with a
  ``_net`` suffix (commit ``67db23c``), so that no net shares its driver's
  name and the SPEF reader keeps every trunk's parasitics. The renaming
  before extraction stays as a guard.
- Routing and the ECO stage run at fourteen threads (commit ``107bb4c``).
- The final views come from the routed database without the ECO stage
  (``make TOP_FINAL_FROM=6_route``, commit ``582002e``), for the reason
  given below.

The partition
-------------

``make tcc_port_back`` gave the same block as run E. Its figures equal those
of commit ``e3ddd7f`` in every digit that the stage reports and sign-off
record (cell area 3,931.2 um2, 4,234 hold buffers, 7.85%).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figure
   * - placement
     - 213 s
     -
   * - scan
     - 77 s
     - 8 chains, 571 to 572 flops
   * - clock tree
     - 133 s
     -
   * - detailed routing
     - 2,820 s at 8 threads
     - 0 violations (2,462 s on the earlier machine)
   * - ECO
     - 1,845 s
     - extracted slow setup -69.0 ps before repair (capture mode's reset
       budget), +11.4 ps after; fast hold -0.5 ps before, +0.2 ps after;
       19 cells added
   * - sign-off
     -
     - SIGNOFF PASS, 28 checks; setup +2.0 ps, hold +1.4 ps, 65.6 mW

``signoff run signoff/tcc_port.toml --record -j 8`` rewrote
``runs/signoff.csv`` with the same figures, so that file did not change.
``make check_scan_sim_port`` passed on the final netlist.

The top to routing
------------------

Scan, clock tree and global route repeated run T3's figures exactly (chains
1,091 to 1,092 with a spread of 0.09%, scan share 9.50% of signal HPWL;
tree hold +8.7 ps SS and +3.3 ps FF, setup -0.4 ps SS, hold buffers 4.64%;
global route 0 overflow, 835 cells added in repair, hold buffers 5.63%). The
new net names changed nothing there.

Detailed routing at fourteen threads left the same violation counts after
each pass as run T3 at eight. The first pass took 30 min (6 h 23 min of CPU
time) and the second 50 min. A profile of the first pass shows most of its
time in the router's spacing cost for vias and wide shapes
(``frLayer::getMinSpacingValue`` 17%, ``modMinSpacingCostViaHelper`` 5%),
against 5% and 2% in the partition, which has no strap above M6. The top's
M7 straps and the M8 and M9 mesh cover the whole die, over the partitions
too, where the router still builds every layer's grid.

Detailed routing ended after eight passes with 0 violations (12,073,
2,110, 1,507, 58, 13, 5, 5, 0, as in run T3) and 0 antenna violations, in
10,114 s. The extracted top reads as run T3 did after the renaming: setup
+11.3 ps SS, hold +7.5 ps SS and -4.0 ps FF (TNS -12.2 ps,
``build/tcc_top/7_final.rpt``). The guard found no net to rename.

Why the final views skip the ECO stage
--------------------------------------

Routing ended 5 h into the session. The ECO stage plans the same repair as
on run T3 (28 cells, 11 of them hold buffers and 17 slew buffers, and 202
nets rerouted), and its detailed routing takes the router's first pass over
the whole die again, 30 min or more before its later passes. To have a
whole sign-off run in this session, the final views, the GDS and every
check below come from the routed database (``make TOP_FINAL_FROM=6_route
build/tcc_top/7_final.gds build/tcc_top/7_final.odb``). The misses that the
ECO stage would repair (hold at FF, slew) stand in the results. An
unintended ``make check_sim`` without that setting started the ECO stage;
it was stopped in its routing, before it wrote anything that the checks
read.

The top's sign-off
------------------

``signoff run signoff/tcc_top.toml --record -j 12`` on run T4 took 41 min
(DRC 2,485 s of it) and ended ``SIGNOFF FAIL``: 22 checks passed and seven
failed.

.. list-table::
   :header-rows: 1

   * - check
     - miss
     - cause, as far as read
   * - structure
     - 8 unread inputs
     - ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``, which the slave
       ignores by design. Listed under ``[[allow]]`` since; ``--only
       structure`` on the same netlist then passes.
   * - crossings, constrained
     - 24 links a mode from a partition's ``scan_out`` to the next
       ``scan_in`` taken as asynchronous; 32 endpoints unconstrained
     - the partition's timing view has no arc to ``scan_out``. Each chain
       ends on a lockup latch, and ``write_timing_model`` leaves out the
       latch's arc. Not mended.
   * - slack
     - hold -4.0 ps FF (func, mbist, jtag); capture setup -70.2 ps SS;
       capture and shift hold -77.1 ps
     - the first is the log macros' write data, which the ECO stage
       repairs; the others run from ``rst_core_n`` into ``u_port3`` and to
       the reset synchronizers, whose clock arrives 114 ps after the mean
       that the port budget counts from. Not mended.
   * - electrical
     - 38 pins over 320 ps at SS, worst 381.9 ps
     - ``place*`` buffers on long nets; the ECO stage's 17 slew buffers are
       planned for them
   * - clocks
     - ``scan_lockup_6_0/CLK`` at 72.9 ps against 60 ps, TT
     - not read yet
   * - ir
     - 2.14% on VDD and 2.61% on VSS against 1.9%
     - worst over ``u_port3`` and ``u_port1``; not read yet

Own checks on run T4
--------------------

- ``make check_flat``: func, mbist and jtag pass at SS (setup +11.3 ps,
  hold +8.5 ps) and miss hold by 4.0 ps at FF. Shift misses hold by 99.7 ps
  SS and 67.8 ps FF, capture by 99.9 ps SS and 77.4 ps FF, all from
  ``rst_core_n``; capture misses setup by 101.0 ps SS (TNS -36.8 ns),
  ``rst_core_n`` to ``u_port3``'s clock gates, 31 ps worse than sign-off
  reads through the view.
- ``make TOP_FINAL_FROM=6_route check_sim``: scan shift through every chain
  of both levels, MBIST through the TAP from three starts, and the
  four-state reset check on the RTL and the netlist all pass.
- ``make check_targets``: passes against ``signoff/pending``. The top's
  clk_core arrivals, now read on the extracted top, lie within the window
  (-54.8 to +29.8 ps SS, -21.5 to +46.1 ps FF), so that pending row was
  removed. The partition clock pins are 12.9 ps apart at SS (7.9 ps FF)
  against 10 ps, now a pending row. Scan share 10.15% of signal HPWL.

Not run
-------

The ECO stage to its end, and sign-off on its result. The partition views
with a latch arc to ``scan_out``. The fault targets (``check_flat_fault``,
``check_sim_faults``, ``check_targets_fault``) were not repeated on run T4.
