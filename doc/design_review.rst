Sioule-TCC design review
========================

Sioule-TCC checks one TCP header descriptor per core cycle on each of four
ports, keeps the connection state in 48 register files and logs violation
contexts in two log macros at the top. Before design work its plan was worked
through case by case (area and pins against the floorplan, budgets across
boundaries and corners, clocks, power and the design's own hazards), and only
faults that a concrete case shows were kept. Rows 1 to 15 come from that
review of the plan and rows 16 to 19 from a second review of the changed
specification. Rows 20 to 34 were found by working cases through
``doc/plan.rst`` and ``doc/interface.rst`` before the RTL was written. Rows 35
to 40 were found by the Murphi models, and row 41 while the AHB handshake was
designed.

A fix marked "Open" is in neither the specification nor the RTL yet. A
covering run marked "planned" does not exist yet. Bench runs are named by
testbench and test (``tcc_port_tb test=forward``).

What has been run
-----------------

All twelve runs of the partition testbench pass (``signoff run
signoff/tcc_port.toml --only design,bench``). They are ``workload``,
``forward``, ``rules``, ``accept``, ``queue``, ``reset``, ``mbist``, two
``mbist_fault`` runs (stuck cells, an address alias and a write disturb),
``cases`` and ``random`` with seeds 1 and 2. The ``mbist`` run includes a
one-cycle ``bist_mode`` pulse, a start in the first cycle of the mode, and
``bist_mode`` held for each length from 1,270 to 1,295 cycles after a start
taken at once, and ``cases`` plays the descriptor files in ``tests/cases/``.
Coverage is 100% of lines and branches, and the bench catches 30 of 30 and
20 of 20 mutants.

The top testbench ``tcc_top_tb`` passes all twelve of its runs
(``signoff run signoff/tcc_top.toml --only bench``): ``workload``, ``ahb``,
``log``, ``reset_core``, ``reset_ahb``, ``tap`` (with a coupling fault in
log macro A that only the last read of March C- finds, and MODE cleared at
each core-cycle offset from four before to three after the end of the run),
``mbist``, ``mbist_fault``
(a stuck cell and a write disturb), ``mbist_reset`` (an address alias and a
stuck log cell, then MBIST_STATUS captured after a core reset at 0 to 40
core cycles before Capture-DR), ``reset_race`` (core resets against a
PORT_CFG write at every offset from -20 to +60 core cycles, ``hclk`` at 300
and 50 MHz) and ``random`` with seeds 1 and 2. The workload stores
256 log entries equal to the model with no context lost, and MBIST through
the TAP takes 2,673 core cycles. Cases it does not contain yet are marked
"planned".

Both Murphi models pass ``make -f model/murphi/model.mk model`` (pipeline
64,710 states, observer 541,228 states), and all twelve variants of
``model-faults`` fail as they must.

The partition's floorplan check (``scripts/check/floorplan_port.tcl``) runs
in CI and checks macro orientation, column pairs, channels, keep-outs and pin
sides.

Both levels have been taken to routed, extracted layouts and GDS, first
for release 1.0 (partition run E, top run T13), for release 1.1 from the
mended RTL (partition run J, top run T17) and for release 1.2 (partition
run M, top run T20). The runs, the checks
that pass or fail and the figures behind each row below are in the README
and in the run records of ``runs/``, which name the release that each
figure is from.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A connection expects sequence 1000. A segment at 900000 (outside the
       window) is followed by one at 1000. If the update ignores the rule
       results, the next expected sequence becomes 900100 and every later
       in-order segment fails. An RST outside the window, an ACK of unsent
       data and a SYN on an open connection do the same.
     - serious
     - The word is written back unchanged unless the segment is accepted.
       Each rule compare is made against both forwarding candidates beside
       the mux, and the rule table marks the rules that drop the segment.
     - ``tcc_port_tb test=accept`` (an out-of-window segment, an RST, an ACK
       of unsent data and a SYN, each followed by in-order traffic),
       ``test=rules``; the observer model's check that a dropped segment
       never changes the state (its variant that ignores the rule results
       fails)
   * - 2
     - The state loop was given 950 ps of logic. At SS an ``SDFHx1`` needs
       81 ps clock-to-Q and 36 ps setup, and with 35 ps uncertainty and the
       5% derate about 909 ps are left, before row 1 adds compares to the
       loop.
     - serious
     - About 900 ps of logic and wire in the loop. Descriptor-only terms are
       computed in S1, and the loop registers may use LVT or SLVT flops.
     - placed ``func`` timing at SS, met (partition +2.0 ps); sign-off setup
       at SS (planned)
   * - 3
     - With a ready signal registered on both sides, the partition sees a
       stop two cycles late and sends two more beats. They are lost or joined
       to the wrong half, so log entries tear.
     - serious
     - Credit flow control on ``ctx_credit``. The 12 credits equal the top's
       buffer for one port and cover the round trip.
     - ``tcc_port_tb test=queue``; ``tcc_top_tb test=workload``, ``test=log``
      
   * - 4
     - The shipped ``fakeregfile_128x64`` model has pins that differ from its
       LEF, and both shipped models OR a write into the old word. A written
       zero never clears a bit, so March C- fails on all 50 macros.
     - serious
     - Own models in ``models/`` with the LEF's pins, a replacing write under
       ``wmask``, and the old word on a read of the row being written.
     - ``tcc_port_tb test=mbist`` and both ``test=mbist_fault`` runs;
       ``tcc_top_tb test=mbist``, ``test=mbist_fault`` (written, not yet
       passing); the same runs on the final netlist (planned)
   * - 5
     - A NONSEQ write in the first ``hclk`` cycle after ``hresetn`` rises is
       dropped while a reset synchronizer still holds the slave, and the
       master gets OKAY.
     - serious
     - ``hresetn`` is released on an ``hclk`` edge by the fabric and is used
       directly as a synchronous reset.
     - ``tcc_top_tb test=reset_ahb``
   * - 6
     - ``rst_core_n`` alone during an AHB log read. The acknowledge never
       comes and ``ahb_hreadyout`` stays low, so the fabric hangs. With
       toggle handshakes a reset of one side can also replay an old request.
     - serious
     - The core's reset state is synchronized into ``hclk``. While it is set,
       core-side accesses get a two-cycle ERROR and a waiting access ends the
       same way. The four-phase handshake neither loses nor replays a request
       when one side is reset.
     - ``tcc_top_tb test=reset_core``, ``test=reset_ahb`` (written, not yet
       passing)
   * - 7
     - MBIST is entered in traffic. The pipeline reads March patterns as
       connection state, false verdicts reach the summary and the log, and
       write-backs in flight meet the state clear on the single write port.
     - serious
     - No descriptor is accepted while ``bist_mode`` or one of its three
       registered copies is set, and the pipeline drains before the memory
       muxes switch. MBIST empties the log. The state clear is a 512-bit
       valid vector, held clear while any copy is set.
     - ``tcc_port_tb test=mbist``; ``tcc_top_tb test=mbist``, ``test=tap``
       (TAP reset in mid-March)
   * - 8
     - The top's drop share of 1.6% rested on an ASAP7 case of about 6 mA a
       bump that read 1.3%. Here a bump carries about 30 mA (VDD and VSS
       alternating on a 50 um pitch), five times as much.
     - serious
     - Shares of 0.5% in the partition and 1.9% at the top. M8 and M9 straps
       near their 2 um maximum, each bump feeding the straps over its own
       footprint, and the drop run at the floorplan before the outline is
       frozen.
     - IR estimate after placement (a flow step, no result recorded yet);
       sign-off ``ir`` at both levels (planned)
   * - 9
     - Sign-off adds 3 or 6 mW to each macro's Liberty power, which follows
       activity. MBIST clocks all 12 macros of a partition and traffic only
       one bank, so the sign-off run does not cover MBIST.
     - serious
     - Sign-off's limits apply to the traffic workload. A script of the
       project takes the power of an MBIST run with each macro at 3 or 6 mW,
       scales it by 1.25 and checks that the two levels' drops add up to at
       most 3%.
     - MBIST IR script, seen to fail once on a raised power (planned)
   * - 10
     - Every partition has its crossing pins at the same places. Giving each
       bus a lane of its own needs about 290 horizontal tracks in a 10 um
       channel, which has 156 on M6.
     - serious
     - Crossing pins on every fourth M7 track, in groups with room for power
       straps. In each channel every bus from above moves over by one track.
     - top global route without channel overflow (planned)
   * - 11
     - The clock spine reached ``u_port0`` and ``u_port3`` about 150 ps apart
       at SS, far outside 5% of the period for the port registers.
     - serious
     - The four partition clock pins are balanced to within 10 ps.
     - flat timing (planned); the project's skew report (planned)
   * - 12
     - The connection-state fields added up to 190 bits, not 192.
     - minor
     - Spare bits, always written as zero. Four remain ([191:188]) since
       ``wsyn`` took bit 187.
     - ``tcc_port_tb test=queue`` (each context carries the prior state word)
   * - 13
     - The forwarding text put the read of descriptor N three cycles ahead of
       the write of N-3. Both are sampled at the same edge.
     - minor
     - Text corrected. The forwarding set N-1 to N-3 is unchanged.
     - Murphi pipeline model; ``tcc_port_tb test=forward``
   * - 14
     - Registering descriptors and verdicts on both sides of the top adds two
       cycles and breaks their port budgets.
     - minor
     - Descriptors and verdicts pass the top through buffers only.
     - ``tcc_top_tb test=workload`` (latency of 5 cycles), written, not yet
       passing
   * - 15
     - Six 8.36 um columns filled the middle third with no room for pin
       channels, and columns back to back cannot share a channel when all
       pins are on one edge.
     - minor
     - Columns paired face to face, one of each pair mirrored, with a 5 to
       8 um channel. The array is about 70 um wide and west-to-east nets pass
       over it.
     - the partition's floorplan check in CI, on the partition placed at full
       size

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - Four ports with a context every four cycles deliver two 256-bit halves
       a cycle. A writer that writes macro A or B alone, round robin, stores
       one half a cycle, so the buffers fill and contexts are dropped while
       the log still has room.
     - serious
     - Fixed in the specification. The writer writes both halves of one
       complete context in the same cycle, one context a cycle. Without log
       reads no context is lost before 256 entries are stored.
     - ``tcc_top_tb test=workload``, ``test=log``
   * - 17
     - ``hclk`` launches a configuration write and ``hresetn`` clears the
       address and data flops while the core side is still synchronizing the
       request. The core loads a mixture of old and cleared bits.
     - serious
     - Fixed in the specification. The holding flops have no reset and change
       only when a new request starts. After ``hresetn`` no request starts
       until the core side has finished the old one.
     - ``tcc_top_tb test=reset_ahb``
   * - 18
     - ``hresetn`` is used as a synchronous reset but was declared
       asynchronous and given no budget, so its path to the slave's flops is
       never timed.
     - serious
     - Fixed in the specification. ``hresetn`` is an ``hclk`` input with the
       1.5 ns AHB budget, timed for setup and hold, with no false path. The
       locked port limits name ``ahb_*``, which does not match ``hresetn``,
       so the SDC constrains it without a locked bar.
     - placed top ``func`` timing at SS, met (+83.7 ps); sign-off timing
       (planned)
   * - 19
     - A full log stops taking contexts, the queues freeze, and after a clear
       the first entries are contexts from before the clear.
     - serious
     - Fixed in the specification. A full log keeps discarding whole contexts
       and returning their credits. A clear records the timestamp counter as
       a boundary and older contexts are discarded. The end of MBIST does the
       same.
     - ``tcc_top_tb test=log``, ``test=mbist``

Specification and interface
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - The plan put the register file's pins on a short edge. The LEF has all
       210 signal pins on the west long edge at x = 0 on M4, so an array
       drawn for short-edge pins faces them into a neighbour or the core edge.
     - serious
     - Fixed in ``doc/plan.rst``. Pins on the long edge are what lets the
       west column of each pair be mirrored to face a shared channel.
     - the partition's floorplan check in CI (macro orientation and pin
       sides)
   * - 21
     - ``doc/plan.rst`` sends west-to-east nets over the array on M5 and M6.
       M5 is vertical in the ASAP7 technology LEF and M4 is blocked by the
       macros, so only M6 carries them.
     - minor
     - Fixed in ``doc/plan.rst``. West-to-east nets cross the array on M6,
       and M5 runs north and south.
     - partition global route (planned)
   * - 22
     - The south strip at 52% leaves about 1,960 um2 for the top's cells,
       which is 17,000 cells at the partition's mean cell area. The top holds
       about 8,700 flip-flops (6,144 of them in the four 12-beat context
       buffers, then the summary, the 403-bit MBIST status and the registers
       at the partition boundary). At 0.3645 um2 for an ``SDFHx1`` these
       alone take about 3,200 um2, and with the context muxes the cells come
       to about 4,000 um2. The strip then sits at about 67%.
     - serious
     - Fixed. The top's own logic synthesized to 25,444 cells (8,749
       flip-flops), so the strip was made 115.29 um tall (427 rows) and the
       die 174.74 x 483.57 um. That outline was frozen with the RTL, and the
       locked limits carry it as the die-area goal. The strip is at 51.7%
       after synthesis against 52%.
     - top synthesis and placement; ``make check_targets`` on run T4 (51.7%);
       run T7 at the same outline
   * - 23
     - The plan balances the four partition clock pins but sets no arrival
       for the top's own core registers. With 200 ps of tree inside a
       partition, a top register clocked at the pins' time sends
       ``ts_value``, ``cfg_*``, ``ctx_credit`` and ``bist_*`` (66 bits a
       partition) to flops clocked 200 ps later, so each of these paths needs
       about 200 ps of hold buffering. ``ctx_*`` and ``evt_*`` lose the same
       200 ps of setup on the route of about 270 um from ``u_port3``.
     - serious
     - Fixed as proposed. The top's clock stage reads the partition's
       insertion from its Liberty views (233.2 ps SS, 150.5 ps FF) and
       feeds the four partition pins that much ahead of the top's own
       registers. On run T8 the pins receive the clock 0.8 ps apart at SS
       and 1.2 ps at FF, sign-off meets setup (+20.4 ps) and hold (+5.4 ps)
       in every mode, and flat timing across both levels agrees. On run T9
       the pins came out of detailed routing 24.7 ps apart (12.2 ps at SS
       after the swap stage), traced to coupling on the hand-built trunk.
       With the trunk routed at double spacing, run T10's pins are 4.2 ps
       apart at SS and 4.3 ps at FF. On run T13, built on the corrected
       partition views, they are 2.2 and 4.1 ps apart, the top signs off
       (setup +5.3 ps, hold +1.2 ps) and flat timing passes.
     - ``make check_targets``, top sign-off and ``make check_flat`` on runs
       T8, T9, T10 and T13; top hold buffers 8.25% (T8), 9.15% (T9), 9.25%
       (T10) and 7.92% (T13, the kit's delay cells) of cell area against 10%
   * - 24
     - A core-side write waits in the handshake and ``rst_core_n`` gives a
       core reset of two core cycles (2.2 ns), shorter than one ``hclk``
       period. ``HSTATUS.CORE_RESET`` may never be sampled, so no ERROR is
       given. After the reset the core side ignores the standing request
       (not seen low since its reset), no acknowledge comes and
       ``ahb_hreadyout`` stays low. A core side that acted on it instead would
       replay a write taken before the reset.
     - serious
     - Fixed another way than proposed. After a core reset the core side
       keeps its ready flag low until the slave's synchronized copy, echoed
       back into the core domain, has been seen low and the request is low. A
       request seen high before then is acknowledged with an error flag and
       not performed. The slave counts ready only after four high samples.
       Every core reset, however short, therefore shows in ``HSTATUS`` and
       ends a waiting transfer with ERROR, and a write answered with ERROR
       never takes effect after the reset.
     - ``tcc_top_tb test=reset_core``, which includes a two-cycle core reset
       during a waiting write, and ``tcc_top_tb test=reset_race``, which
       sweeps one- and two-cycle core resets against a ``PORT_CFG[3]`` write
       at every offset from -20 to +60 core cycles, with ``hclk`` at 300 and
       50 MHz
   * - 25
     - At power-up ``trst_n`` is held low and ``tck`` is stopped, as on a
       board whose JTAG port is idle. Only the TAP controller and its
       instruction register are reset asynchronously, so MODE of MBIST_CTRL
       waits for a ``tck`` edge that never comes. If it comes up 1, the
       core sees ``bist_mode``, accepts no descriptor and discards every
       context.
     - serious
     - Fixed. MODE is reset asynchronously by ``trst_n``, like the TAP
       controller, and is not scanned.
     - four-state reset simulation with ``tck`` stopped and ``trst_n`` low
       (planned)
   * - 26
     - After one MBIST run the start toggle in ``tck`` is 1 and MODE is still
       set. ``rst_core_n`` alone clears the core side's toggle synchronizer
       and edge detector, which then see the level 1 as a new edge and start a
       second run.
     - minor
     - Fixed. While the core is in reset, the core side's copy of the start
       toggle follows the synchronized value, so a core reset never starts a
       run.
     - ``tcc_top_tb test=reset_core`` with a core reset in MBIST mode after a
       run (planned)
   * - 27
     - MODE and START set in one Update-DR cross on separate synchronizers,
       so the start can reach a partition a cycle before its registered
       ``bist_mode``. ``doc/plan.rst`` takes a start only while the
       registered mode is 1, which drops it, and then DONE never rises.
       ``doc/interface.rst`` holds it.
     - minor
     - Fixed. A start is held from the first cycle of the mode until the
       pipeline is empty and the registered mode is 1. The pipeline model
       found the same fault.
     - ``tcc_port_tb test=mbist`` (a start in the first cycle of the mode);
       Murphi pipeline model
   * - 28
     - A TAP reset in mid-March clears MODE. The specification does not say
       whether the engines stop, so an engine that runs on can write its
       pattern while the muxes are back on the pipeline.
     - minor
     - Fixed. A fall of ``bist_mode`` stops the run, the muxes return to the
       pipeline, and ``bist_done`` stays low.
     - ``tcc_port_tb test=mbist`` and the runs stopped early in
       ``test=mbist_fault``; ``tcc_top_tb test=tap``, where ``trst_n``
       alone stops a run started through the TAP with traffic on all four
       ports (sign-off bench at the top, this session)
   * - 29
     - The descriptors accepted just before ``bist_mode`` rises reach S3
       after the registered mode is 1, when the previous-descriptor register
       is held clear. Their contexts carry either the previous descriptor or
       zero, depending on where the register is read.
     - minor
     - Fixed. The field is zero for the first descriptor accepted after a
       reset or MBIST mode, and descriptors that drain into MBIST mode keep
       theirs.
     - Murphi pipeline model (previous-descriptor check);
       ``tcc_port_tb test=mbist``
   * - 30
     - The timestamp is 46 bits and wraps after 2^46 core cycles (21.7 h).
       With an unsigned compare, every context after the wrap is older than a
       boundary recorded before it and is discarded until the next clear.
       With a modulo compare, contexts more than 2^45 cycles (10.9 h) after a
       clear are discarded. Either way the log stops recording in a long run
       although it has room.
     - serious
     - Fixed. The boundary compare (bit 45 of the timestamp minus the
       boundary) applies only for 4,096 core cycles after a clear or the end
       of MBIST mode, so the counter's wrap never reaches it.
     - ``tcc_top_tb test=log`` for the clear; a
       proof of the compare window (planned)
   * - 31
     - The four-port workload fills the writer exactly, one context a cycle.
       Each AHB log read costs the writer one cycle, and the deficit never
       drains. In a cycle model of the stream, the first context is lost
       after eight reads (with a read every 18 core cycles, at about 160
       entries).
     - minor
     - Documented, no design change, because at this rate the log fills in
       256 cycles anyway. ``doc/plan.rst`` promises no loss only without log
       reads. ``doc/interface.rst`` does not say it yet.
     - ``tcc_top_tb test=log`` with reads during the fill (planned)
   * - 32
     - ``ctx_lost`` pulses reach no register, so software cannot tell a log
       that missed contexts from a complete one.
     - minor
     - Fixed with a register per port instead of a sticky bit. ``LOST[k]``
       counts the contexts dropped in partition ``k`` and saturates at
       65,535.
     - a ``tcc_top_tb`` run that fills a partition's queue (planned)
   * - 33
     - ``doc/plan.rst`` refers to ``doc/interface.rst`` for the partition's
       control-port budgets, which it does not give, and the top has no
       budget for ``tap_*``, ``scan_*``, ``test_mode``, ``rst_core_n`` and
       ``trst_n``. The first placed run of either level fails CI on
       unconstrained endpoints.
     - minor
     - Fixed. The partition budgets are derived in ``doc/plan.rst``
       ("Partition port budgets"), and every port has a budget in each
       mode's SDC.
     - early check for unconstrained endpoints, passing on the placed
       partition
   * - 34
     - AMBA allows HRESETn to be asserted asynchronously and requires only a
       synchronous release. The plan calls a synchronous assertion an AMBA
       rule and times ``hresetn`` as an ``hclk`` input, so a fabric that
       asserts it between edges gives the slave an untimed reset edge.
     - minor
     - Fixed in ``doc/plan.rst``. ``hresetn`` may be asserted at any time and
       is deasserted synchronously. The plan still gives a low time of one
       ``hclk`` edge. It needs two, because the first edge after an
       assertion between edges is not timed.
     - none (integration requirement)

Model checking
--------------

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 35
     - A ``bist_mode`` pulse of one or two cycles, as when ``trst_n`` clears
       MODE just after an Update-DR has set it, cleared the valid vector
       while write-backs of descriptors accepted before it were still to
       come. They set their valid bits again, and the next descriptor of that
       connection saw the old state.
     - serious
     - Fixed. ``bist_mode`` passes three registers, no descriptor is accepted
       while any copy is 1, and the valid vector is held clear at every edge
       at which a copy is 1.
     - Murphi pipeline model (its one-register variant fails);
       ``tcc_port_tb test=mbist`` (a one-cycle pulse)
   * - 36
     - A start arriving in the first cycle of the mode was lost.
     - minor
     - See row 27.
     - See row 27.
   * - 37
     - A connection closed by FIN could not be opened again. CLOSING was left
       only by an RST, so a new SYN from side 0 got DATA_AFTER_FIN and
       SYN_ON_OPEN and was dropped, and so was every later segment of the new
       connection.
     - serious
     - Fixed. A pure SYN from side 0 in CLOSING is checked and applied
       against the all-zero word, as in CLOSED.
     - Murphi observer model; ``tests/cases/closing_reopen.hex`` in
       ``tcc_port_tb test=cases``
   * - 38
     - Side 1's window from the SYN-ACK is unscaled but was compared with
       scaled ones. Its first later segment without ACK progress got
       WINDOW_SHRINK, and data from side 0 beyond side 1's real window went
       unflagged until side 1 sent again.
     - serious
     - Fixed. The ``wsyn`` bit keeps that window unscaled and rule 2 off for
       side 1 until side 1 sends a segment without SYN.
     - Murphi observer model; ``synack_window_scale.hex`` in
       ``tcc_port_tb test=cases``
   * - 39
     - An RST with the ACK flag and a smaller window than the last (resets
       often carry 0) failed WINDOW_SHRINK, though it was accepted and
       closed the connection.
     - minor
     - Fixed. Rule 2 does not apply to an RST.
     - Murphi observer model; ``rst_window_zero.hex`` in
       ``tcc_port_tb test=cases``
   * - 40
     - Segments that the other side sent before an RST reached it arrive
       after the RST has closed the word, and get NO_HANDSHAKE.
     - minor
     - Documented behaviour, no change. Telling them from stray segments
       needs state that the word does not keep.
     - Murphi observer model (its variant that lets the other side go on
       fails); ``rst_crossing.hex`` in ``tcc_port_tb test=cases``

AHB handshake
-------------

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 41
     - The first handshake relied on a fixed clock ratio after ``hresetn``.
       An ``hresetn`` that cut a raised request short could let the core side
       act on it after a new request had started, so at ratios near 1:1 a
       write answered OKAY was lost.
     - serious
     - Fixed. ``hresetn`` never lowers a raised request. The request stays up
       until the core side acknowledges it or is seen in reset, and a new
       transfer waits until that cycle has finished.
     - ``tcc_top_tb test=reset_ahb`` at ratios near 1:1 (planned). A scratch
       random test at seven clock ratios was run during design and is not in
       the repository.

Cases worked without a fault
----------------------------

* Partition area: (2,650 + 3,370 um2) / 0.53 is about 11,360 um2, which is
  151 x 76 um. Two rows of 33.6 um macros take 67.2 um of the 76 um height.
* Partition pins: 129 on the west edge, 145 on the east edge and 341 on the
  south edge. Over ``u_port0`` the buses of the three partitions above need
  about 1,000 M7 tracks. In groups of four tracks this spans about 87 um of
  the 151 um width, before the strap pairs.
* Loop budget: 1,111 ps less 81, 36 and 35 ps leaves 959 ps, and about
  909 ps after the 5% derate, so the 900 ps of logic and wire holds.
* Credit loop: the last beat of a context, loaded at edge 0, reaches the
  top's input register at edge 1 and the buffer at edge 2. The writer takes
  the context and sets the first credit at edge 3, the partition registers
  it at edge 4 and counts it at edge 5, and a beat can use it at edge 6.
  The first beat was loaded at edge -3, so a credit comes back nine cycles
  after its beat and 12 credits leave three cycles of margin. In a cycle
  model of the four-port workload with every port in phase, the writer
  settles into serving the ports on successive cycles and nothing is lost
  from 9 credits up.
* MBIST: 10 operations on 128 rows take 1,280 cycles and on 256 rows 2,560
  cycles, so about 2,600 with synchronizers and drain, inside 4,000. The
  status register has 1 + 4 x 96 + 18 = 403 bits and ``bist_addr`` has
  12 x 7 = 84.
* Forwarding: the read address of descriptor N and the write-back of N-3 are
  both sampled at the end of cycle t+1.
* IR drop: 0.5% + 1.9% = 2.4% at the scenario's power, which is 3.0% at 1.25
  times.
* Register map: ``FIRST[k]`` ends at 0x17C + 0x80k, below ``STICKY[k+1]``,
  and ``LOG`` spans 0x4000 to 0x7FFC, so no two registers overlap.
* TAP: Capture-IR loads 0101 (01 in the low bits), BYPASS is all ones and the
  IDCODE's bit 0 is 1.
