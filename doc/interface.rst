Sioule-TCC interface
====================

This note gives every port and register of ``tcc_port`` and ``tcc_top`` and
what is seen at them, cycle by cycle. Formats and rules are in
``doc/plan.rst``. Cycle ``t`` of a port means the core cycle in which a signal
is presented; a signal is sampled at the rising edge that ends its cycle.

Partition ``tcc_port``
----------------------

Parameters: ``VIOLATION_QUEUE_DEPTH`` (1 to 4, built with 4) and
``CTX_CREDITS`` (12). The top instantiates the partition without overrides.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - description
   * - ``clk_core``
     - in
     - south
     - core clock
   * - ``rst_core_n``
     - in
     - south
     - synchronous reset, active low, already synchronized by the top
   * - ``desc_valid``, ``desc_data[127:0]``
     - in
     - west
     - one descriptor a cycle, valid only, never back-pressured
   * - ``verd_valid``, ``verd_desc[127:0]``, ``verd_code[15:0]``
     - out
     - east
     - the descriptor and its verdict, five cycles after it was presented
   * - ``cfg_enable``, ``cfg_rule_mask[15:0]``
     - in
     - south
     - checking enable and rule mask (1 masks the rule); quasi-static, from top registers
   * - ``evt_valid``, ``evt_code[15:0]``, ``evt_conn[8:0]``
     - out
     - south
     - one event per violation, in the cycle of its ``verd_valid``
   * - ``ctx_valid``, ``ctx_beat[1:0]``, ``ctx_data[127:0]``
     - out
     - south
     - context beats, beat number in ``ctx_beat``
   * - ``ctx_lost``
     - out
     - south
     - one-cycle pulse for a context dropped on a full queue, in the cycle of its ``verd_valid``
   * - ``ctx_credit``
     - in
     - south
     - one beat credit returned per cycle in which it is high
   * - ``ts_value[45:0]``
     - in
     - south
     - timestamp, sampled into the context in cycle ``t + 3``
   * - ``bist_mode``, ``bist_start``
     - in
     - south
     - MBIST mode level and start pulse
   * - ``bist_done``, ``bist_fail[11:0]``, ``bist_addr[83:0]``
     - out
     - south
     - MBIST result, held after done until the next start or reset
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     - south
     - scan controls and chain inputs
   * - ``scan_out[7:0]``
     - out
     - south
     - chain outputs (tied low in the RTL, connected by scan insertion)

Behaviour at the partition's ports:

* A descriptor presented in cycle ``t`` is accepted when ``rst_core_n`` is 1
  in cycle ``t`` and ``bist_mode`` is 0 in cycles ``t - 3`` to ``t``. Its
  ``verd_valid``, ``verd_desc`` (equal to ``desc_data``) and ``verd_code``
  appear in cycle ``t + 5``. A descriptor that is not accepted produces no
  verdict, event or context and changes no state.
* ``verd_code``, ``evt_code`` and the context's verdict field are equal.
  ``evt_valid`` is high exactly when ``verd_valid`` is high and ``verd_code``
  is nonzero.
* Back-to-back descriptors of one connection each see the updates of all
  earlier ones, in any pattern of gaps.
* ``cfg_enable`` and ``cfg_rule_mask`` are sampled in cycle ``t + 3``, with
  the S3 register, as ``ts_value`` is.
* ``ctx_valid`` is high in a cycle in which a beat is sent. Beats of one
  context go in order 0 to 3; contexts go in the order of their
  descriptors. At most ``CTX_CREDITS`` beats are sent beyond the credits
  returned since reset. ``ctx_credit`` is registered at the input, and a
  credit returned in cycle ``c`` lets a beat that waits for it leave in cycle
  ``c + 3``. Beat 0 of a context leaves in cycle ``t + 6`` at the earliest.
* A violation in cycle ``t + 4`` with the queue full is dropped (``ctx_lost``
  in ``t + 5``), unless an entry is freed in the same cycle.
* While ``rst_core_n`` is 0 every output except ``scan_out`` is driven low
  from the next cycle on.
* ``bist_start`` in a cycle in which ``bist_mode`` or its value of the cycle
  before is 1 is held until the pipeline is empty and ``bist_mode`` of the
  cycle before is 1, and is then taken; otherwise it is ignored. It clears ``bist_done``, ``bist_fail`` and ``bist_addr``.
  ``bist_done`` rises 1,280 to 1,290 cycles after the start is taken.
* ``bist_mode`` falling during a run stops it, one cycle later, with
  ``bist_done`` low.
* Any cycle with ``bist_mode`` 1 clears the connection state, including the
  updates of descriptors accepted before it that are still in the pipeline.

