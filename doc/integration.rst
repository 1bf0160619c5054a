Sioule-TCC integration notes
============================

Sioule-TCC is the TCP session conformance checker of a four-port 400GbE
protocol tester, built in ASAP7 at a 900 MHz core clock. Each port feeds one
parsed-header descriptor per core cycle into its own partition, ``tcc_port``,
which checks it against 16 maskable rules with the state of 512 connections
and passes it on with a 16-bit verdict five cycles later, never stalled. The
top, ``tcc_top``, places the partition four times (``u_port0`` at the south
to ``u_port3``) and adds an AHB-Lite slave, an error summary by rule and
port, a 256-entry log of violation contexts in two RAMs, and production test:
full scan, March C- memory BIST on all 50 SRAM macros and an IEEE 1149.1 TAP.

The partition is built with ``VIOLATION_QUEUE_DEPTH`` = 4 and
``CTX_CREDITS`` = 12, and the top places it without overrides. The outlines
are frozen with the RTL at commit ``24cdf9b``: the partition is
160.92 x 81.54 um and the top die 174.74 x 483.57 um (the specification,
section "RTL freeze"). Sign-off counts 23,263 cells in each partition after
synthesis (run E) and 25,076 in the top's own logic (run T4).

Release 1.2 is partition run M and top run T20, both finished through
their swap stages, and both sign off. Figures
below name their runs. Those of runs E and T13 are of release 1.0 and were
not measured again on later releases. Formats, rules and the derivation of every
budget are in the specification. Every port and register is specified cycle
by cycle in "Sioule-TCC interface", and the TAP, chains and test procedure in
"Production test".

Hand-off folders
----------------

``make handoff`` fills ``build/handoff/tcc_port`` and
``build/handoff/tcc_top`` from the final databases and views that exist,
without starting a flow stage, writes a ``SHA256SUMS`` file in each and reads
every file back (``HANDOFF_LEVELS=tcc_port`` for the partition alone). ``LEVEL`` below stands for ``tcc_port`` or ``tcc_top``.

* ``LEVEL.gds``, the routed layout, at the top with the partition's own GDS
  inside. Register files and log RAMs are empty cells. KLayout checks for one
  top cell, an extent equal to the LEF outline and, at the top, a
  ``tcc_port`` cell with layout.
* ``LEVEL.lef``, the abstract of the routed block, with every layer that the
  block uses obstructed over the whole outline. OpenROAD reads it with the
  kit's LEFs and those of the blocks inside and checks its ``VDD`` and
  ``VSS`` pins.
* ``LEVEL_slow.lib``, ``LEVEL_typical.lib`` and ``LEVEL_fast.lib``, timing
  models at SS, TT and FF, written one corner a session from the extracted
  block. OpenROAD checks that each gives exactly the LEF's signal pins.
* ``LEVEL.v``, the final netlist with the scan chains (at the top the
  partitions are ``tcc_port`` instances), and ``LEVEL.spef``. The kit has one
  set of extraction rules, so one SPEF serves every corner. OpenSTA links the
  netlist with the kit's Liberty and the macro and partition views and
  requires every loaded net to be annotated.
* ``LEVEL_MODE_CORNER.sdc``, one stand-alone SDC for each mode at the slow,
  typical and fast corners, read by OpenSTA in ``make check_handoff_sdc``. The
  partition's modes are ``func``, ``capture``, ``shift`` and ``mbist``, the
  top's ``func``, ``jtag``, ``mbist``, ``capture`` and ``shift``.
* ``LEVEL_chains.txt``, the chain definitions from the final database, at
  the top with the chip-level threading and the test procedure. ``make
  check_chains`` reads each against its level's final Verilog netlist.

The flow's SDCs count every port budget from the mean arrival of the clock
at the registers, through a procedure of the sign-off tool. A hand-off SDC is
that SDC read on the final netlist and SPEF and written with each such delay
resolved to a number. The reference pin's arrival (late for ``-max``, early
for ``-min``) is added to an input delay and taken off an output delay, so
the file counts from the clock's edge at its port and sources nothing. Its
header lists the arrivals, which differ by corner. The check times every mode and corner with both SDCs and requires
the worst setup and hold slack over all paths, from inputs and to outputs,
to agree within 0.1 ps, with the same count of unconstrained endpoints.

