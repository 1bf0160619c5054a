Sioule-TCC integration notes
============================

Sioule-TCC is the TCP session conformance checker of a four-port 400GbE
protocol tester, built in ASAP7 at a 900 MHz core clock. Each port feeds one
parsed-header descriptor per core cycle into its own partition, ``tcc_port``,
which checks it against 16 maskable rules and passes it on with a 16-bit
verdict five cycles later, never stalled. The top, ``tcc_top``, places the
partition four times (``u_port0`` at the south to ``u_port3``) and adds an
AHB-Lite slave, an error summary by rule and port, and a 256-entry log of
violation contexts. Production test is full scan, memory BIST on all 50 SRAM
macros and an IEEE 1149.1 TAP.

The partition is built with ``VIOLATION_QUEUE_DEPTH`` = 4 and
``CTX_CREDITS`` = 12, and the top places it without overrides. Synthesis gives
23,275 cells for each partition and 25,082 for the top's own logic. The
outlines are frozen with the RTL: the partition is 160.92 x 81.54 um and the
top die 174.74 x 483.57 um (``doc/plan.rst``, "RTL freeze").

Formats, rules, the pipeline and the derivation of every budget are in
``doc/plan.rst``. Every port and register, with its cycle-level behaviour, is
in ``doc/interface.rst``. Faults found in the plan and what covers them are in
``doc/design_review.rst``.

Hand-off views
--------------

``make`` builds every view from the RTL. The partition's timing views and
abstract are written from its routed, extracted block, one corner a session,
with ``scan_en`` and ``test_mode`` free so that they carry every interface
arc that a mode at the top times.

.. list-table::
   :header-rows: 1

   * - view
     - ``tcc_port``
     - ``tcc_top``
   * - GDS
     - ``build/tcc_port/7_final.gds``
     - ``build/tcc_top/7_final.gds``, with the partition's GDS merged
   * - routed netlist with scan chains
     - ``build/tcc_port/7_final.v``
     - ``build/tcc_top/7_final.v``, the partitions as cells
   * - SPEF
     - ``build/tcc_port/7_final.spef``
     - ``build/tcc_top/7_final.spef``
   * - LEF abstract
     - ``build/tcc_port/tcc_port.lef``, supply pins on M6 where the top's M7
       straps cross
     - none, the top is not placed further
   * - Liberty, slow (SS), typical (TT) and fast (FF)
     - ``build/tcc_port/tcc_port_{slow,typical,fast}.lib``
     - none
   * - scan chain definitions
     - ``build/tcc_port/scan_chains.txt``
     - ``build/tcc_top/scan_chains.txt``, chip chains through the four
       partitions and the top's segment, with the test procedure
   * - SDC
     - ``constraints/tcc_port/MODE.sdc``
     - ``constraints/tcc_top/MODE.sdc``, modes ``func``, ``jtag``,
       ``mbist``, ``capture`` and ``shift``
   * - TAP instruction table
     - none, the partition has no TAP
     - ``doc/plan.rst``, "Test control and TAP"

The SDCs take the mean clock arrival from the sign-off tool's SDC
procedures, so they read only where that tool is installed.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - domain
     - rate
     - setup / hold uncertainty
   * - ``clk_core``
     - partitions, summary, log, configuration, MBIST
     - 900 MHz (1.111 ns)
     - 35 ps / 10 ps
   * - ``hclk``
     - AHB-Lite slave
     - 300 MHz (3.333 ns)
     - 100 ps / 10 ps
   * - ``tck``
     - TAP
     - 50 MHz (20 ns)
     - 100 ps / 10 ps

The three clocks are asynchronous to each other. In ``shift`` mode the tester
runs all three at 100 MHz from one source and in phase. The clock pins are on
the south edge, and the four partition clock pins are balanced to within
10 ps inside the block.

.. list-table::
   :header-rows: 1

   * - pin
     - assertion
     - release
     - resets
   * - ``rst_core_n``
     - asynchronous
     - asynchronous, synchronized inside by two flip-flops
     - checking, summary, log, configuration, MBIST results
   * - ``hresetn``
     - at any time
     - synchronous to ``hclk``
     - the AHB-Lite slave
   * - ``trst_n``
     - asynchronous
     - asynchronous, with ``tap_tms`` high
     - the TAP controller, its instruction register and MBIST MODE

Each reset acts on its own domain. We need the following from the chip:

* At power-up ``rst_core_n`` must be low for at least four ``hclk`` cycles
  while ``hclk`` runs. The AHB request flip-flop and its acknowledge
  synchronizer have no ``hresetn`` reset, so the core reset is what starts
  the handshake from a known state.
* ``hresetn`` must be low for at least two ``hclk`` edges, because the first
  edge after an assertion between edges is not timed. It is used directly as
  a synchronous reset and timed as an ``hclk`` input.
* ``trst_n`` should be low at power-up. It clears MODE without ``tck``, so
  MBIST is off and checking starts even while ``tck`` is stopped. In ``func``
  it stays low. When the TAP is to be used, ``trst_n`` is released while
  ``tap_tms`` is high, which keeps the controller in Test-Logic-Reset
  whichever edge sees the release, so the release is not timed.

