Mend build: partition run H and top run T15
===========================================

The mended RTL (observer rules, register handshake and MBIST status) was
laid out once at both levels on a new machine, from an empty build folder.
Runs of this record were made at 14 threads for detailed routing, on one
host, with no other detailed route beside them.

Partition: first build on release 1.0's grid (run G)
----------------------------------------------------

Run G is ``make tcc_port_back abstract`` at ``365c207``, the grid and hold
repair of release 1.0. At global route, after the repairs:

::

    repaired   slow  setup WNS      0.1 TNS        0.0  hold WNS      6.3 TNS        0.0
    repaired   fast  setup WNS    108.4 TNS        0.0  hold WNS     -3.1 TNS       -3.3
    hold buffers 4777, 348.2 um2, 8.41% of 4140.3 um2 of cells

The hold buffers are over the requirements' 8% before the ECO stage adds
its own, and the previous session's rebuild of release 1.0 (run B, fed at
the crossings) had read 0.502% VDD in the parallel MBIST sign-off against
0.5%. Run G routed clean in 22 min 29 s and was stopped in its ECO stage.

Two causes, two studies
-----------------------

Both studies start from run G's inputs and stop after global route.

* Study M6 widens the partition's M6 straps from 0.288 um to 0.576 um at
  the same 4.32 um pitch. The drop runs along M6 from the top's M7
  crossings, one pair every 10.24 um, so the strap's resistance sets it.
  The flow's estimate at the crossings reads 0.27% VDD and 0.25% VSS
  (0.39% and 0.34% with release 1.0's grid). Global routing converged after
  five extra iterations with no overflow; M6 usage rose from 22.2% to
  25.1%. Setup after the repairs was -7.1 ps, hold buffers 8.10%.
* Study HB repairs hold with the kit's delay cells, ``HB1xp67`` to
  ``HB4xp67``, one call per cell from the largest, as the top has done since
  run T12 (the procedure moved to ``flow/lib/route.tcl``). On release 1.0's
  grid: setup +0.1 ps, hold +4.0 ps at FF, hold buffers 5.58% at global
  route.

The first build with both changes (run H0) read -30.7 ps of setup after the
repairs at global route:

::

    s3_state_q[158]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)     83.7  369.2
    hold7027/Y (HB1xp67_ASAP7_75t_R)                         54.6  423.8
    hold4769/Y (HB1xp67_ASAP7_75t_R)                         53.2  477.0
    hold7028/Y (HB1xp67_ASAP7_75t_R)                         57.0  533.9
    ...
    s3_state_q[119]$_SDFF_PP0_/D                                   1347.0
    slack (VIOLATED)                                               -30.7

Three delay cells stood on the update loop's shared fan-out, ahead of the
branch that the register files' hold needs. The clock stage estimates from
placement, and global routing cost the loop about 30 ps (``cts`` +3.3 ps,
``global`` -31.6 ps), so the clock stage's repair now keeps every path's
setup slack above 30 ps (``repair_hold_with_delay_cells 5 $report 30`` in
``flow/tcc_port/clock.tcl``). Hold that this leaves is repaired at global
route on the routed estimate. The first build with the limit (run H1) read
-0.0 ps and 5.61%; it was stopped to finish the comments of the two scripts
and rebuilt from the clock stage as run H.

.. list-table::
   :header-rows: 1

   * - build
     - M6 straps
     - hold cells
     - setup SS at GR
     - hold FF at GR
     - hold buffers
   * - run G
     - 0.288 um
     - BUFx2
     - +0.1 ps
     - -3.1 ps
     - 8.41%
   * - study M6
     - 0.576 um
     - BUFx2
     - -7.1 ps
     - -2.7 ps
     - 8.10%
   * - study HB
     - 0.288 um
     - delay cells
     - +0.1 ps
     - +4.0 ps
     - 5.58%
   * - run H0
     - 0.576 um
     - delay cells
     - -30.7 ps
     - -2.7 ps
     - 5.96%
   * - run H1
     - 0.576 um
     - delay cells, 30 ps setup limit
     - -0.0 ps
     - +3.6 ps
     - 5.61%
   * - run H
     - 0.576 um
     - delay cells, 30 ps setup limit
     - +0.8 ps
     - +1.6 ps
     - 7.54%

Runs H1 and H had the same inputs from the clock stage on, apart from
comments, and the same clock-stage result, and differ at global route.
Global routing does not repeat here, so one draw is not a measure of a
setting.

Partition run H, routed
-----------------------

Run H (``8309c97``) routed clean, 228,001 um of wire in 27 min 57 s for the
stage. At extraction (``6_route.spef``, capture SDC):

::

    extracted  slow  setup WNS   -114.8 TNS     -528.6  hold WNS      6.6 TNS        0.0
    extracted  fast  setup WNS    105.4 TNS        0.0  hold WNS     -3.3 TNS      -18.8

