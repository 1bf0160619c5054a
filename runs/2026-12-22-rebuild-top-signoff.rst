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
