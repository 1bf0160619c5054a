Partition from placement to GDS
===============================

Run E takes ``tcc_port`` through placement, scan, the clock tree, global
and detailed routing, an ECO on the routed block and the GDS, on the flow
of commits ``63505a3`` (array moved west, loop region) to the ECO stage
below. Scan and the tree ran at four threads, routing and the ECO at eight.

Floorplan change
----------------

Run D (``runs/2026-12-21-partition-cts-groute.rst``) left the update loop
268 ps short on global routes, with its legs crossing the macro array. The
scratch region of ``runs/2026-12-21-loop-region.rst`` cut that to 47 ps but
overflowed, because the 42 um east of a centred array could not hold the
loop, the queue (727 um2) and the output stage at once. A count of placed
cell area by zone on run D gave about 600 um2 that belongs west of the array
(descriptor registers, the 512 entry-valid flops) and about 2,000 um2 east
of it. The array now stands 24 um from the core's west edge, which leaves
61 um east of it, and the loop's 9,034 cells (1,080 um2) are kept in a
40 x 54 um region 4 um east of the array at 50%. Cells that repair and the
tree put inside the region join its group before every legalization.

Results
-------

Slack in ps, WNS / TNS, from the stage reports (``build/tcc_port/*.rpt``):

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup
     - FF hold
     - notes
   * - placement (ideal clocks)
     - +44.4
     - 
     - was +37.8
   * - clock tree, after repair
     - +9.8 / 0
     - +2.8 / 0
     - hold buffers 6.72%
   * - global route, before repair
     - -33.3 / -2,319.1
     - -37.6 / -3,591.3
     - no overflow; was -268.1
   * - global route, after repair
     - +1.0 / 0
     - +2.2 / 0
     - 657 cells added, hold buffers 7.85%
   * - detailed route, extracted
     - -12.9 / -73.1
     - -0.5 / -0.5
     - 0 router violations, 2,462 s
   * - ECO, extracted
     - +11.4 / 0
     - +0.2 / 0
     - 19 cells added, 13 resized; hold buffers 7.85%

Detailed routing took 2,462 s at eight threads and ended with 0 violations.
On its extracted parasitics the loop missed by 12.9 ps at SS
(``s2_direction_q[0]`` to ``s3_state_q[25]``, 11 endpoints), and the first
sign-off run on that database found more:

* ``setup/capture/SS``: -72.2 ps, ``rst_core_n`` to ``ctx_data[22]``, 212
  endpoints. The capture SDC gives the reset 450 ps of input delay (the
  top's test bypass) against 300 in ``func``, and the flow repaired only
  ``func``.
* ``electrical``: one pin at 343 ps of slew at SS and seven at 324 ps at FF,
  against 320.
* ``port_buffers``: the eight ``scan_out`` ports were driven straight by the
  lockup latches.
* ``gatesim``: every run failed on both netlists. Verilator 5.046 never
  evaluated again the netlist gate that resets the credit input, whose only
  inputs the bench wrote through its virtual interface (a small reproducer
  shows it); the bench now copies its inputs into module variables. On the
  final netlist the chain ends also broke the bench's check that
  ``scan_out`` stays low outside shift.

The ECO stage (``flow/tcc_port/eco.tcl``) fixes these on the routed block: it
gates each scan output with ``scan_en`` behind a port buffer, repairs slew,
setup against the capture SDC (which is the functional one with the tighter
reset budget) and hold misses only, legalizes only the new and resized cells,
and routes again the changed nets and the signal nets of their row
neighbours. Two attempts stopped on ``DRT-1231`` at
``w1_state_q[168]/SI``, an untouched pin; its net is now rerouted too, and a
further stop of that kind reroutes the net named and runs the router again.
A hold margin of 5 ps would have added 73 hold buffers and taken the share
past 8%, so only misses are repaired.

Sign-off
--------

``signoff run signoff/tcc_port.toml -j 8 --record`` on commit ``e3ddd7f``
(database of this run): **SIGNOFF PASS**, 28 checks passed, 5 not
applicable (frozen, antenna, rebuilt, levels, faults). Figures: setup slack
+2.0 ps, hold slack +1.4 ps, power 65.6 mW, cell area 3,931 um2,
41,663 timed endpoints, 10 exceptions. DRC ran on 36 of the die's 153
windows (signoff's sampling); 20,897 markers lie in 12 rules that stock
blocks break too and are not judged.

The own targets check (``make check_targets``) on this database: utilization
at synthesis 53.24%, 57.94% after routing, SLVT 12.45% of cells, hold
buffers 7.85% of cell area, chains 571 to 572 flops (0.18%), register clock
arrivals -18.0 to +44.4 ps from the mean (insertion 248.6 ps SS, 147.2 ps
FF), register-file clock pins -17.9 to +18.3 ps. The scan share of signal
wirelength reads 4.66% against 3% and stays on the pending list.

Not checked here
----------------

Flat timing with the top, the scan shift and MBIST simulations on the final
netlist at the top, and IR drop with the top's bump array.
