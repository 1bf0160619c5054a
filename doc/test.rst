Production test
===============

Sioule-TCC is tested by full scan, by a March C- memory BIST on all 50 SRAM
macros and through an IEEE 1149.1 TAP. The TAP and the test controller sit in
the top, ``tcc_top``. The partition, ``tcc_port``, has no TAP: its scan and
MBIST pins are driven by the top, and it is tested only where it stands, as
``u_port0`` to ``u_port3``. The MBIST sequence itself is given in the
integration notes, section "MBIST".

TAP instructions (``tcc_top``)
------------------------------

The instruction register is 4 bits long and loads ``0101`` in Capture-IR. A
TAP reset, by ``trst_n`` low or in Test-Logic-Reset, selects IDCODE. TDI and
TMS are sampled on the rising edge of ``tck``, and ``tap_tdo`` changes on the
falling edge, with ``tap_tdo_en`` high in Shift-IR and Shift-DR. The
instruction and the MBIST_CTRL fields update on the falling edge in Update-IR
and Update-DR. Every data register shifts least significant bit first, and
TDI enters at its most significant bit.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - length
     - captured
     - fields
   * - ``0001``
     - IDCODE
     - device identification
     - 32
     - ``0x17CC0001``
     - [31:28] version 1, [27:12] part ``0x7CC0``, [11:1] manufacturer 0,
       [0] 1
   * - ``1000``
     - MBIST_CTRL
     - MBIST control
     - 2
     - [0] MODE as it stands, [1] 0
     - [0] MODE, [1] START
   * - ``1001``
     - MBIST_STATUS
     - MBIST results
     - 403
     - DONE and the results
     - see below
   * - every other code, ``1111`` included
     - BYPASS
     - bypass
     - 1
     - 0
     -

Update-DR of MBIST_CTRL sets the MBIST mode from MODE, and starts a run of all
five engines when MODE and START are both 1. A TAP reset clears MODE. The TAP
has no boundary register, so EXTEST and SAMPLE/PRELOAD are not implemented
and their codes select BYPASS.

MBIST_STATUS
~~~~~~~~~~~~

Bit 0 is DONE: every engine has finished, synchronized into ``tck``. The
other bits are captured without a synchronizer, since they hold still while
DONE is 1, so they are valid only when the same capture shows DONE at 1.
Each macro has a fail bit and the row of its first failing read. The row is 0
while the fail bit is 0. Both are cleared by the start of a run and kept
through a core reset, which clears DONE alone.

For the macro ``m`` of partition ``u_port{k}`` (``k`` = 0 to 3) the fail bit
is bit ``1 + 96k + 8m`` and the row, 7 bits, least significant first, is bits
``2 + 96k + 8m`` to ``8 + 96k + 8m``. The partitions come first, ``u_port0``
at the lowest bits.

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - fail bit
     - first failing row
   * - partition ``k``, ``m`` = 3b + s (0 to 11)
     - ``u_port{k}``, ``u_state_mem.g_bank[b].g_slice[s].u_ram.u_macro``
       (bank ``b``, 64-bit slice ``s``)
     - 1 + 96k + 8m
     - [8 + 96k + 8m : 2 + 96k + 8m]
   * - log macro A (entry bits [255:0])
     - ``u_log.u_log_a.u_macro``
     - 385
     - [393:386]
   * - log macro B (entry bits [511:256])
     - ``u_log.u_log_b.u_macro``
     - 394
     - [402:395]

As an example, bank 1, slice 2 of ``u_port2`` is macro 5, with its fail bit
at 233 and its row at [240:234].

Partition test pins (``tcc_port``)
----------------------------------

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - use
     - driven at the top by
   * - ``clk_core``
     - in
     - every register and lockup latch
     - the top's ``clk_core`` tree, 100 MHz in shift
   * - ``rst_core_n``
     - in
     - synchronous core reset
     - the top's reset synchronizer, which ``test_mode`` bypasses, so in
       test the top's ``rst_core_n`` port
   * - ``scan_en``
     - in
     - SE of every scan flip-flop and clock gate, and the gates on
       ``scan_out``
     - the top's ``scan_en`` port
   * - ``test_mode``
     - in
     - no load inside the partition
     - the top's ``test_mode`` port
   * - ``scan_in[7:0]``
     - in
     - chain inputs
     - ``scan_in[i]`` for ``u_port0``, else ``scan_out[i]`` of the partition
       below
   * - ``scan_out[7:0]``
     - out
     - chain outputs, 0 while ``scan_en`` is 0
     - feed ``scan_in[i]`` of the partition above, or the top's own segment
       for ``u_port3``
   * - ``bist_mode``
     - in
     - MBIST mode level
     - the test controller, from MODE through a synchronizer and a register
   * - ``bist_start``
     - in
     - one-cycle start pulse
     - the test controller, when the START toggle from the TAP changes while
       the mode is set
   * - ``bist_done``
     - out
     - the March C- run has ended
     - read by the test controller; DONE needs all four and the log engine
   * - ``bist_fail[11:0]``
     - out
     - fail bit of macro ``m`` at bit ``m``
     - registered by the test controller into MBIST_STATUS
   * - ``bist_addr[83:0]``
     - out
     - first failing row of macro ``m`` at [7m+6:7m]
     - registered by the test controller into MBIST_STATUS