When ``rst_core_n`` is sampled high at the end of core cycle ``c0``, the
first descriptor accepted is the one presented in ``c0 + 2``. During the core
reset no descriptor is accepted and no verdict is driven. In ``test_mode``
the synchronizer is bypassed and the pin drives the core reset directly.

``hresetn`` resets the slave alone, and checking goes on untouched. A
transfer in the first ``hclk`` cycle after it rises is taken. If a core-side
access was cut off by ``hresetn``, the next core-side transfer waits until
the old one has finished on the core side, so it can see a few extra wait
states.

Ports and timing budgets
------------------------

Budgets are delays outside the block, counted from the mean arrival of the
clock at the registers on the port paths. Every minimum delay is 0. Every
input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - pins
     - clock
     - ``func``, ``jtag``, ``mbist``, ``capture`` (ps)
     - ``shift`` (ps)
   * - ``desc{k}_valid``, ``desc{k}_data[127:0]``
     - west, beside ``u_port{k}``
     - 4 x 129
     - ``clk_core``
     - in 445
     - in 4000
   * - ``verd{k}_valid``, ``verd{k}_desc[127:0]``, ``verd{k}_code[15:0]``
     - east, beside ``u_port{k}``
     - 4 x 145
     - ``clk_core``
     - out 555
     - out 4000
   * - AHB-Lite inputs (``ahb_hsel`` to ``ahb_hready``) and ``hresetn``
     - south
     - 64
     - ``hclk``
     - in 1500
     - in 4000
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - south
     - 34
     - ``hclk``
     - out 1500
     - out 4000
   * - ``tap_tms``, ``tap_tdi``
     - south
     - 2
     - ``tck``, rising edge
     - in 8000
     - in 4000
   * - ``tap_tdo``, ``tap_tdo_en``
     - south
     - 2
     - ``tck``, falling edge
     - out 8000
     - out 4000
   * - ``scan_in[7:0]``
     - south
     - 8
     - ``clk_core``
     - in 444
     - in 4000
   * - ``scan_out[7:0]``
     - south
     - 8
     - ``clk_core``
     - at most 1111 to the pin, no budget
     - out 4000
   * - ``rst_core_n``
     - south
     - 1
     - none, or ``clk_core`` in test
     - at most 1111 to the synchronizer, no hold check, and in 200 in
       ``capture``
     - in 4000
   * - ``trst_n``, ``test_mode``, ``scan_en``
     - south
     - 3
     - none
     - constant in each mode, not timed
     - constant, not timed

Descriptors and verdicts pass the top through buffers only. The top keeps
40 ps of each budget, so the partition sees 485 ps and 595 ps. The other
partition budgets are derived in ``doc/plan.rst`` ("Partition port budgets")
and set in ``constraints/tcc_port/``. Descriptors carry a valid bit only and
are never back-pressured.

AHB-Lite slave
--------------

The slave decodes ``ahb_haddr[15:0]`` and serves 32-bit word transfers only.
Bursts are taken as single transfers and ``ahb_hprot`` is ignored. The
register map is in ``doc/interface.rst``.

.. list-table::
   :header-rows: 1

   * - access
     - response
   * - ``ID`` or ``HSTATUS`` (``hclk`` domain)
     - OKAY, no wait state
   * - any other register or the log (core domain)
     - OKAY after about six ``hclk`` cycles of wait states
   * - write to a read-only register
     - OKAY, ignored
   * - ``ahb_hsize`` other than 2, or an address that is not word-aligned
     - two-cycle ERROR, no effect
   * - unmapped address
     - two-cycle ERROR, no effect
   * - core-side access while ``HSTATUS.CORE_RESET`` is 1
     - two-cycle ERROR
   * - core-side access waiting when the core enters reset
     - two-cycle ERROR, and a write may or may not have taken effect
   * - core-side access waiting across a core reset too short to show in
       ``HSTATUS``
     - ERROR, and the access is not performed unless the core side took it
       before the reset
   * - log read while MBIST mode is set
     - two-cycle ERROR

No core reset, however short, can hang the bus or replay an access.

At the full four-port rate of one violation in four descriptors the log
fills in 256 cycles, and later contexts are discarded until software clears
it. Each AHB log read delays the log writer by one cycle, so reads during the
fill can cost contexts. Those are dropped on full partition queues and
counted in ``LOST[k]``, which saturates at 65,535. Contexts discarded by a
full log are not counted. ``LOG_STATUS.FULL`` shows that case.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads ``0101`` and a TAP reset selects IDCODE. TDI and TMS are sampled on the
rising edge of ``tck``. The instruction register and the MBIST_CTRL bits
update on the falling edge of ``tck`` in Update-IR and Update-DR.
``tap_tdo`` changes on the falling edge, and ``tap_tdo_en`` is high in
Shift-IR and Shift-DR to drive an outside tristate. Data registers shift LSB
first.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - ``0001``
     - IDCODE
     - 32 bits, ``0x17CC0001``
   * - ``1000``
     - MBIST_CTRL
     - 2 bits, [0] MODE and [1] START
   * - ``1001``
     - MBIST_STATUS
     - 403 bits, layout in ``doc/plan.rst``
   * - ``1111`` and every other code
     - BYPASS
     - 1 bit