Top ``tcc_top``
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - description
   * - ``clk_core``, ``hclk``, ``tck``
     - in
     - south
     - clocks
   * - ``rst_core_n``
     - in
     - south
     - core reset, active low, asynchronous; synchronized by two flip-flops
   * - ``hresetn``
     - in
     - south
     - AHB reset, active low, synchronous to ``hclk``
   * - ``trst_n``
     - in
     - south
     - TAP reset, active low, asynchronous
   * - ``desc{k}_valid``, ``desc{k}_data[127:0]``, k = 0..3
     - in
     - west, beside ``u_port{k}``
     - descriptors of port ``k``
   * - ``verd{k}_valid``, ``verd{k}_desc[127:0]``, ``verd{k}_code[15:0]``
     - out
     - east, beside ``u_port{k}``
     - verdicts of port ``k``
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - south
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - south
     - AHB-Lite slave outputs
   * - ``tap_tms``, ``tap_tdi``
     - in
     - south
     - TAP inputs, sampled on the rising edge of ``tck``
   * - ``tap_tdo``, ``tap_tdo_en``
     - out
     - south
     - TAP output and its enable, changing on the falling edge of ``tck``
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     - south
     - scan controls and chain inputs
   * - ``scan_out[7:0]``
     - out
     - south
     - chain outputs

At power-up ``rst_core_n`` must be low for at least four ``hclk`` cycles
while ``hclk`` runs, so that the AHB handshake starts from a known state.

Core reset at the top: when ``rst_core_n`` is sampled 1 at the end of cycle
``c0`` after being 0, the core logic leaves reset in cycle ``c0 + 2``. The
descriptor presented in cycle ``c0 + 2`` is the first accepted, and
``ts_value`` is 0 in that cycle. Assertion reaches the core logic two edges
after it is sampled, and from then on no descriptor is accepted. With MODE
set, the core domain's copy of it restarts at 0, so the descriptors of cycles
``c0 + 2`` to ``c0 + 4`` may be accepted and checked. MBIST mode is seen again
from cycle ``c0 + 5`` and clears their updates. The core reset clears DONE
in MBIST_STATUS, while the fail and row bits keep the results of the last run
until the next start.

TAP reset at the top: ``trst_n`` alone resets the TAP controller, its
instruction register, the TDO enable and MODE, and nothing else. It needs no
``tck``.

* While ``trst_n`` is 0 the TAP is in Test-Logic-Reset with IDCODE selected,
  and ``tap_tdo_en`` is 0.
* ``trst_n`` rises while ``tap_tms`` is high. A scan may begin at the first
  rising edge of ``tck`` after the rise, which keeps the TAP in
  Test-Logic-Reset, and an IDCODE scan then needs no IR scan.
* The fall of ``trst_n`` clears MODE, and MBIST mode ends as after a load of
  MBIST_CTRL with MODE clear. A run in progress stops with DONE at 0 and does
  not resume, the log is emptied and the connection state is cleared.
  Descriptors are accepted again once the cleared MODE has reached the
  partitions, even while ``trst_n`` is still low.
* A change of MODE, by Update-DR, Test-Logic-Reset or the fall of ``trst_n``,
  reaches the partitions' ``bist_mode`` at the third or fourth rising edge of
  ``clk_core`` after it.
* The fail and row bits of MBIST_STATUS are a result only while DONE is 1.
  After a run stopped before its first failing compare they read 0, and a
  clear of MODE near the end of a run gives either DONE 0 or DONE 1 with the
  results of every compare of the run (``tcc_top_tb test=tap``).
* The AHB slave, the core-side registers, the partitions' checking and the
  timestamp are not reset. Transfers across a TAP reset are answered as at
  any other time.

AHB-Lite slave
~~~~~~~~~~~~~~

* A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
  are high. IDLE and BUSY get a zero-wait OKAY. Burst and protection signals
  are ignored; each beat is a separate transfer.
* Only word transfers (``ahb_hsize`` = 2) to word-aligned addresses are
  served. Any other size, and any unmapped address, gets a two-cycle ERROR
  response with no wait state before it and changes nothing.
* Writes to read-only registers are ignored with OKAY.
* Registers in the ``hclk`` domain answer with no wait state. A core-side
  access holds ``ahb_hreadyout`` low until the core side has acknowledged it,
  about seven ``hclk`` cycles, and then answers OKAY.
* While the core domain is in reset (``HSTATUS.CORE_RESET`` = 1), a transfer
  to a core-side address gets a two-cycle ERROR response with no wait state
  before it. Every core reset, however short, sets ``CORE_RESET`` for at
  least four cycles. A core-side transfer that is waiting when the core
  domain enters reset ends with a two-cycle ERROR, and its write may or may
  not have taken effect; the core reset then returns every core register to
  its reset value in any case. A write that ends with ERROR never takes
  effect after the core reset.