Scan chains
-----------

Every functional flip-flop is an ``SDFHx1``, which stores SI when SE is 1 and
has only a QN output, so each flip-flop on a chain inverts. There are eight
chip-level chains. Chain ``i`` enters at ``scan_in[i]``, runs through chain
``i`` of ``u_port0``, ``u_port1``, ``u_port2`` and ``u_port3`` in turn, then
through the top's own segment ``i``, and leaves at ``scan_out[i]``.

* In the partition each chain ends in a ``DLLx1`` lockup latch
  (``scan_lockup_i``) on ``clk_core``, transparent while the clock is low. It
  is followed by an AND gate with ``scan_en`` (``scan_out_gate_i``) and a
  buffer to the pin, so ``scan_out`` stays low outside shift.
* In the top's segment the flip-flops of each clock run together, ``hclk`` or
  ``tck`` first and ``clk_core`` last. Where the clock changes a ``DLLx1``
  on the clock of the stretch before it (``scan_lockup_i_0``) passes the bit
  on half a cycle later.
* The TAP controller, its instruction register (shift and update stages),
  the TDO flip-flop and its enable, MODE and the START toggle are on no
  chain. Most of them have the asynchronous ``trst_n`` reset or take the
  falling edge of ``tck``. With ``trst_n`` low during scan the controller
  stays in Test-Logic-Reset, and the instruction register and MODE hold.
  These 16 cells are listed as unscanned in the top's definitions.

Lengths count flip-flops. Lockup latches add no shift cycle. The partition
figures come from ``build/tcc_port/7_final.odb`` (2026-12-22 19:45 UTC). The
top's figures come from its scan-stage database,
``build/tcc_top/4_scan.odb`` (2026-12-23 06:41 UTC), because the final top
database was being rebuilt when they were taken. The routed top database
``6_route.odb`` (2026-12-23 09:40 UTC) gives the same chains in the same
order, with some flip-flops resized.

.. list-table::
   :header-rows: 1

   * - chain
     - partition
     - top segment
     - top segment clocks
     - chip length
     - lockups
     - ``scan_out`` inverted
   * - 0
     - 572
     - 1,092
     - ``hclk`` 101, ``clk_core`` 991
     - 3,380
     - 5
     - no
   * - 1
     - 572
     - 1,092
     - ``clk_core``
     - 3,380
     - 4
     - no
   * - 2
     - 572
     - 1,092
     - ``tck`` 37, ``clk_core`` 1,055
     - 3,380
     - 5
     - no
   * - 3
     - 572
     - 1,092
     - ``tck`` 75, ``clk_core`` 1,017
     - 3,380
     - 5
     - no
   * - 4
     - 572
     - 1,092
     - ``tck`` 74, ``clk_core`` 1,018
     - 3,380
     - 5
     - no
   * - 5
     - 572
     - 1,091
     - ``tck`` 186, ``clk_core`` 905
     - 3,379
     - 5
     - yes
   * - 6
     - 572
     - 1,091
     - ``tck`` 33, ``clk_core`` 1,058
     - 3,379
     - 5
     - yes
   * - 7
     - 571
     - 1,091
     - ``clk_core``
     - 3,375
     - 4
     - yes

The partition has 4,575 flip-flops on its chains, with lengths within 0.18%
of each other, and none off them. The top's segments hold 8,733 flip-flops
within 0.09%. Every flip-flop on a chain takes its bit on the rising edge of
its clock port. In the routed partition 3,347 buffers, most of them hold
buffers, sit on the chain links, and the definitions count them per chain.

Test procedure
~~~~~~~~~~~~~~

The procedure follows the ``shift`` and ``capture`` constraints. Each
pattern is loaded by shift, captured, and unloaded by the shift that loads the
next one.

.. list-table::
   :header-rows: 1

   * - step
     - ``scan_en``
     - clocks
     - timing
   * - setup, for the whole test
     - 
     - 
     - ``test_mode`` 1 and ``trst_n`` 0, ``hresetn`` 1, ``ahb_hready`` 1,
       ``ahb_hsize`` 2, ``tap_tms`` 1, every other data input 0
   * - shift
     - 1
     - ``clk_core``, ``hclk`` and ``tck`` together
     - 10 ns period, rising at 0 and falling at 5 ns; ``scan_in`` changes at
       most 4 ns after the rise, ``scan_out`` is strobed from 6 ns after the
       rise until the next one
   * - capture
     - 0
     - ``clk_core`` alone, one or more pulses
     - 1.111 ns period, high for the first half; ``hclk`` and ``tck`` low

