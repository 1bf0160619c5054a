Top routing: run T3
===================

Run T3 takes ``tcc_top`` from synthesis to its routed database on the frozen
RTL (``24cdf9b``) and the routed partition's views, with the scan, clock and
placement changes of commit ``aa3ec01``. It follows run T2
(``runs/2026-12-21-top-cts.rst``), whose detailed routing was stopped.

Why T2 was not routed on
------------------------

T2's detailed routing ran 3 h 20 min at six threads without finishing: its
first pass left 12,836 violations (2,244 of them M3 spacing) and its second
2,790. Its tree also needed 10,227 hold buffers (11.93% of cell area) to
reach -15.2 ps at FF. Three causes were read from T2's databases:

- Scan links between clock gates. Of the 8,733 scan inputs on T2's tree,
  6,706 are driven from a flop behind another clock gate (or from a gated
  flop where the receiver is free), and 5,988 of those links took hold
  buffers; of the 2,019 links within one gate's flops, 64 did. 6,050 of the
  7,444 hold buffers that the tree stage placed drive an ``SI`` pin. Each
  gate has its own subtree, so such a link leaves the tree near its root:
  with 5% early and late derates on the two branches (about 160 and 240 ps
  at FF), the check loses about 20 ps to pessimism that the common path
  does not remove, more than the link's clock-to-Q margin. The worst such
  path before repair was ``u_log.g_buffer[2].u_buffer.beat_q[1198]`` to
  ``bist_mode`` (launch 291.0 ps, capture 379.6 ps at FF, slack -49.7 ps).
- The ``tck`` tree. Its leaves ranged from 324 to 421 ps at SS, since the
  TAP's data register runs through the channels between the partitions, and
  the register's own shift path missed hold by up to 73 ps.
- Density. At a placement density of 0.60 the strip's cells stood between
  x = 60 and 150 um, at 57 to 78% of each 20 um column after the tree and
  repairs, while the columns beside the western log macro stayed empty.

Changes
-------

- ``flow/tcc_top/scan.tcl``: within each clock's stretch of a chain, the
  flops behind each clock gate, and the free flops, run together; the groups
  are visited in the order of their centres. Lengths and lockups are as
  before.
- ``flow/tcc_top/clock.tcl``: each ``tck`` leaf buffer that drives only
  registers and is early gets delay buffers ahead of it, up to the 90th
  percentile of the leaves' means at each corner.
- ``flow/tcc_top/setup.tcl``: placement density 0.45.

Results so far
--------------

From ``build/tcc_top/4_scan.rpt``, ``5_cts.rpt`` and ``6_route.rpt``:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - T2
     - T3
   * - scan
     - chains, spread
     - 1,091 to 1,092, 0.09%
     - 1,091 to 1,092, 0.09%
   * - scan
     - scan share of signal HPWL after stitching
     - 3.64%
     - 9.50%
   * - tree
     - hold after repair, SS / FF
     - -82.3 / -85.5 ps
     - +8.7 / +3.3 ps
   * - tree
     - setup after repair, SS
     - +12.1 ps
     - -0.4 ps
   * - tree
     - hold buffers
     - 7,444, 8.97%, stopped on RSZ-0060
     - 3,662, 4.64%
   * - tree
     - stage time
     - 43 min
     - 11 min
   * - global route
     - overflow
     - 0
     - 0
   * - global route, after repair
     - setup SS, hold FF
     - +19.7 ps, -15.2 ps
     - +1.3 ps, -6.3 ps
   * - global route, after repair
     - hold buffers
     - 10,227, 11.93%
     - 4,491, 5.63%

The price is scan wire: the chains now cross each gate group's area once per
group, and the scan share of signal HPWL went from 3.64% to 9.50%, against
the 3% target, which was already missed (``signoff/pending``).

The clock arrivals at the top's registers miss the 5% window: the free
registers that the placer puts in the channels between the partitions
(MBIST result and log input registers, next to the partition pins that feed
them) are reached late, up to 612.5 ps at SS against a mean of 528.8 ps
(``make check_targets`` on T3's tree: -38.3 to +83.7 ps SS, -14.6 to
+91.0 ps FF).

Detailed routing
----------------

``make build/tcc_top/6_route.odb`` at eight threads: detailed routing took
4 h 35 min (``build/tcc_top/6_route_detail.log``). Violations after each
pass: 12,073, 2,110, 1,507, 58, 13, 5, 5, 0; antenna violations 0. On the
router's own estimate of the routed wires (``6_route.rpt``, detail step)
setup is +1.3 ps SS and hold +3.3 ps SS, -6.3 ps FF (TNS -375 ps); the
partition clock pins spread 11.8 ps against the 10 ps target.

Extraction: a naming fault
--------------------------

The first extraction of the routed top (``flow/tcc_top/extract.tcl``) read
hold at -65.3 ps SS and -63.2 ps FF (TNS -26.8 ns), and the ECO stage's
repair put in 3,314 hold buffers. The worst paths ran from a partition to
the log buffers' ``in_data_q`` registers, and their clock reached the
partitions' ``clk_core`` pins at 124.5 ps SS against 274.4 ps after the
clock tree. Reading the clock path with the SPEF showed every hand-built
tree buffer (``clk_partition_*``, ``clk_register_wait_*``,
``clk_gate_wait_*``) driving only its load's pin capacitance (1.7 fF where
the estimate had 22.7 fF for the 118 um trunk), and ``read_spef`` warned
STA-1652 about 1,003 nodes such as ``clk_partition_root:24``. The tree
script names each buffer's output net after the buffer; 135 nets share a
cell's name, and the SPEF reader takes such a net's internal node for a pin
of the cell and drops the net's parasitics. The SPEF itself was right (the
trunk net holds 17.4 fF and 1.7 kOhm).

The ECO stage was stopped in its detailed routing, which it had begun
again over the whole top (the first pass took 61 min). The fix, commit
``0848db9``: ``flow/tcc_top/names.tcl`` renames each such net with a
``_net`` suffix before extraction, in the extraction, ECO and final stages.
The routing is unchanged, so the stages after routing are run again from
``6_route.odb``. The tree script still gives the nets these names; a later
run from the clock tree should name them apart at the source.

With the nets renamed (``build/tcc_top/6_eco.rpt``): setup +11.3 ps SS,
hold +7.5 ps SS and -4.0 ps FF (TNS -12.2 ps), close to the router's
estimate.

The ECO stage on the renamed SPEF found 9 hold endpoints and added 28 cells
(11 hold buffers, 17 slew buffers; 2.0 um2) and ripped up 202 nets. Its
detailed routing again works over the whole top: at the session's landing
its first pass was at 10% with 0 violations after about 10 minutes, and it
was stopped with the session. The final stage, GDS and the top's sign-off
have not run on it. Next: run ``make build/tcc_top/7_final.gds
build/tcc_top/7_final.odb`` (routing keeps ``6_route.odb``), then sign-off,
``make check_flat``, ``check_sim`` and ``check_targets`` on the top. Routing
only the changed nets (a smaller routing window) would shorten the ECO pass.
