Top scan order: whole clock-gate groups
=======================================

The top's own chain segments make most of its scan wire. At run T13's scan
stage they add 8.96% of signal half perimeter, and they are about 8.2 of the
9.98 points of routed wire that ``signoff/pending`` lists against the 3% of
the requirements. This study orders them in two other ways on run T13's
placement. No flow file in use is changed. The prototype is
``runs/2026-12-24-top-scan-order-study.diff``, made by ``git diff`` against
commit ``cda5dfc`` in a separate work tree (it also lowers the stage to four
threads).

Where the wire goes
-------------------

We ran the top's scan stage again on a copy of run T13's ``3_place.odb``
(``scripts/flow/openroad.sh flow/tcc_top/scan.tcl``, four threads). Its
``4_scan.rpt`` matches run T13's in every line but the runtime, and its
``scan_chains.txt`` is identical. Each link was then measured on the placed
positions as the growth of its net's half perimeter, 32,528 um in all (the
report gives 32,139 um after legalization).

.. list-table::
   :header-rows: 1

   * - links, run T13's chains
     - count
     - wire, um
     - hold cells in run T13's final database
   * - within one clock gate's flops
     - 7,106
     - 27,947
     - 3,584 links (50%), 213.6 um2
   * - between free flops
     - 1,229
     - 2,824
     - 547 links (45%), 33.4 um2
   * - between gates (free and gated included)
     - 384
     - 1,253
     - 372 links (97%), 537 cells, 31.6 um2
   * - into and out of the 6 lockups
     - 12
     - 16
     - none after them
   * - entry, ``u_port3`` chain to the first flop
     - 8
     - -155
     - none
   * - exit, last flop to the ``scan_out`` port buffer
     - 8
     - 644
     -

By chain the wire runs from 3,481 um (chain 0) to 4,861 um (chain 4). By
clock, hclk takes 147 um (101 flops, chain 0), tck 713 um (405 flops over
five chains) and clk_core 31,022 um (8,227 flops). The strip holds
28,744 um, and the channels between the partitions with the links into them
3,296 um. The 28 links of over 80 um (2,575 um) are seven exits, four
entries and hops between the channels. The longest are 212.6 um
(``bist_results[380]`` to ``u_log.g_buffer[1].u_buffer.in_data_q[18]``),
194.9 um and 185.9 um (chain 6's entry to ``u_tap.dr_q[362]``).

The cost is in the groups themselves. The log buffers' beat registers
(``u_log.g_buffer[k].u_buffer.beat_q``) are 48 groups of 126 to 128 flops,
one clock gate per 128-bit beat, 6,120 flops in all. They are placed bit by
bit beside the read mux, so the twelve groups of one port's buffer share one
box of about 30 to 50 um by 40 to 73 um, and a tour of one group steps over
the other eleven groups' flops. Its links come to 4 to 6 um each. The
sectors, cut around the scan ports' centre at (132.4, 0.0) um while every
chain enters at about (56, 112) um and leaves at about (56, 2) um, split 103
of the 135 groups (free flops of each clock counted as one) across two to
eight chains, 398 pieces in all.

The entry net from ``u_port3`` exists before stitching, so in
``4_scan.rpt`` the entries count -155 um and the exits 644 um. In the
routed figure of ``make check_targets`` the chip-level links count whole,
6,971 um or 1.78 points in run T9, and no order of the top's flops changes
them.

Hold cells by link were counted ahead of every ``SI`` pin in run T13's
``7_final.odb``, whose chains are those above. 278.6 um2 of its 473.1 um2 of
hold cells (7.92% of cell area) stand on scan links. Within a group, links
under 2 um took hold cells more often (57 to 62%) than links over 5 um
(37%), so shorter links cost some hold area too.

Orderings
---------

- A, whole groups. The groups of each clock are ordered as today's code
  orders them within a stretch, but over all the top's flops, from the first
  entry to the first tail, clock after clock. That order is cut into eight
  pieces of equal count, so only the seven groups at the cuts are split.
  Each piece is then ordered as a chain from its own entry to its own tail
  with today's code (a stretch per clock, groups together, 2-opt and moves of
  short runs). hclk and tck fall into chain 0, so two lockups remain.