``scan_en`` changes only in the first nanosecond of a tester cycle of 10 ns in
which no clock pulses. The next pulse, shift or capture, therefore rises at
least 9 ns after the change. The last pulse rose at least a shift period
before that cycle when it ends a shift, and at least a core period (1.111 ns)
before it when it ends a capture. The ``shift`` and ``capture`` constraints
time the change from the ``scan_en`` port to every SE pin, clock gate and
scan-out gate against those two pulses.

The gap is set by the ``scan_en`` trees. The flow buffers each level's net for
slew and load, which leaves long chains of buffers in series rather than a
balanced tree. On the clock-tree database of the partition build of 2026-12-25
(``5_cts.odb``, placement parasitics, so an estimate) the last SE pin is
reached 1.63 ns after the partition pin at SS, through 32 buffers. On the top
placed on that database's views (``3_place.odb`` of the same day, placement
parasitics and ideal clocks) the top's tree reaches the pin of ``u_port3``
0.76 ns after the port and its own last SE pin after 0.99 ns. The farthest SE
pin of the chip is therefore about 2.4 ns from the port before routing. Two
core periods would leave little for routing and the clock tree, so we take a
whole tester cycle at the shift rate, whose 9 ns are about four times the
estimate. It costs 10 ns against about 34 us of shift for each pattern (3,380
cycles). The capture constraints count the cycle as nine core periods (9.999
ns). The split between the top's tree and the partition's is derived in the
specification, section "Partition port budgets".

Hold is checked against the last pulse rather than at the change, because the
flow gives the tree no hold margin. On the same database a hold check at the
change would fail by 22 ps at FF on the SE pins of the first buffer.

``test_mode`` 1 takes the core reset from the ``rst_core_n`` port past its
synchronizer. The pattern sets ``rst_core_n`` during the load, since the
synchronous reset has no effect while SE is 1. The tester then holds it from
2.222 ns (two core periods) before the first capture pulse until ``scan_en``
is 1 again, because through the bypass the reset reaches the registers in no
defined cycle. Capture pulses ``clk_core`` alone, so the ``hclk`` and ``tck``
registers keep their loaded values and only observe through the core
registers they feed.

Chain definitions
~~~~~~~~~~~~~~~~~

``make build/test/tcc_port_chains.txt build/test/tcc_top_chains.txt`` writes
the definitions from each level's final database with
``scripts/test/chain_file.tcl``. The script traces each chain from
``scan_in`` to ``scan_out`` through buffers, inverters and ``scan_en`` gates,
and takes the clock port and edge of every cell from its clock tree and the
kit's Liberty. The periods, the constants, the reset settling time and the
``scan_en`` gap come from the ``shift`` and ``capture`` constraints, and the
capture value of ``scan_en`` from the functional ones. Each file explains its
own fields in its header. In brief:

* ``chain`` lines give the index, ports, length, lockup count, parity and
  buffer count of a chain. At the top they describe the chip-level chain.
* Numbered lines give each flip-flop's position from ``scan_in``, instance,
  cell, clock port, edge, and whether it loads and unloads inverted.
* ``lockup``, ``gate`` and ``inverter`` lines stand where those cells sit
  between the flip-flops.
* At the top, ``segment`` lines give for each partition the chain it
  threads, its chip positions, and the pins where the chain enters and leaves
  it. The partition's cells are listed in the partition's file.
* ``# procedure``, ``# waveform`` and ``# window`` lines give the test
  procedure. The ``scan_en`` line gives the gap: SETTLE from a change of
  ``scan_en`` to the next clock rise, and AFTER_SHIFT and AFTER_CAPTURE from
  the last rise of each mode to the change.

``make check_chains`` reads each file against the final Verilog netlist of
its level. It checks that every scan input (SI, latch D, partition
``scan_in``, ``scan_out``) is fed by the element listed before it, through
buffers, inverters and ``scan_en`` gates only, and that the buffer count,
the clock port and edge of every cell, the SE connection to ``scan_en``, the
load and unload parities, and the chip threading through ``u_port0`` to
``u_port3`` all match. Every flip-flop and latch of the netlist must be
listed once, on a chain or as unscanned. ``make check_chains_fault`` runs the
check on two broken copies, one with two flip-flops of partition chain 3
swapped and one with chains 2 and 3 crossed at ``u_port1``, and requires it
to fail on exactly those pins.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``make check_scan_sim_port`` and ``make check_scan_sim_top`` run
``tb/gate/scan_shift_tb.sv`` in Verilator on the final netlists with the
chain definitions of the hand-off (``build/handoff/tcc_port/tcc_port_chains.txt``
and ``build/handoff/tcc_top/tcc_top_chains.txt``), so the files that go to
chip integration are read back by a simulation. The top run also reads the
partition's file, which lists the cells of the four partition segments. The
bench reads every line. A header must name exactly the fields that the bench
expects, and a line that is neither a comment nor a known record fails the
run.