The worst path runs from ``rst_core_n`` into a clock gate's enable. Its
capture budget (450 ps, through the top's test bypass) was applied only by
the ECO stage, whose sizing left -16.3 ps. The update loop read 23 ps worse
extracted than at global route (``s2_direction_q[3]`` to
``s3_state_q[125]``: +0.8 ps at global route, -22.4 ps extracted). The ECO
stage's first detailed route stopped with DRT-1231 on
``s3_prior_q[154]/SE``, and its retry in the same session stalled at 3,108
violations for 64 iterations. With that pin's net routed afresh from the
start, the ECO routed clean, but the final views read -38.1 ps of setup at
SS and -6.3 ps of hold at FF. A long-wire buffer that the ECO's
``repair_design`` added after ``place3320`` (``wire8524``, ``BUFx24``) made
the loop path slower once routed, and a slew buffer the ECO added
(``load_slew8528``) gave the hold miss into ``u_queue.entry_q[1406]``.

Fixes, from global route on (``db591ca``):

* The global-route stage sets the reset's capture budget, so its repairs
  see the gate-enable path before routing.
* Setup is repaired there to a margin of 20 ps, against the 23 ps that
  extraction lost on the loop.
* A swap stage follows the ECO (``6_swap``). It extracts the ECO database
  and mends what is left by threshold-voltage twins, which share layout and
  pins: SLVT twins of the cells along the worst setup paths at SS, then RVT
  twins of hold paths' data drivers at FF and TT, each kept only where no
  other check at any corner gets worse below 0. On run H's ECO database,
  three swaps (``place3320``, ``wire8524``, ``_26036_`` to SLVT) took setup
  from -38.1 to -3.4 ps in a scratch run. Cells of the clock network are
  left alone.

Partition run J
---------------

Run J is run H rebuilt from global route with ``db591ca``.

::

    repaired   slow  setup WNS     -7.1 TNS      -15.9  hold WNS      7.0 TNS        0.0
    repaired   fast  setup WNS    108.7 TNS        0.0  hold WNS      4.1 TNS        0.0
    hold buffers 3984, 249.0 um2, 6.16% of 4041.0 um2 of cells
    ...
    extracted  slow  setup WNS     -6.5 TNS      -86.4  hold WNS      5.4 TNS        0.0
    extracted  fast  setup WNS    113.3 TNS        0.0  hold WNS     -7.3 TNS      -88.8
    ...
    (after the ECO: 1 cell resized, 72 hold buffers, 1,445 nets routed again, no violations)
    extracted  slow  setup WNS     -2.2 TNS       -5.1  hold WNS      5.3 TNS        0.0
    extracted  fast  setup WNS    114.4 TNS        0.0  hold WNS     -0.0 TNS       -0.0
    place3320 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL at s3_state_q[150]$_SDFF_PP0_/D: setup -2.18 to 4.61 ps
    _31424_ INVx1_ASAP7_75t_SL to INVx1_ASAP7_75t_R at w1_state_q[63]$_DFF_P_/D: hold -0.03 to 7.43 ps
    swapped    slow  setup WNS      4.6 TNS        0.0  hold WNS      5.3 TNS        0.0
    swapped    fast  setup WNS    114.4 TNS        0.0  hold WNS      0.1 TNS        0.0

The repairs at global route did not reach the 20 ps margin: the gate-enable
path stayed at -7.1 ps there.

Sign-off of run J, first draw
-----------------------------

Both partition configurations were signed off on this database
(``signoff run signoff/tcc_port.toml --record -j 4`` and the same for
``signoff/tcc_port_mbist.toml``): 26 checks passed, and three things
failed.

.. list-table::
   :header-rows: 1

   * - check
     - run J, first draw
     - cause and fix
   * - ``crossings``, ``ir`` (first attempt)
     - SDC error: no register of stage 1 follows ``bist_mode``
     - ``mbist.sdc`` walked from ``bist_mode`` through ``BUF`` and ``INV``
       cells only, and hold repair now puts ``HB`` delay cells there; the
       walk takes them too (``2f84c01``)
   * - ``electrical`` ``port_buffers``
     - ``scan_en`` meets logic with no buffer
     - the repairs after the tree had taken ``scan_en``'s input buffer out
       and hung its 10 loads on the port net; the ECO now puts a
       ``BUFx4`` back at the pin
   * - ``clocks`` slew at TT
     - 60.572 ps at ``prev_desc_q[3]`` (2 of 4,583 pins) against 60 ps
     - the swap stage gives the leaf ``clkbuf_4_0__f__22334_`` its SLVT
       twin: 59.8 ps

What passed on that draw is the measure of the new grid fed at the
crossings:

.. list-table::
   :header-rows: 1

   * - configuration
     - power
     - VDD
     - VSS
     - limit
   * - traffic
     - 66.48 mW
     - 0.279%
     - 0.254%
     - 0.5%
   * - parallel MBIST
     - 73.71 mW
     - 0.347%
     - 0.338%
     - 0.5%

Release 1.0's grid read 0.402% and 0.502% VDD on run B in the same two
configurations. Slack was +0.9 ps at SS and +0.1 ps at FF, where the swap
stage had read +4.6 ps of setup, so the swap stage now mends setup up to
5 ps. The rerun of the ECO (``scan_en`` buffer) and of the swap stage gave:

::

    extracted  slow  setup WNS     -4.9 TNS      -21.1  hold WNS      5.3 TNS        0.0
    extracted  fast  setup WNS    114.5 TNS        0.0  hold WNS      0.1 TNS        0.0
    place3320 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL at s3_state_q[150]$_SDFF_PP0_/D: setup -4.89 to 1.91 ps
    wire7723 BUFx24_ASAP7_75t_R to BUFx24_ASAP7_75t_SL at s3_state_q[150]$_SDFF_PP0_/D: setup 1.91 to 19.58 ps
    clkbuf_4_0__f__22334_ BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL: clock pins 60.6 to 59.8 ps at typical
    swapped    slow  setup WNS      6.4 TNS        0.0  hold WNS      5.3 TNS        0.0
    swapped    fast  setup WNS    114.5 TNS        0.0  hold WNS      0.1 TNS        0.0

This is run J's final partition, built by ``make all`` in the main build
folder from the ECO on.

Sign-off of run J
-----------------

``signoff run signoff/tcc_port.toml --record -j 4`` and ``signoff run
signoff/tcc_port_mbist.toml --record -j 4`` on run J's final database
(configuration of ``2f84c01``):

::

    SIGNOFF PASS tcc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcc_port_mbist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    ir drop/VDD 0.27886 % (at most 0.5), 1.95 mV at u_state_mem.g_bank[1].g_slice[0].u_ram.u_macro (45.598, 24.24)
    ir drop/VSS 0.25386 % (at most 0.5), 1.78 mV at u_state_mem.g_bank[0].g_slice[2].u_ram.u_macro (78.7, 23.856)
    (MBIST) ir drop/VDD 0.34714 %, ir drop/VSS 0.33757 %, power total 73.72 mW
    clocks slew/func/TT 59.813 ps (at most 60), prev_desc_q[3]$_DFF_P_/CLK; 0 of 4583 pins over

Setup is +1.3 ps at SS and hold +0.07 ps at FF in every mode, 66.5 mW in
traffic. Sign-off read setup 5.1 ps worse than the swap stage (+6.4 ps),
and the hand-off SDC check (``make handoff check_handoff_sdc
HANDOFF_LEVELS=tcc_port``, passed: every figure within 0.1 ps of the flow's
SDCs) reads -0.16 ps at SS in ``mbist`` in ``sta``, where sign-off reads
+1.3 ps. These differences were not traced. The first sign-off attempt on
this database was stopped: it had started before ``make`` streamed the new
GDS, and LVS found the swapped ``wire7723`` as its old master there.

``make check_targets`` on run J's partition: SLVT 16.12%, hold buffers
6.28%, chains 571 to 572 flops, registers -29.7 to +40.6 ps from the mean at
SS, scan-only routed wire 3.68% (pending), and utilization at synthesis
54.32% against 53% within 1 point, a miss now listed in ``signoff/pending``
(release 1.0: 53.2%; the outline is frozen).

Top run T15
-----------

A first top (probe, in a scratch folder on run H's first views) went
through the second global route with 10,128 hold buffers, 10.30% of cell
area against the requirements' 10%; 5,036 of them feed scan inputs and 501
``HB4xp67`` feed the log buffers' ``in_data_q`` registers behind the
partitions' ``ctx_data``. It was not kept.

Run T15 is ``make all`` in the main build folder on run J's views:

::

    cts        slow  setup WNS      3.1 TNS        0.0  hold WNS      3.2 TNS        0.0
    hold buffers 2525, 176.4 um2, 3.14% of 5617.4 um2 of cells
    global     slow  setup WNS    -40.7 TNS     -183.1  hold WNS     -6.2 TNS      -32.4
    global     fast  setup WNS    262.1 TNS        0.0  hold WNS    -13.4 TNS     -338.5
    hold repair to 15 ps with HB1xp67_ASAP7_75t_R: 5760 cells, 336.7 um2
    hold buffers 8328, 516.5 um2, 8.57% of 6026.1 um2 of cells
    slew: global route overflow 7
    slew       fast  setup WNS    258.3 TNS        0.0  hold WNS    -55.8 TNS     -638.3
    Error: 63, 1 global route left 7 overflow, so nothing more is run

The first session's 3D global route ended with no overflow. The second
session routed the repaired placement (6,131 cells added, 408.4 um2) and
left 7 wire overflow on 15 nets; the run repeats it exactly (a scratch rerun
of the same route gave the same 7). The 3D router writes no congestion map,
so where the overflow lies was not found. The top was not routed in detail
and has no sign-off on release 1.1.

Not done in this session
------------------------

- The top's second global route: find the overflowing gcells (a
  congestion map from the 2D router on ``6_global.odb``), and weigh fewer
  hold cells at the first session (its 15 ps margin inserted 5,760
  ``HB1xp67``) against the share of 10%.
- Top detailed routing, swap, final views, top sign-off and its MBIST drop,
  and the own checks on the final netlists of release 1.1 (``make
  check_sim``, ``check_flat``, ``check_chains``, ``handoff`` for the top,
  ``check_rdc``, ``check_scan_enable``).