IDCODE carries version 1 and part number ``0x7CC0``, with the manufacturer
field at zero.

Scan
----

The block is full scan with ``SDFHx1`` flip-flops, which have only a QN
output, so every chain inverts. There are eight chip-level chains. Chain
``i`` runs from ``scan_in[i]`` through chain ``i`` of ``u_port0`` to
``u_port3`` in turn, each ended by a ``DLLx1`` lockup latch, and then through
the top's own chain ``i`` to ``scan_out[i]``. The top's chain has a
``DLLx1`` wherever its clock changes between ``clk_core``, ``hclk`` and
``tck``. Lengths are within 2% of each other at each level and the chains are
ordered by placement. Scan insertion has not been run yet, so chain lengths,
and with them whether ``scan_out[i]`` is inverted from ``scan_in[i]``, are
not known.

For shift, ``test_mode`` and ``scan_en`` are 1 and all three clock pins run
at 100 MHz. For capture, ``scan_en`` is 0 and the clocks run at their
functional rates, at which ``capture`` is timed. ``scan_en`` also drives the
SE pin of every clock gate. The TAP controller, its instruction register,
MODE and the TDO flip-flop are not on the chains. ``trst_n`` is held low
during shift and capture so that they stay in Test-Logic-Reset and are known
to the pattern generator.

MBIST
-----

One March C- engine in each partition tests its 12 register files in
parallel, and one engine at the top tests both log macros. All five start
from one TAP instruction:

#. Release ``trst_n`` as above, then load MBIST_CTRL with MODE and START
   both set. One Update-DR is enough, because each partition holds the start
   until its pipeline has drained and its own copy of the mode is set.
#. Wait about 2,600 core cycles (about 2.9 us, or 150 ``tck`` cycles at
   50 MHz). The partitions take 1,280 cycles and the log macros 2,560.
#. Load MBIST_STATUS and shift out its 403 bits. Bit 0 is DONE. Each macro
   has a fail bit and the row of its first failing read.
#. Load MBIST_CTRL with MODE clear, or reset the TAP, to leave MBIST.

Each partition passes ``bist_mode`` through three registers and accepts a
descriptor only when the mode was 0 in the cycle it is presented and the
three before. Descriptors already accepted finish with their verdicts. While
MODE is set, and for a few core cycles after it is cleared, descriptors are
not accepted and produce no verdict, AHB log reads get ERROR and
``LOG_STATUS.BIST`` reads 1. Any MODE pulse, even one core cycle long at the
partitions, clears all connection state and the log, and checking restarts
with empty state.

A second run needs START again with MODE still set. Clearing MODE during a
run stops it with DONE low. ``rst_core_n`` clears the results.

Power grid and bumps
--------------------

The partition has M1 and M2 rails and M5 and M6 straps, and its supply pins
are its M6 straps. The top adds M7 straps over everything, then M8 and M9
straps near their 2 um maximum width. The block is fed from bumps on a
50 um pitch with VDD and VSS alternating, each bump feeding the straps over
its own footprint, so the chip's bump map must place the block's bumps on
that grid.

Static drop inside the block, from the bumps to every cell, is held to 3% of
the supply at 1.25 times the worse of full-rate traffic and parallel MBIST.
It is shared as 0.5% in the partition and 1.9% at the top at the scenario's
own power. Drop ahead of the bumps belongs to the chip.

The plan estimates about 60 to 80 mW a partition and 25 mW for the top at
0.7 V. Sign-off counts 3 mW for each ``fakeregfile_128x64`` and 6 mW for each
``fakeram7_256x256`` on top of their Liberty power, and MBIST clocks all 50
macros at once (156 mW of macro power).

Known limitations
-----------------

* The block is not signed off. Both levels are placed and meet ``func`` setup
  at the slow corner (partition +2.0 ps, top +83.7 ps). Clock trees, routing,
  GDS, sign-off timing and IR drop have not been run at either level.
* The top testbench does not pass yet, so the top-level behaviour in these
  notes (AHB-Lite responses, resets, TAP and MBIST) is specified but not yet
  shown in simulation. A four-state power-up simulation with ``tck`` stopped
  and ``trst_n`` low is planned.
* The arrival of the top's own core registers against the partitions' clock
  pins is open until the top's clock tree is built. The partition Liberty
  views have no clock tree, so they carry no insertion delay.
* The SRAM macros (``fakeregfile_128x64``, ``fakeram7_256x256``) come with a
  LEF and a typical-only Liberty view and no layout. The GDS will hold them as
  empty cells, and timing through them uses a 10% derate, so figures that
  rest on them are estimates.
* The IDCODE manufacturer field is zero. It is a constant in the RTL and
  must be set before the final netlist.
* The TAP has no boundary-scan register and no EXTEST or SAMPLE/PRELOAD. The
  chip's own TAP must provide those.
* Timestamps are 46 bits of core cycles and wrap after about 21.7 hours.