* ``hresetn`` low returns the slave to idle with ``ahb_hreadyout`` high and
  ``ahb_hresp`` OKAY in the next cycle. A transfer in the first cycle after
  ``hresetn`` rises is taken. A core-side transfer whose data phase is cut by
  ``hresetn`` is performed once with its own address and write data, or not
  at all. If it is still in flight on the core side, a new core-side transfer
  waits until it has finished there. The old access is never repeated and
  never mixed with the new one.

Register map (byte addresses, 32-bit registers; bits not listed read 0):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - fields
   * - ``0x0000``
     - ``ID``
     - ``hclk``
     - RO
     - ``0x54434301``
   * - ``0x0004``
     - ``HSTATUS``
     - ``hclk``
     - RO
     - [0] ``CORE_RESET``: the core side's ready flag as the slave sees it,
       inverted. It sets at the second or third ``hclk`` edge after the flag
       falls and clears at the fifth or sixth after it rises. The flag falls
       at the first core edge of a reset and rises only after the slave has
       seen it low, at the end of cycle ``c0 + 5`` at the earliest, so every
       core reset shows.
   * - ``0x0010 + 4k``
     - ``PORT_CFG[k]``
     - core
     - RW
     - [0] ``ENABLE`` (reset 1), [31:16] ``RULE_MASK`` (reset 0, 1 masks the rule)
   * - ``0x0020``
     - ``LOG_STATUS``
     - core
     - RO
     - [8:0] ``COUNT`` (entries stored, 0 to 256), [16] ``FULL``, [17] ``BIST`` (MBIST mode set)
   * - ``0x0024``
     - ``LOG_CTRL``
     - core
     - WO, reads 0
     - [0] ``CLEAR``: writing 1 clears the log
   * - ``0x0030 + 4k``
     - ``LOST[k]``
     - core
     - RO
     - [15:0] contexts dropped on a full queue in partition ``k`` since the core reset, saturating at 65,535
   * - ``0x0100 + 0x80k``
     - ``STICKY[k]``
     - core
     - RW1C
     - [15:0] one sticky bit per rule of port ``k``
   * - ``0x0140 + 0x80k + 4r``
     - ``FIRST[k][r]``
     - core
     - RO
     - [8:0] connection of the first violation of rule ``r`` on port ``k`` since the sticky bit was clear; [31] the sticky bit. [8:0] reads 0 while [31] is 0.
   * - ``0x4000 + 64e + 4w``
     - ``LOG[e][w]``
     - core
     - RO
     - bits [32w+31:32w] of log entry ``e`` (0 to 255), word ``w`` (0 to 15)

Where requests meet:

* Log write against AHB log read: they share a macro port. The read takes the
  macro in its cycle and the writer waits one cycle; both complete. Each log
  read delays the writer by one cycle, so reads while all four ports fill the
  log at the full rate can cost contexts. Those contexts are dropped on full
  partition queues and counted in ``LOST[k]``. A read of
  an entry at or above ``COUNT`` returns whatever the macros hold (old entries
  or the last MBIST pattern), with OKAY. While MBIST mode is set, a log read
  gets a two-cycle ERROR.
* Two ports on one summary entry: cannot happen, every port has its own
  entries. An event and a write-1-to-clear of the same sticky bit in one cycle
  leave the bit set with the event's connection.
* Two ports completing contexts in one cycle: the writer takes them round
  robin, one a cycle; the others wait in their buffers.
* A full queue in a partition: the new context is dropped and ``ctx_lost``
  pulses; the descriptor's verdict and event are unaffected.
* A full log: complete contexts are discarded and their credits returned, so
  the queues keep draining and only contexts that arrive after a clear are
  stored. ``COUNT`` stays at 256 until a clear.
* A clear while contexts are queued or partly received: those contexts carry
  timestamps older than the clear and are discarded.
* An event against an AHB read. A read whose address phase ends after the
  cycle of an ``evt_valid`` or ``ctx_lost`` pulse sees it in ``STICKY``,
  ``FIRST`` and ``LOST``.
* Accesses during a reset: see the AHB-Lite rules above. During the core
  reset the partitions accept no descriptor and drive no verdict.
* A write to ``PORT_CFG[k]`` against the descriptors of port ``k``.
  Descriptors presented before the write's address phase ends are checked
  with the old setting and those presented after its OKAY response with the
  new. Those between are checked with either.

TAP
~~~

See the instruction table in ``doc/plan.rst``. Capture-IR loads ``0101``. After
TAP reset the instruction is IDCODE. The MBIST run is started by an Update-DR
of MBIST_CTRL with MODE and START set; DONE in MBIST_STATUS rises about 2,600
core cycles later. Loading MBIST_CTRL with MODE clear leaves MBIST mode and
clears the log.