- B, whole groups with a penalty. As A, then each stretch is ordered once
  more as a whole by 2-opt and the run moves, with a penalty added to every
  link between two gates (``TCC_SCAN_GATE_PENALTY``, database units). B was
  run at 6 um and at 4 um.

.. list-table::
   :header-rows: 1

   * - scan stage on run T13's placement
     - sectors (run T13)
     - A
     - B, 6 um
     - B, 4 um
   * - scan share of signal HPWL, ``4_scan.rpt``
     - 8.96%
     - 7.66%
     - 7.16%
     - 6.42%
   * - signal HPWL after stitching, um (326,556.4 before)
     - 358,695.4
     - 353,632.5
     - 351,725.3
     - 348,947.1
   * - scan links to the nearest pin of each QN net
     - 37,001.9 um, 10.32%
     - 30,693.4 um, 8.68%
     - 27,883.4 um, 7.93%
     - 25,103.5 um, 7.19%
   * - chain lengths
     - 1,091 to 1,092
     - 1,091 to 1,092
     - 1,091 to 1,092
     - 1,091 to 1,092
   * - lockups, links between clocks
     - 6
     - 2
     - 2
     - 2
   * - links between gates
     - 384
     - 132
     - 320
     - 954
   * - groups split over chains
     - 103
     - 7
     - 7
     - 7
   * - hold at FF, ideal clocks, WNS and TNS
     - -34.9 ps, -22,018.6 ps
     - -35.0 ps, -22,018.3 ps
     - -35.0 ps, -22,016.5 ps
     - -35.0 ps, -22,016.3 ps
   * - ``scripts/check/top_scan_chains.tcl``
     - passed
     - passed
     - passed
     - passed
   * - stage time, four threads
     - 59 s
     - 83 to 145 s
     - 203 to 233 s
     - 209 to 314 s
   * - hold cells, share of cell area
     - 7.92% (run T13)
     - 7.78% (estimate)
     - 7.96% (estimate)
     - 8.52% (estimate)

The hold estimates apply run T13's rates (per link class, and within a group
per link length) to each ordering's links on run T13's tree. The fault half
of ``make check_top_scan`` was also run on A and B at 4 um: the check fails
on the broken copy, as it must. Each ordering was run twice and gave the
same report and chain file.

Conclusion
----------

None of these reaches 3%, and no order of the top's flops can on this
placement. With every group whole, A is near what grouping allows: closed
tours of each group on its own come to 29,454 um from SI pin to SI pin in a
scratch model (not kept), where A's chains measure 30,458 um and run T13's
34,811 um. An order by
placement alone, whose hold cost run T2 showed (11.93% hold buffers), comes
to about 12,600 um of half perimeter in the same model, or 3.7% of signal
half perimeter, close to run T2's 3.64%. The routed figure adds the
chip-level links, about 1.8 points. Scaling the 8.2 points of run T13 by the
half perimeter, the routed share would be about 8.7% for A, 8.2% for B at
6 um and 7.5% for B at 4 um (estimates). Getting to 3% would need each
gate's flops placed together, against the bit-sliced log buffers, or a tree
on which links between gates need no hold cells. Neither was tried.

B at 6 um is the candidate for a routed run. It takes the scan-stage share
from 8.96% to 7.16% with fewer links between gates (320 against 384) and two
lockups instead of six, and its estimated hold area is that of run T13.

Not run: the clock tree, routing, hold repair, extraction,
``make check_targets``, the scan shift simulation and sign-off on any of the
study's databases, and the partition. Whether the hold cells stay within
the 10% can only be judged after the tree and routing, since the gates'
branch delays and the shorter links both move them.