For release 1.2 the partition's folder was built from run M's final views
and the top's from run T20's, and checked: their SDCs gave the flow SDCs'
worst slack within 0.1 ps in every mode and corner (the top's within 0.0005 ps),
and their LEF and Liberty read back (``make handoff check_handoff_sdc``). The TAP instruction
table is in "Production test", section "TAP instructions (``tcc_top``)".

Floorplan and the partition abstract
------------------------------------

The die is 174.74 x 483.57 um with a core margin of 1.08 um. The south
strip spans y = 1.08 to 116.37 um, with log macro A mirrored at its west end,
B at its east end and the top logic between them. ``u_port0`` to ``u_port3``
stand in R0 at x = 6.912 um and y = 126.36, 217.89, 309.42 and 400.95 um.
The channels below ``u_port0`` and between the partitions are 9.99 um high,
and the side channels inside the core 5.83 um wide.

Every copy of the partition has its pins at the same places:

=========================================================  =====  =====  =====  ==========================================
pins                                                       edge   layer  count  place (x in um from the west edge)
=========================================================  =====  =====  =====  ==========================================
``desc_valid``, ``desc_data[127:0]``                       west   M4     129    in bit order over the core height
``verd_valid``, ``verd_desc[127:0]``, ``verd_code[15:0]``  east   M4     145    in bit order over the core height
``clk_core``                                               south  M5     1      the slot nearest the middle, about 80.4
``scan_*``, ``test_mode``, ``bist_*``, ``rst_core_n``      south  M5     118    the slots west of the clock, 44.0 to 80.1
``cfg_*``, ``ts_value[45:0]``, ``evt_*``, ``ctx_*``        south  M5     222    the slots east of the clock, 80.7 to 151.6
=========================================================  =====  =====  =====  ==========================================

The south pins stand on the slots that the top's M7 buses reach. A slot is
every fourth M7 track (M7 pitch 64 nm). The top's M7 straps run in VDD and
VSS pairs, 0.544 um wide and 0.448 um apart, one pair every 160 M7 tracks
(10.24 um) from the partition's west edge, and the top places that edge on a
multiple of four M7 tracks (x = 6.912 um). A slot keeps one track clear of
each pair and leaves room east of it for the three tracks that the buses from
the partitions above take, so 32 of every 40 slots are free (498 over the
edge, 341 used). A bus from a partition above crosses those below it on M7
and moves over by one track in each channel. The floorplan places each pin
on the M5 track nearest its slot, at most 24 nm off, which the top's router
takes up on M6. The partition's signals and supplies end at M6, so M7 and
above are free over it. The slot x values in the table are computed from the
floorplan scripts, not read from a written LEF.

The partition's timing views give the latency of ``clk_core`` inside it as
the minimum and maximum clock tree path at the pin. The top's clock stage
takes their mean, 233.2 ps at SS and 150.5 ps at FF (run T2, on the views of
run E's routed, extracted block), and clocks its own registers that much
after the partition pins. On run T20 the four pins receive the clock at
236.0 to 238.4 ps at SS and 150.9 to 155.9 ps at FF (2.4 and 5.0 ps apart, against
the 10 ps of the requirements), and the top's ``clk_core`` registers have a
mean insertion of 510.0 ps at SS, with arrivals from -19.9 to +33.7 ps
around it at SS and -16.2 to +30.2 ps at FF, inside the 55.6 ps window. The
log macros are clocked -30.5 and -27.5 ps from that mean at SS and -16.5 and -16.4 ps
at FF, ahead of it for their 55 ps of input hold. The partition trunk and branch nets are routed at twice the
layers' spacing. The views are written with ``scan_en`` and
``test_mode`` free, so they also carry a falling-edge arc from ``clk_core`` to
each ``scan_out`` (350 ps at SS, 190 ps at FF, run T5's views).

Every input pin and input bus of each timing view carries ``max_transition :
320`` (``flow/lib/liberty.tcl``): the kit's limit at every corner, which the
cell behind each pin has inside the block. ``write_timing_model`` writes no
limit, and without one the top neither repaired nor checked the slew it
delivers to the partitions: on run T8's extracted top, 50 partition pins had
more than 240 ps at SS and ``u_port3/ctx_credit`` had 441 ps, into a BUFx2
inside the block. With the limit, the top's repairs and sign-off's electrical
check hold these pins as they hold the top's own cells. An integrator who
reads the views holds the same limit. ``test_mode`` has no load inside the
block; its pin carries the limit too.

The views' arcs are measured again after ``write_timing_model``, in the same
session (``flow/tcc_port/abstract.tcl``, commit ``b623eb3``).
``write_timing_model`` gives each input check as one value at an ideal edge,
leaves the clock-gating checks out, takes no derate inside the block, and
writes one clock-to-output table per corner close to the latest path. With
clock uncertainty and input delays at 0, each input's worst path over all
endpoints, clock-gating checks included, is timed with the SDC's derates at
pin slews of 0, 40, 80, 160 and 320 ps, and its setup and hold checks become
tables over that slew, never below the old value. Each output's table is
moved so that its first point is the earliest (fast view) or latest (slow and
typical views) derated clock-to-output, divided by the top's own cell derate,
which the top applies to the view again. Setup at FF through the fast view
can therefore be optimistic by up to the early-late spread of an output; hold
at FF and setup at SS are not. Read on run T10's top, both interface paths
that flat timing failed read 1 to 3 ps more pessimistically through these
views than flat (``runs/2026-12-24-view-arcs-study.rst``). Run T13 was built
on these views, and flat timing of it passes in every mode (setup +5.3 ps at
SS, hold +1.4 ps at FF).

Power grid, supply pins and bumps
---------------------------------

The partition has M1 and M2 rails, M5 straps at a 2.16 um pitch and
horizontal M6 straps, 0.576 um wide at a 4.32 um pitch. The top joins the M6
straps only where its own M7 straps cross them, through V6 arrays, so the
abstract gives each supply pin as those crossings alone: 270 VDD and 304 VSS
shapes, each the width of an M7 strap on an M6 strap (run M's views; the
M6 strap pair nearest the north edge holds VSS alone, since a 0.576 um VDD
strap there would leave the core). Sign-off draws a hardened block's current at the middle of each pin
shape, and with the whole straps as pins run T4's top read 4.43% on VDD
against 0.67% with the crossings ("Top run T5"). A tool that places the
partition must join its supplies at those crossings.

The top adds rails and M5 and M6 straps for its own cells in the strip and
the channels, the M7 straps over everything, and M8 and M9 straps 1.6 um
wide at a 5.0 um pitch, VDD and VSS alternating. The top's supply pins are
its M9 straps. It is fed from 3 x 9 bumps of 16 um on a 50 um pitch,
centred on the die, with VDD where column plus row is even. The bump centres
are at x = 37.37, 87.37 and 137.37 um and y = 41.785 + 50 r um (r = 0 to 8),
14 VDD and 13 VSS bumps, and each lands on the M9 straps of its net under
its footprint. Sign-off feeds 224 VDD and 156 VSS points on those straps
(``power.sources`` in ``signoff/tcc_top.common.toml``, written by ``make
bump_sources`` from the routed top's DEF).

The chip's bump map must place the block's bumps on exactly these centres.
Drop ahead of the bumps belongs to the chip. At the parallel MBIST power of
run T13 (316.0 mW) the block draws about 450 mA at 0.7 V, some
32 mA for each VDD bump. Current density was not checked.

The channels are inside the top's outline. The side channels hold the
descriptor and verdict port buffers. The channels below and between the
partitions hold the partition clock trunk (a buffer and a tap in each), top
registers placed beside the partition pins that they serve (MBIST results,
log inputs, the TAP's data register), repair buffers and the jogs of the M7
buses. Over the partitions the top uses M7 to M9 only. The top's abstract
obstructs M1 to M9 over its whole outline, so the chip routes nothing over
the block.

Clocks and resets
-----------------

============  =========================================================  ==================  ========================
pin           domain                                                     rate                setup / hold uncertainty
============  =========================================================  ==================  ========================
``clk_core``  partitions, summary, log, configuration, timestamp, MBIST  900 MHz (1.111 ns)  35 ps / 10 ps
``hclk``      AHB-Lite slave                                             300 MHz (3.333 ns)  100 ps / 10 ps
``tck``       TAP                                                        50 MHz (20 ns)      100 ps / 10 ps
============  =========================================================  ==================  ========================

The three clocks are asynchronous to each other. In ``shift`` the tester runs
all three at 100 MHz from one source and in phase. The clock pins are on the
south edge, ``clk_core`` at its middle. A chip clock with more jitter than
these uncertainties is outside what was timed.

==============  ============  ===================================  ==================================================================
pin             assertion     release                              resets
==============  ============  ===================================  ==================================================================
``rst_core_n``  asynchronous  synchronized by two flip-flops       checking, summary, log, configuration, timestamp, MBIST DONE
``hresetn``     at any time   synchronous to ``hclk``              the AHB-Lite slave
``trst_n``      asynchronous  asynchronous, with ``tap_tms`` high  the TAP controller, its instruction register, the TDO enable, MODE
==============  ============  ===================================  ==================================================================

In ``test_mode`` the synchronizer is bypassed and the pin drives the core
reset directly. Each reset acts on its own domain alone. We need the
following from the chip:

* At power-up ``rst_core_n`` must be low for at least four ``hclk`` cycles
  while ``hclk`` runs. The AHB request flip-flop and its acknowledge
  synchronizer have no ``hresetn`` reset, so the core reset is what starts
  the handshake from a known state.
* ``hresetn`` must be low for at least two ``hclk`` edges, because the first
  edge after an assertion between edges is not timed.
* ``trst_n`` must be low at power-up. It clears MODE without ``tck``, so MBIST
  is off and checking starts even while ``tck`` is stopped. It stays low in
  ``func``, ``capture`` and ``shift``. To use the TAP, ``trst_n`` is released
  while ``tap_tms`` is high, which keeps the controller in Test-Logic-Reset
  whichever edge sees the release, so the release is not timed. A scan may
  begin at the first rising edge of ``tck`` after it.

When ``rst_core_n`` is sampled high at the end of core cycle ``c0``, the core
logic leaves reset in cycle ``c0 + 2``. The descriptor presented in that
cycle is the first accepted, and the timestamp is 0 in it. An assertion
reaches the core logic two edges after it is sampled. From then on no
descriptor is accepted and the verdict outputs are driven low. A core-side
AHB access during the core reset gets a two-cycle ERROR. One that was
waiting ends the same way, and its write may or may not have taken effect,
but a write answered with ERROR never takes effect after the reset. Every
core reset, however short, shows in ``HSTATUS``, and none can hang the bus or
replay an access.

``hresetn`` resets the slave alone, and checking goes on untouched. The slave
is idle with ``ahb_hreadyout`` high in the next cycle, and a transfer in the
first ``hclk`` cycle after ``hresetn`` rises is taken. A core-side write cut
off by ``hresetn`` is performed once, with its own address and data, or not
at all. Its data is taken at the end of its first data-phase cycle, so
``ahb_hwdata`` must stay valid until the first ``hclk`` edge after
``hresetn`` falls. If a core-side access was cut off, the next core-side
transfer waits until the old one has finished on the core side, so it can
see a few extra wait states.

The fall of ``trst_n`` ends MBIST mode as a load of MBIST_CTRL with MODE
clear does. A run in progress stops with DONE at 0, the log is emptied and
the connection state is cleared. Descriptors are accepted again once the
cleared MODE has crossed into the core domain, even while ``trst_n`` is still
low. The AHB slave, the core-side registers and the timestamp are not reset.

Ports and budgets
-----------------

Budgets are delays outside the block in ps, counted from the mean arrival
of the clock at the block's registers. The hand-off SDCs give them as numbers
from the clock edge at the port. Every minimum delay is 0. The SDCs model
every input as driven by a ``BUFx4_ASAP7_75t_R`` and every output as loaded
with 10 fF, and a chip net with a slower edge or a larger load is outside
what was timed.

==================================================================  =====  =======  ============  =================  ============  ========
ports                                                               edge   pins     clock         func, jtag, mbist  capture       shift
==================================================================  =====  =======  ============  =================  ============  ========
``desc{k}_valid``, ``desc{k}_data[127:0]``                          west   4 x 129  ``clk_core``  in 445             in 445        in 4000
``verd{k}_valid``, ``verd{k}_desc[127:0]``, ``verd{k}_code[15:0]``  east   4 x 145  ``clk_core``  out 555            out 555       out 4000
``ahb_hsel`` to ``ahb_hready``, ``hresetn``                         south  64       ``hclk``      in 1500            in 1500       in 4000
``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``              south  34       ``hclk``      out 1500           out 1500      out 4000
``tap_tms``, ``tap_tdi``                                            south  2        ``tck``       in 8000            in 8000       in 4000
``tap_tdo``, ``tap_tdo_en``                                         south  2        ``tck``       out 8000           out 8000      out 4000
``scan_in[7:0]``                                                    south  8        ``clk_core``  in 444             in 444        in 4000
``scan_out[7:0]``                                                   south  8        ``clk_core``  at most 1111       at most 1111  out 4000
``rst_core_n``                                                      south  1        ``clk_core``  at most 1111       in 200        in 4000
``scan_en``                                                         south  1        ``clk_core``  held at 0          in 1000       in 1000
==================================================================  =====  =======  ============  =================  ============  ========

Descriptors ``desc{k}_*`` and verdicts ``verd{k}_*`` stand beside
``u_port{k}``. TDI and TMS are sampled on the rising edge of ``tck`` and TDO
leaves on the falling edge. Outside ``shift`` nothing samples ``scan_out``,
so it is bounded to one core period instead of given a budget. Outside
``capture`` and ``shift`` the core reset is asynchronous and is bounded to one
core period to its synchronizer, without a hold check. In ``capture`` it
passes the bypass and has two core periods for setup, as the test procedure
holds it.

In ``capture`` and ``shift``, ``scan_en`` changes in the first nanosecond of
a 10 ns tester cycle that has no clock pulse. The change comes at least
10 ns after the last shift pulse and 1.111 ns after the last capture pulse,
and the next pulse follows at least 9 ns later. Its paths are checked for
hold against the pulse before the change, and in ``capture`` for setup nine
core periods after the cycle starts. The chain definitions give these gaps
as a procedure entry, and the scan simulation fails on any clock rise inside
them.

The other two pins are held constant in each mode, and ``scan_en`` is held
at 0 in the three functional modes:

=======  ==========  =============
mode     ``trst_n``  ``test_mode``
=======  ==========  =============
func     0           0
jtag     1           0
mbist    1           0
capture  0           1
shift    0           1
=======  ==========  =============

Descriptors and verdicts pass the top through buffers only, and they carry a
valid bit only, never back-pressured. The top keeps 40 ps of each budget, so
the partition sees 485 ps and 595 ps. The partition's other budgets are
derived in the specification, section "Partition port budgets", and its
outputs are loaded with 4 fF. Paths between the three clocks are bounded to
one period of the receiving clock and not checked for hold (the
specification, section "Top budgets outside the specification's").

The slave serves 32-bit word transfers only. A core-side access waits about
six ``hclk`` cycles (six in the top's bench, run T4). Every response and the
register map are in "Sioule-TCC interface", section "AHB-Lite slave".

Scan
----

The block is full scan with ``SDFHx1`` flip-flops, whose QN output makes
every chain invert. Chip chain ``i`` enters at ``scan_in[i]``, runs through
chain ``i`` of ``u_port0`` to ``u_port3``, each ended by a ``DLLx1`` lockup
latch, then through the top's own segment ``i``, which has a lockup latch
wherever its clock changes, and leaves at ``scan_out[i]``. For shift,
``test_mode`` and ``scan_en`` are 1, ``trst_n`` is 0 and all three clock pins
run at 100 MHz in phase. ``scan_out`` is not gated at the top, so outside
shift it follows the last flip-flop of the top's segment and must not be used
as a functional signal. The chain lengths and inversions, the unscanned TAP
cells and the test procedure are in "Production test", sections "Scan
chains", "Test procedure" and "Chain definitions".

MBIST
-----

One March C- engine in each partition tests its 12 register files in
parallel, and one engine at the top tests both log macros. All five start
from one TAP instruction (codes in "Production test", section "TAP
instructions (``tcc_top``)"):

#. Release ``trst_n`` as above, then load MBIST_CTRL with MODE and START both
   set. One Update-DR is enough, because each partition holds the start
   until its pipeline has drained and its own copy of the mode is set.
#. Wait about 2,600 core cycles (about 2.9 us, or 150 ``tck`` cycles at
   50 MHz). The partitions take 1,282 cycles and all 50 macros 2,673 through
   the TAP in the benches (run T4's sign-off).
#. Load MBIST_STATUS and shift out its 403 bits, laid out as "Production
   test", section "MBIST_STATUS" gives them. The results are valid only when
   the same capture shows DONE at 1.
#. Load MBIST_CTRL with MODE clear, or reset the TAP, to leave MBIST.

A descriptor is accepted only when MODE, as each partition sees it, was 0 in
the cycle in which it is presented and the three before, and descriptors
already accepted finish with their verdicts. While the core domain sees MODE
set, AHB log reads get ERROR and ``LOG_STATUS.BIST`` reads 1.
Any MODE pulse clears all connection state and the log. A second run needs
START again with MODE still set, clearing MODE during a run stops it with
DONE low, and ``rst_core_n`` clears DONE but leaves the fail and row bits of
the last run until the next start.

IR drop
-------

Static drop from the bumps to every cell is held to 3% of the supply at
1.25 times the worse of full-rate traffic and parallel MBIST. Drop scales
with current, so at each scenario's own power this is 2.4%, shared as 0.5%
in the partition and 1.9% at the top, and sign-off judges each level at its
share. Sign-off adds 3 mW to each register file and 6 mW to each log macro on
top of its Liberty power.

====================  ==============  ==========  =====  =====  =====  ====================================================
level                 scenario        power (mW)  VDD    VSS    limit  run
====================  ==============  ==========  =====  =====  =====  ====================================================
``tcc_port``          traffic         66.6        0.29%  0.28%  0.5%   sign-off of run M, fed at the M7 crossings
``tcc_port``          parallel MBIST  74.0        0.35%  0.37%  0.5%   MBIST sign-off of run M, fed at the M7 crossings
``tcc_top``           traffic         296.2       0.63%  0.96%  1.9%   sign-off of run T20, fed at the bumps
``tcc_top``           parallel MBIST  317.9       0.64%  0.88%  1.9%   ``--only power,ir`` on run T20's final views
``tcc_top`` estimate  traffic         292.3       0.61%  1.00%  1.9%   the flow's estimate on run T7's placement
====================  ==============  ==========  =====  =====  =====  ====================================================

The partition's sign-off feeds it at the crossings of the top's M7 straps,
where the chip feeds it (``power.sources`` in
``signoff/tcc_port.common.toml``, written by ``make crossing_sources``).
With release 1.0's 0.288 um M6 straps, parallel MBIST read 0.502% VDD there
(run B, "Partition drop fed at the top's M7 crossings").

Known limitations
-----------------

As of the committed records:

* The top's ECO stage, which could buffer on the routed top, did not finish
  its routing on runs T7 and T8 and is outside the build. The top's final
  views come from the swap stage, which balances the partition clock pins
  and mends hold by threshold-voltage swaps without routing.
* ``signoff/pending`` holds the project's own misses: scan-only routed wire
  is 3.86% of the partition's signal wire (run M) and 10.21% of the
  top's (run T20) against 3%; the partition's utilization at synthesis is
  54.33% against 53%.
* Margins are thin: partition hold +0.6 ps at TT and setup +6.6 ps at SS
  (run M); at the top setup +15.6 ps at SS and hold +5.9 ps at FF, +1.1 ps at FF in flat timing across both levels (run T20).
  Hold buffers are 7.27% of the partition's cell area and 6.86%
  of the top's, most of them the kit's delay cells ``HB1xp67`` to
  ``HB4xp67``, which the platform's dont_use list otherwise bars.
* The SRAM macros (``fakeregfile_128x64``, ``fakeram7_256x256``) have a LEF
  and a typical-only Liberty view and no layout. The GDS holds them as empty
  cells, so DRC and LVS do not see inside them. Timing uses the typical view
  at every corner with a 10% derate, and power adds 3 or 6 mW to the Liberty
  figure, so every timing, power and drop figure that rests on them is an
  estimate.
* The partition's DRC at sign-off sampled 36 of its 153 windows, with 20,897
  markers in 12 rules that stock blocks break too (run E).
* The top's DRC at sign-off sampled 177 of its 882 windows, with 225,192
  markers in 19 rules that stock blocks break too (run T13).
* Capture pulses ``clk_core`` only, so paths that end at ``hclk`` and ``tck``
  registers are not captured. The ``trst_n`` bench case does not prove the
  instruction register's asynchronous reset, since Test-Logic-Reset reloads
  IDCODE on the next edge.
* The TAP has no boundary-scan register, and EXTEST and SAMPLE/PRELOAD select
  BYPASS. The chip's own TAP must provide boundary scan.
* The IDCODE manufacturer field is zero. It is a constant in the frozen RTL,
  so setting it is an RTL change after the freeze and a rebuild of the top.
* Timestamps are 46 bits of core cycles and wrap after about 21.7 hours.
* Not run: current density, dynamic drop, the ECO stage's routing and a
  sign-off of its result.