A probe is bound into every flip-flop and latch cell of the kit, so the bench
sees each cell by its instance name. The run then checks that:

* every listed flip-flop, lockup latch and unscanned cell is in the netlist
  with its master, and every flip-flop and latch of the netlist is listed
  once,
* each cell takes the CLOCK and EDGE (OPEN for a latch) of its line when each
  clock port is pulsed alone with ``scan_en`` at its shift value,
* a flush of random bits leaves every chain after LENGTH cycles at PARITY,
  and at the top leaves each partition at the LAST position of its segment,
* after each of three loads every flip-flop holds its bit as LOAD gives it,
  and in the unload that follows the capture ``scan_out`` shows every
  captured value as UNLOAD gives it,
* a gate holds its pin at 0 while ``scan_en`` is away from its LEVEL,
* ``rst_core_n`` is steady at the level port and, at the top, at every
  partition pin, from the settling time before the first capture pulse until
  ``scan_en`` is 1 again,
* every change of ``scan_en`` finds every clock port low, the next rise at
  least SETTLE later and the last rise at least AFTER_SHIFT or AFTER_CAPTURE
  earlier. The bench drives each of these at exactly its bound, which is the
  testbench assertion behind the ``scan_en`` multicycles of the ``shift`` and
  ``capture`` constraints.

The clocks, periods, pulse widths, ``scan_en`` values, setup values and the
settling time come from the procedure and waveform lines, and the bench fails
on an entry that it does not follow. A shift cycle starts at the clock rise.
``scan_in`` changes INPUT_BY later, and ``scan_out`` is strobed at
OUTPUT_FROM and again just before the next rise, where it must not have
changed. At the top the partition's procedure lines must agree with the
top's. BUFFERS is read but not simulated, since buffers change no value, so
``make check_chains`` alone holds it to the netlist.

The fault targets must fail, each on one broken input:

.. list-table::
   :header-rows: 1

   * - target
     - broken input
     - the run must name
   * - ``check_scan_sim_fault``
     - partition netlist with flip-flop 100 of chain 3 bypassed
     - chain 3 and no other
   * - ``check_scan_sim_reset_fault``
     - ``rst_core_n`` toggled within the settling time, and between the last
       capture pulse and the rise of ``scan_en``
     - every reset pin, and no chain
   * - ``check_scan_sim_chains_fault``
     - partition definitions with LENGTH of chain 5 two more, and with the
       LOAD of flip-flop 300 of chain 2 flipped
     - chain 5 alone, and chain 2 alone
   * - ``check_scan_sim_enable_fault``
     - each clock rise after a ``scan_en`` change moved a quarter into SETTLE,
       each change after a rise moved into AFTER_SHIFT or AFTER_CAPTURE, and
       definitions without the ``scan_en`` line
     - every moved rise or change, and the missing line

The scan stage's own chain files (``build/tcc_port/scan_chains.txt`` and
``build/tcc_top/scan_chains.txt``) have another format, which the bench does
not read. For the scan-stage netlists, ``chain_file.tcl`` writes definitions
in the hand-off format from the same databases
(``build/checks_sim/tcc_port/4_scan_chains.txt`` and
``build/checks_sim/tcc_top/4_scan_chains.txt``), and ``PORT_SIM_CHAINS`` and
``TOP_SIM_CHAINS`` name them, as the head of ``flow/checks_sim.mk`` shows.

On run T13's final netlists with the hand-off definitions, the partition run
found all 4,583 flip-flops and latches of the netlist listed, and the chip run
all 27,087, among them the 16 unscanned TAP cells. Every cell took its defined
clock port and edge, and every chain shifted at its defined length and
parity. After each of the three loads, the 4,575 chain flip-flops of the
partition and the 27,033 of the chip held their bits as LOAD gives them, and
each unload showed the captured values as UNLOAD gives them. The three fault
targets failed as the table requires. The probes add to the Verilator builds,
which took 69 s for the partition and 400 s for the top in this run.

Open points
-----------

* The top's figures above are from its scan-stage database, not yet from
  ``build/tcc_top/7_final.odb``.
* Capture pulses ``clk_core`` only, so paths that end at ``hclk`` and ``tck``
  registers are not captured by any pattern.
* The IDCODE manufacturer field is zero until it is set for the chip.
