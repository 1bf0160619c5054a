Sioule-TCC specification
========================

Sioule-TCC is the TCP session conformance checker of a four-port 400GbE
protocol tester. Each tester port feeds one parsed TCP header per core cycle
into its own partition, ``tcc_port``. The partition looks up the connection's
state, checks the segment against 16 maskable rules, updates the state and
passes the descriptor on with a 16-bit verdict, five cycles later and never
stalled. Violations also go to the top level, ``tcc_top``, which keeps an error
summary by rule and port and a 256-entry log of violation contexts, read over
AHB-Lite. Production test is full scan, memory BIST on all 50 SRAM macros and
an IEEE 1149.1 TAP.

The design is built in ASAP7 at a 900 MHz core clock. ``tcc_port`` is hardened
once and placed four times (``u_port0`` to ``u_port3``, port 0 southmost).

The maskable rules, the rule-by-source error summary and the per-violation
context capture follow the configuration register, the error reference table
and the windowed trace buffer of "HPChecker: a synthesizable AMBA AHB protocol
checker" (sections "Configuration Register", "Error Reference Table" and
"Windowed Trace Buffer"). Where that paper records a window of bus cycles
around an error, we record one context per violation: the violating
descriptor, the connection's prior state and the port's previous descriptor.

Ports and registers, with their cycle-level behaviour, are in
``doc/interface.rst``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - domain
   * - ``clk_core``
     - 900 MHz (1.111 ns)
     - partitions, error summary, log, timestamp, configuration registers, MBIST
   * - ``hclk``
     - 300 MHz (3.333 ns)
     - AHB-Lite slave and its handshake side
   * - ``tck``
     - 50 MHz (20 ns)
     - TAP

The three clocks are asynchronous to each other. Setup uncertainty is 35 ps
on ``clk_core`` and 100 ps on ``hclk`` and ``tck``; hold uncertainty is 10 ps.

Resets:

* ``rst_core_n`` enters the top asynchronously and is synchronized to
  ``clk_core`` by two flip-flops (``tcc_reset_sync``). Both edges of the
  synchronized reset are synchronous, so every core flip-flop uses a
  synchronous reset. The partitions receive the synchronized reset.
  In ``test_mode`` the synchronizer is bypassed and the port drives the
  reset directly, so that scan controls it.
* ``hresetn`` may be asserted at any time but is deasserted synchronously to
  ``hclk`` by the fabric, as AMBA requires, and is low for at least two
  ``hclk`` edges, because the first edge after an assertion between edges is
  not timed. The slave uses it directly as a synchronous reset and accepts
  a transfer in the first cycle after it rises. It is timed as an ``hclk``
  input with the AHB budget of 1.5 ns.
* ``trst_n`` resets the TAP controller, its instruction register, the TDO
  enable and the MBIST mode bit asynchronously, so the block comes up in ``func`` with MBIST
  off even while ``tck`` is stopped. These are the only asynchronous
  flip-flops and they are not scanned.

Each reset acts alone on its own domain. A reset of one domain never changes
state in another, except through the handshakes described below.

Modes:

.. list-table::
   :header-rows: 1

   * - mode
     - settings
     - clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, TAP held in reset by ``trst_n``
     - 900, 300, 50 MHz
   * - ``jtag``
     - as ``func`` but TAP active, memories functional
     - 900, 300, 50 MHz
   * - ``mbist``
     - TAP active, MBIST mode set through the TAP
     - 900, 300, 50 MHz
   * - ``capture``
     - ``test_mode`` 1, ``scan_en`` 0
     - 900, 300, 50 MHz
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - all three at 100 MHz from the tester

The partition has every mode except ``jtag``.

Data formats
------------

Descriptor (128 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [8:0]
     - connection index (bank = [8:7], row = [6:0])
   * - [9]
     - direction: 0 from the side that opened the connection, 1 from the other side
   * - [41:10]
     - sequence number
   * - [73:42]
     - acknowledgement number
   * - [89:74]
     - window (as carried in the header, unscaled)
   * - [98:90]
     - flags NS, CWR, ECE, URG, ACK, PSH, RST, SYN, FIN (bit 98 is NS, bit 90 is FIN)
   * - [114:99]
     - payload length in bytes
   * - [118:115]
     - window-scale option value
   * - [119]
     - window-scale option present
   * - [127:120]
     - reserved, passed through unchecked

Connection state (192 bits). Each direction ``x`` (0 or 1) has a 91-bit
record at base ``91*x``:

.. list-table::
   :header-rows: 1

   * - bits (from base)
     - field
   * - [31:0]
     - ``nxt``: next new sequence number expected from side ``x``
   * - [63:32]
     - ``hack``: highest acknowledgement sent by side ``x``
   * - [79:64]
     - ``wnd``: last window advertised by side ``x`` (unscaled)
   * - [83:80]
     - ``wsc``: window scale offered by side ``x``
   * - [86:84]
     - ``dup``: duplicate-ACK count of side ``x`` (saturates at 7)
   * - [90:87]
     - ``rtx``: retransmit count of side ``x`` (saturates at 15)

The rest of the word: observer state ``st`` [185:182], window-scale agreed
``wsok`` [186], ``wsyn`` [187] (side 1's last window came in its SYN-ACK and
is unscaled) and spare bits [191:188], which are always written as zero.
The word is stored as three 64-bit slices, slice ``s`` holding bits
[64s+63:64s].

A 512-bit valid vector in flip-flops marks the connections whose word holds
state. A connection whose valid bit is clear reads as all zeros, which is the
state CLOSED with every field zero. Every write-back sets the valid bit.

Verdict (16 bits): bit ``r`` is set when rule ``r`` failed and is not masked
for the port. Zero means conformant.

Context (512 bits), one per violation:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [127:0]
     - the violating descriptor
   * - [319:128]
     - the connection's state before the update (the forwarded word that was checked)
   * - [447:320]
     - the port's previous accepted descriptor, any connection, zero if none since reset or MBIST
   * - [493:448]
     - timestamp (46 bits, core cycles)
   * - [495:494]
     - port number (written by the top; the partition sends zero)
   * - [511:496]
     - the verdict

The context travels as four 128-bit beats, beat ``b`` holding bits
[128b+127:128b]. In the log, macro A holds bits [255:0] and macro B bits
[511:256] of an entry, at the same address.

Observer state and rules
------------------------

Observer states (``st``):

.. list-table::
   :header-rows: 1

   * - code
     - state
     - meaning
   * - 0
     - CLOSED
     - no connection
   * - 1
     - SYN_SENT
     - SYN from side 0 seen
   * - 2
     - SYN_RCVD
     - SYN-ACK from side 1 seen
   * - 3
     - ESTABLISHED
     - handshake complete
   * - 4
     - FIN_0
     - side 0 has sent FIN
   * - 5
     - FIN_1
     - side 1 has sent FIN
   * - 6
     - CLOSING
     - both sides have sent FIN

Codes 7 to 15 are never written.

Terms
~~~~~

For a descriptor from side ``d`` (the direction bit), ``o = 1 - d`` is the
receiving side. ``S`` is the forwarded state word. Sequence arithmetic is
modulo 2^32, and ``lt(a, b)`` is true when bit 31 of ``a - b`` is set.

::

   syn, fin, rst, ackf        the SYN, FIN, RST and ACK flags
   data      = (len != 0)
   seglen    = len + syn + fin                       17 bits
   seq_end   = seq + seglen                          one past the last sequence number
   pure_syn  = syn & !ackf & !rst & !fin
   synack    = syn &  ackf & !rst & !fin

   sent_syn(x)  = (x == 0) ? st >= SYN_SENT : st >= SYN_RCVD
   ack_seen(x)  = (x == 1) ? st >= SYN_RCVD : st >= ESTABLISHED
   est          = st >= ESTABLISHED
   fin_seen(x)  = (x == 0) ? st in {FIN_0, CLOSING} : st in {FIN_1, CLOSING}

   scale(x)  = (wsok & !(x == 1 & wsyn)) ? min(wsc[x], 14) : 0
   rwnd      = wnd[o] << scale(o)                    receiver's window, 30 bits
   left      = hack[o]                               receiver's highest ACK
   in_win    = (seq - left) < rwnd                   first number in the window,
               | (seq_end - 1 - left) < rwnd         or the last (unsigned compares)
   chk_win   = !syn & !rst & (est | (st == SYN_RCVD & d == 0))
   ack_diff  = hack[d] - ack
   retx      = (seglen != 0) & !rst & sent_syn(d) & lt(seq, nxt[d])
   dup_cand  = est & ackf & !syn & !fin & !rst & !data & ack == hack[d]
               & win == wnd[d] & lt(hack[d], nxt[o])
   syn_retx  = syn & st <= SYN_RCVD & (seq + 1 == nxt[d])
   rst_ok    = (seq == nxt[d]) | (st == SYN_SENT & d == 1 & ackf & ack == nxt[0])

Reopening
~~~~~~~~~

A pure SYN from side 0 on a connection in CLOSING is checked and applied as
if the word were all zeros (CLOSED), as TCP lets a new SYN end TIME-WAIT. In
what follows ``S`` is then the all-zero word. Every term of that case
depends on the descriptor alone.

Rules
~~~~~

Every rule is evaluated on every accepted descriptor, independently of the
others, so a verdict can carry several bits. A rule marked "drop" makes the
segment unacceptable to the receiver, and the state is then left unchanged.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - fails when
     - drop
   * - 0
     - SEQ_OUT_OF_WINDOW
     - ``chk_win & (seglen != 0) & rwnd != 0 & !in_win``
     - yes
   * - 1
     - ZERO_WINDOW_DATA
     - ``chk_win & (seglen != 0) & rwnd == 0``
     - yes
   * - 2
     - WINDOW_SHRINK
     - ``est & ackf & !rst & !(d == 1 & wsyn) & !lt(hack[d], ack) & win < wnd[d]``: no ACK progress and a smaller window
     - no
   * - 3
     - ACK_UNSENT
     - ``ackf & sent_syn(o) & lt(nxt[o], ack)``
     - yes
   * - 4
     - ACK_TOO_OLD
     - ``ackf & ack_seen(d) & !ack_diff[31] & ack_diff[30:16] != 0``: more than 65,535 behind its own highest ACK
     - yes
   * - 5
     - ACK_FLAG_MISSING
     - ``!ackf & !rst & !syn & (est | (st == SYN_RCVD & d == 0))``
     - yes
   * - 6
     - DUP_ACK_3
     - ``dup_cand & dup[d] == 2``: the third duplicate ACK
     - no
   * - 7
     - RETRANSMIT
     - ``retx``
     - no
   * - 8
     - RETX_LIMIT
     - ``retx & rtx[d] >= 8``: the ninth or later retransmission in a row
     - no
   * - 9
     - DATA_AFTER_FIN
     - ``fin_seen(d) & (seglen != 0) & lt(nxt[d], seq_end)``: the segment reaches ``nxt[d]`` or beyond
     - yes
   * - 10
     - SYN_ON_OPEN
     - ``syn & sent_syn(d) & !syn_retx``
     - yes
   * - 11
     - ILLEGAL_FLAGS
     - ``(syn & fin) | (syn & rst) | (rst & fin) | !(ackf | rst | syn | fin)``
     - yes
   * - 12
     - NO_HANDSHAKE
     - ``st == CLOSED & !syn``
     - yes
   * - 13
     - RST_OUT_OF_WINDOW
     - ``rst & st != CLOSED & !rst_ok``
     - yes
   * - 14
     - WSCALE_ON_NON_SYN
     - ``wsp & !syn`` (the option is ignored)
     - no
   * - 15
     - ILLEGAL_TRANSITION
     - any of the handshake-order cases below
     - yes

Rule 15 fails for:

* ``st == CLOSED & syn & (d == 1 | ackf)``: a SYN-ACK or a reverse SYN with no connection;
* ``st == SYN_SENT & d == 0 & !syn & !rst``: side 0 sends before the SYN-ACK;
* ``st == SYN_SENT & d == 1 & !rst & !synack``: side 1 answers with anything but SYN-ACK or RST;
* ``st == SYN_SENT & d == 1 & synack & ack != nxt[0] & !lt(nxt[0], ack)``: a SYN-ACK that acknowledges less than the SYN;
* ``st == SYN_RCVD & d == 1 & !syn & !rst``: side 1 sends before the handshake completes.

``accept`` is true when none of rules 0, 1, 3, 4, 5, 9, 10, 11, 12, 13 and 15
fails. Masks and ``cfg_enable`` never change ``accept`` or the update.

Update
~~~~~~

When ``accept`` is false the word is written back unchanged. When it is true:

* An accepted RST writes the all-zero word (CLOSED).
* CLOSED with ``pure_syn`` from side 0 starts the connection: every field of
  both sides is zero except ``nxt[0] = seq_end``, ``wnd[0] = win``,
  ``wsc[0] = wsp ? wsv : 0``, ``wsok = wsp`` and ``st = SYN_SENT``.
* SYN_SENT with ``synack`` from side 1: ``nxt[1] = seq_end``,
  ``hack[1] = ack``, ``wnd[1] = win``, ``wsc[1] = wsp ? wsv : 0``,
  ``wsok = wsok & wsp``, ``wsyn = wsok & wsp``, ``st = SYN_RCVD``; side 0
  unchanged. The window of a SYN segment is never scaled, so ``wsyn`` keeps
  side 1's window unscaled until side 1 sends a segment without SYN.
* Otherwise the fields of side ``d`` are updated and side ``o`` is unchanged:

  - ``nxt[d] = lt(nxt[d], seq_end) ? seq_end : nxt[d]``
  - ``hack[d] = ack`` if ``ackf & (!ack_seen(d) | lt(hack[d], ack))``
  - ``dup[d] = 0`` if ``hack[d]`` moved, else ``min(dup[d] + 1, 7)`` if ``dup_cand``, else unchanged
  - ``wnd[d] = win``, and ``wsyn = 0`` when ``d == 1 & !syn`` (a retransmitted
    SYN-ACK keeps ``wsyn``)
  - ``rtx[d] = min(rtx[d] + 1, 15)`` if ``retx``, else 0 if ``data & seq == nxt[d]``, else unchanged
  - ``st``: SYN_RCVD goes to ESTABLISHED when ``d == 0 & ackf & ack == nxt[1]``,
    and to FIN_0 instead when ``fin`` is also set; ESTABLISHED goes to FIN_0
    or FIN_1 on a FIN from side 0 or 1; FIN_0 goes to CLOSING on a FIN from
    side 1 and FIN_1 on a FIN from side 0. A segment whose FIN is not new
    (``fin & !lt(nxt[d], seq_end)``) changes no state. Otherwise ``st`` is
    unchanged.

Verdict: ``verdict = rules & ~cfg_rule_mask`` when ``cfg_enable`` is 1, and
zero when it is 0. A descriptor is a violation when its verdict is nonzero.

Model checking
--------------

We check two Murphi models with Rumur, one of the partition's pipeline and
one of the observer. They sit in ``model/murphi``. ``make -f
model/murphi/model.mk model`` generates each checker with four threads,
compiles it with ``cc -O2 -mcx16`` and runs it with a limit of five minutes. A
time-out, an error or a cover point that is never reached fails the target.
``make -f model/murphi/model.mk model-faults`` runs twelve variants, and each
of them must fail with a named message. Five are deliberate pipeline faults
and one is an observer fault. Two restore the MBIST gate as it was first
specified, three undo one observer rule change each, and one lets the traffic
cross an RST. Neither target runs in CI.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time, 4 threads
     - result
   * - ``pipeline.m``
     - 64,710
     - 792,990
     - 2 s
     - no error
   * - ``observer.m``
     - 541,228
     - 2,150,114
     - 54 s
     - no error

The twelve variants took 2 min 12 s together. Both models finish well inside
five minutes, so nothing was cut for time. What each model leaves out is
listed below.

Pipeline model
~~~~~~~~~~~~~~

``pipeline.m`` steps the partition by one core cycle per rule. The inputs of
every cycle are free: an idle cycle or a descriptor of one of two
connections, ``rst_core_n``, ``bist_mode`` and ``bist_start``. Connection 0
sits at bank 0, row 0. Connection 1 sits at an index chosen at the start,
either in the same bank on another row, in another bank on the same row, or
in another bank on another row. When a row is read and written at one edge
the macro returns either the old word, as the model in ``models/`` does, or
the new one, and both are explored.

The model holds the valid vector, the macro words, S0 to S3, W1 and the
verdict register, the three registered copies of ``bist_mode``, the held
start, the MBIST engine's hold on the memory and whether the
previous-descriptor register holds a descriptor. Forwarding is modelled as
the pipeline section gives it:

* S1 compares its connection with S2, the S3 register and W1. It registers
  the S3 register's word if that matches, else W1's word if that matches,
  else the masked memory word, together with a flag for a match with S2.
* S2 takes the S3 register when the flag is set and the word from S1
  otherwise.

The update is abstract. Every descriptor adds one, modulo 4, to its
connection's word, and a reference count per connection, cleared by reset
and by MBIST mode, records what each descriptor must see. Four values are
enough because a descriptor that misses updates misses at most three. A
reference flag, cleared in the same way, records whether a descriptor has
been accepted since the last reset or MBIST mode.

The model checks that:

* every descriptor leaving S2 has taken exactly its connection's reference
  count, so it saw all earlier updates of its connection, in order;
* every descriptor in S3 finds a previous descriptor exactly when one was
  accepted before it since the last reset or MBIST mode;
* with nothing in flight, each stored word (zero while its valid bit is
  clear) equals the reference, so no write-back is lost and nothing accepted
  before a reset or MBIST mode survives it;
* no descriptor is accepted and no write-back is made while the MBIST engine
  owns the memory;
* every verdict leaves in cycle ``t + 5``;
* a start that arrives while ``bist_mode`` is 1 is taken or held.

Nothing in the pipeline stalls, so deadlock freedom is trivial. Rumur's
deadlock check is on and passes. Cover points show that S1 takes the S3
register, takes W1, and passes over W1 when both match, that S2 takes the S3
register, that a row is read and written at one edge, that a descriptor
drains through MBIST mode, that MBIST mode clears a previous descriptor,
that the engine runs and that a start is held while the pipeline drains.

The model leaves out the rules and the real update, which only choose the
new word, the violation queue, the context stream and its credits, the
contents of the previous-descriptor register (only whether it is zero), the
masks and the March C- sequence. It has two connections and four indices, so
it does not show that the 9-bit compares are wide enough. The MBIST engine
is taken to overwrite every word as soon as it starts, and the model leaves
the memory undefined from then on, so that any later read of a word that no
write-back has refreshed fails. Macro contents are also undefined while
their valid bit is clear. The model checks this specification, not the RTL.

We had to decide some points that this specification does not state:

* The previous-descriptor register is cleared by reset and at every edge at
  which the third registered copy of ``bist_mode`` is 1. Descriptors
  accepted before MBIST mode pass S3 up to that copy's first edge and must
  still report their previous descriptor. Clearing it with the first copy,
  as the valid vector is, gives a draining descriptor a zero field, and the
  variant that does so fails.
* A write-back in a cycle with ``rst_core_n`` low, or while the valid vector
  is held clear, may still write the macro. The clear of the valid bit wins,
  so that word is never read.
* Reset clears W1. A run that keeps it also passes, because it is refilled
  before the first descriptor after reset reaches S1.
* A flag that makes S2 take an empty S3 register is counted as a missed
  update, so that every forwarding fault fails with one message.

The gate and start rules in this specification came from two faults the
model found in the first MBIST gate, which had one registered copy of
``bist_mode`` and took a start only with that copy:

* A ``bist_mode`` pulse of one or two cycles cleared the valid vector while
  write-backs of descriptors accepted just before the pulse were still to
  come. They set their valid bits again, and the next descriptor of that
  connection saw the old state. Such a pulse can reach a partition when
  ``trst_n`` clears MODE just after an Update-DR has set it.
* A start that arrived in the first cycle of the mode was lost, because the
  registered copy was still 0.

The two variants that restore the first gate still fail. With one copy the
checker reports the lost write-back, or the previous-descriptor field when
it reaches that trace first, so either message is accepted. Neither fault
can be written as a descriptor file. The partition bench's MBIST run should
cover both, with a one-cycle ``bist_mode`` pulse two cycles after a
descriptor of a connection that is used again right after it, and with a
start in the first cycle of the mode.

Observer model
~~~~~~~~~~~~~~

``observer.m`` runs the observer state machine of this specification on one
connection. Sequence numbers are taken modulo 8 and ``lt(a, b)`` is bit 2 of
``a - b``. Window fields are 0 to 3 and a window scale is 0 or 1. The rules,
``accept`` and the update follow "Observer state and rules" term by term,
including the reopening from CLOSING, ``wsyn`` and the ``!rst`` term of
rule 2. ACK_TOO_OLD's distance of more than 65,535 within the half range
becomes a distance of 2 or 3 here. The ``dup`` and ``rtx`` counts saturate as
written.

Two TCP endpoints drive the observer:

* Side 0 opens with a SYN, with or without window scaling and with any
  window. Side 1 answers with a SYN-ACK or refuses with an RST (sequence 0,
  as RFC 793 gives it).
* Then either side sends 1 or 2 bytes of data within the window it has
  received, a pure ACK when it has something new to acknowledge or a new
  window, a FIN alone or with one byte, and an RST.
* A side keeps at most 3 sequence numbers unacknowledged and never moves its
  right window edge to the left.
* The observer sees a segment when it is sent. Segments reach the other side
  in order, up to two per direction, so the two directions cross freely.
  Nothing is lost, duplicated or reordered.
* When the connection has ended, side 0 opens it again on the same index.

The model checks that:

* every segment of that traffic gets a zero verdict, so a segment that the
  state does not expect is an error;
* for every word that the traffic reaches, and every segment with any side,
  sequence and acknowledgement number, SYN, ACK, FIN and RST flags, length 0
  or 1 and window, the state code written is 0 to 6, an accepted RST writes
  CLOSED, and a dropped segment leaves the word unchanged. Legal traffic then
  goes on from the same word, so the next in-order segment after any dropped
  one is accepted as if the dropped one had never come. An update that
  ignores the rule results fails this check at once;
* the exchange can always go on or start again (Rumur's deadlock check).

The model leaves out loss, retransmission, reordering, keep-alives,
zero-window probes, simultaneous open, a FIN from side 1 before the handshake
completes and every option but window scale. Most of these get a verdict by
design. The ``dup`` and ``rtx`` counts therefore stay at zero in the legal
traffic, and the check over any segment reaches their other values only one
step deep. It also leaves the flags NS, CWR, ECE, URG and PSH and the
window-scale option out of that check.

We had to decide the following:

* A window scale of 0 or 1 keeps a scaled window at most 4, and at most 3
  unacknowledged numbers keep ``lt()`` exact in 3 bits.
* Each sequence space is shifted so that the observer's ``nxt`` for its
  sender is zero, which merges states that differ only by an offset. The
  initial sequence numbers are then not free, and a new SYN in CLOSING always
  carries the old ``nxt[0]``.
* A side that has sent an RST is taken as the last to speak. The model's
  variant that lets the other side go on sending shows what happens then
  (finding 4).

Findings
~~~~~~~~

The checker found four properties of the rules as first written. The first
three led to the reopening from CLOSING, ``wsyn`` and the ``!rst`` term of
rule 2, which are now part of the rules above. The fourth is kept as
expected behaviour. Each has a descriptor file in ``tests/cases/`` with the
expected verdict of every descriptor under the reset configuration in a
comment. We derived those verdicts again from the current rules with a
separate script, which was run once and is not kept. It gave the verdicts
below for all 32 descriptors and, with the three changes undone, the earlier
ones.

.. list-table::
   :header-rows: 1

   * - file
     - connection
     - verdicts now
     - verdicts under the first rules
   * - ``closing_reopen.hex``
     - 5
     - all zero
     - 0600, 0608, 0008, 0209 on the new connection
   * - ``synack_window_scale.hex``
     - 131
     - all zero
     - 0004 on side 1's first data
   * - ``rst_window_zero.hex``
     - 257
     - all zero
     - 0004 on the RST
   * - ``rst_crossing.hex``
     - 511
     - 1000 on side 1's data after the RST
     - the same

1. A connection closed by FIN could never be opened again. After a FIN from
   each side the state stays CLOSING, and only an RST left it. A new SYN
   from side 0 on the same index got DATA_AFTER_FIN and SYN_ON_OPEN and was
   dropped, and so was every later segment of the new connection. A pure SYN
   from side 0 in CLOSING is now checked and applied as in CLOSED, much as
   RFC 1122 lets TIME-WAIT take a new SYN.
2. Side 1's window from the SYN-ACK was compared with scaled ones. RFC 7323
   never scales the window of a SYN segment, but later windows are scaled.
   Side 1's first segment after the handshake that did not advance its ACK
   compared a scaled field with the unscaled one (512 with 65,535) and got
   WINDOW_SHRINK, though its right edge moved right. The same field was
   also shifted into ``rwnd``, so data from side 0 up to ``2^scale`` times
   beyond side 1's real window went unflagged until side 1 sent again.
   ``wsyn`` now keeps that window unscaled and rule 2 off for side 1 until
   side 1 sends a segment without SYN. Side 0 needs no bit, because its
   first window after the SYN comes in SYN_RCVD, where rule 2 is not
   evaluated.
3. A reset got WINDOW_SHRINK. An RST with the ACK flag and a smaller window
   field than the last one (resets often carry 0) failed rule 2. It was
   still accepted and closed the connection. Rule 2 now requires ``!rst``.
4. Segments that cross an RST get NO_HANDSHAKE. After an accepted RST the
   word is CLOSED, so data that the other side sent before the RST reached it
   is flagged and dropped. Telling such a segment from a stray one needs
   state that the word does not keep, so the rules stay as they are and the
   case file expects the verdict.

Every variant failed with the message below.

.. list-table::
   :header-rows: 1

   * - variant
     - message
   * - S1 ignores W1
     - descriptor missed an earlier update of its connection
   * - S1 prefers W1 over the S3 register
     - descriptor missed an earlier update of its connection
   * - S2 flag computed against S3 instead of S2
     - descriptor missed an earlier update of its connection
   * - match on the row only
     - descriptor missed an earlier update of its connection
   * - previous descriptor cleared with the first copy of ``bist_mode``
     - previous-descriptor field wrong
   * - gate one register deep
     - stored state equals the reference when nothing is in flight
   * - start taken only with the registered mode
     - MBIST start dropped while bist_mode is set
   * - update applied to dropped segments
     - dropped segment changed the state
   * - CLOSING kept on a new SYN
     - legal segment: rule 9 DATA_AFTER_FIN
   * - SYN-ACK window scaled
     - legal segment: rule 2 WINDOW_SHRINK
   * - rule 2 on RST
     - legal segment: rule 2 WINDOW_SHRINK
   * - other side sends after an RST
     - legal segment: rule 12 NO_HANDSHAKE

Partition ``tcc_port``
----------------------

Pipeline
~~~~~~~~

A descriptor presented on ``desc_*`` in cycle ``t`` is sampled at the end of
``t``. It is accepted when ``rst_core_n`` is 1 in cycle ``t`` and the MBIST
gate described below is open. An accepted descriptor leaves on ``verd_*`` in
cycle ``t + 5``, every time; a descriptor that is not accepted leaves nothing.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - t+1
     - S0
     - input register; bank and row decode; read address to the addressed bank's three macros; valid-vector read
   * - t+2
     - S1
     - macro data (218 ps after the edge in the typical view, 240 ps with the 10% derate); 4:1 bank mux per slice; zero if the valid bit is clear; registered with the descriptor-only terms and the forwarding match flags
   * - t+3
     - S2
     - 192-bit forwarding mux (S3 register or the word chosen in S1); rule checks; next-state update; result registered in S3
   * - t+4
     - S3
     - write-back to the bank; masking; verdict, event and context registered; violation queue push
   * - t+5
     - out
     - ``verd_*``, ``evt_*`` from their output registers

The write-back of descriptor N-3 and the read of descriptor N are sampled by
the macro at the same edge, and the macro returns the old word then, so N
must take the updates of N-1, N-2 and N-3 from the pipeline. While N is in
S1, N-2's result is in the S3 register and N-3's in W1, which holds the
previous S3 result and its connection index. S1 compares N's connection with
both and with N-1 in S2, and registers the youngest of N-2, N-3 and the
memory word, together with a flag for a match with N-1. In S2 the forwarding
mux then picks the S3 register (N-1) when that flag is set, else the word
chosen in S1. The valid vector is written at the same edge as the memory and
read like it, so forwarding also covers it.

The loop is the S3 register, the forwarding mux, the update and the S3
register again. Each rule compare is made against both candidates in
parallel with the mux and picked by the same registered flag, so one 32-bit
compare and the update arithmetic sit in the loop. The
descriptor-only terms (``seq_end``, ``seq + 1``, flag decode, rules 11 and 14,
the option fields) are computed in S1.

Memories
~~~~~~~~

Four banks of 128 connections (bank = index bits [8:7], row = [6:0]), each
three ``fakeregfile_128x64`` slices, 12 macros in all. A macro's read clock
is gated by its bank's read enable and its write clock by its bank's write
enable, through ``ICGx1`` cells, so in traffic only the addressed bank is
clocked. MBIST clocks all twelve. Write mask is all ones. The macro model
returns the old word when a row is read and written at one edge; forwarding
covers this, so the design does not depend on it.

MBIST gate, reset and state clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bist_mode`` passes through three registers at the partition's input (no
reset). A descriptor presented in cycle ``t`` is accepted only when
``bist_mode`` was 0 in cycles ``t - 3`` to ``t``. The valid vector is cleared
at every edge at which any of the three registered copies is 1, and a
write-back at such an edge is lost to the clear. Every descriptor accepted
before MBIST mode has read its state by then, so MBIST mode clears all state,
including the updates of the descriptors that drain through it, even for a
pulse of one cycle. The first descriptor accepted after MBIST mode is the one
presented in the fourth cycle with ``bist_mode`` 0. Its previous-descriptor
field is zero, as it is for the first descriptor after a reset.

Entering MBIST, the descriptors already in the pipeline finish normally, with
their verdicts, events and contexts, and the pipeline is empty five cycles
after the last accepted descriptor. A ``bist_start`` that arrives while
``bist_mode`` or its first registered copy is 1 is held until the pipeline
has drained and that copy is 1, and is then taken; one that arrives with both
at 0 is ignored. MODE and START leave the TAP in one Update-DR and cross
through separate synchronizers, so a start can arrive in the first cycle of
the mode. The memory muxes then switch to the MBIST engine. The run stops in
the first cycle in which the first registered copy is 0: ``bist_done`` stays
low, the fail bits and rows keep what was found so far, and the muxes return
to the pipeline.

``rst_core_n`` low clears the valid vector, the pipeline valid bits, the
queue, the credit counter (to its reset value), the previous descriptor and
the MBIST results, in one cycle. The descriptor presented in the first cycle
with ``rst_core_n`` high is accepted.

Violation queue and context stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A violation pushes its context into the violation queue in S3, unless the
queue is full; then the context is dropped and ``ctx_lost`` pulses in cycle
``t + 5``. Depth ``VIOLATION_QUEUE_DEPTH``, range 1 to 4, is set to bring the
partition nearest its cell estimate of 23,000; it changes only the size and
the drop rate, never the throughput or latency. The first synthesis gave
18,837, 20,191, 21,257 and 22,755 cells at depths 1 to 4, so the depth is 4
(``runs/``).

The head context leaves on ``ctx_*`` as four beats in order 0 to 3, one a
cycle while credits last. A beat is sent only while the credit counter is
nonzero; each beat takes one credit and each cycle with ``ctx_credit`` high
returns one. The counter resets to ``CTX_CREDITS = 12``, the size of the
top's buffer for one port. Beats of two contexts are never interleaved, and a
context may be split by idle cycles when credits run out. The queue entry is
freed when its beat 3 leaves, and a push and a pop in the same cycle are
allowed when the queue is full.

Every violation, queued or dropped, also appears on ``evt_*`` in cycle
``t + 5``: ``evt_code`` is the verdict and ``evt_conn`` the connection.

The timestamp field is the value on ``ts_value`` in cycle ``t + 3`` (sampled
with the S3 register). The previous-descriptor field is the descriptor
accepted immediately before this one on this port, or zero for the first
descriptor accepted after a reset or after MBIST mode.

MBIST engine
~~~~~~~~~~~~

One March C- controller drives the 12 macros in parallel:

::

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

that is 10 operations on each of 128 rows, one operation a cycle, with words
of all zeros or all ones. Read data is compared a cycle after the read. For
each macro a fail bit is set on the first mismatch and the row of that first
failing read is kept. ``bist_done`` rises when the last compare is made and,
with ``bist_fail`` and ``bist_addr``, holds until the next ``bist_start`` or
reset. Macro ``m = 3 * bank + slice`` reports on ``bist_fail[m]`` and
``bist_addr[7m+6:7m]``. The run takes 1,280 cycles plus a few of pipeline
from the start to ``bist_done``.

Top ``tcc_top``
---------------

Data path
~~~~~~~~~

Descriptors and verdicts pass through the top by buffers only, so the top's
latency is also five cycles. Every other signal between a partition and the
top's logic is registered on both sides.

AHB-Lite slave and register access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave takes 32-bit word transfers. The identification and core status
registers are in the ``hclk`` domain and answer with no wait state. Every
other register and the log are in the core domain and are reached through one
request and acknowledge handshake:

* The ``hclk`` side captures address, write flag and write data into holding
  flip-flops that have no reset and change only when a new request starts, and
  raises a request level. The core side synchronizes the request, performs the
  access once, and raises an acknowledge level, which the ``hclk`` side
  synchronizes before it lowers the request. A four-phase cycle completes
  before the next request starts.
* The write data is registered at the end of the first data-phase cycle. The
  decision to raise a request is registered in one flip-flop that ``hresetn``
  resets, and the request and every holding flip-flop load on that flip-flop
  a cycle later. Flip-flops that ``hresetn`` resets may each see its
  assertion at an edge or not, so none of the flip-flops that keep their
  values across ``hresetn`` reads more than one of them.
* ``hresetn`` never lowers a request that is already raised: the request
  stays up until the core side acknowledges it or is seen in reset, so the
  core side performs it exactly once with its own data, at any clock ratio. A
  new transfer waits until that cycle has finished. The request flip-flop and
  the acknowledge synchronizer therefore have no ``hresetn`` reset, and at
  power-up ``rst_core_n`` must be low for at least four ``hclk`` cycles while
  ``hclk`` runs.
* After its reset the core side keeps its ready level low until the
  ``hclk`` side's synchronized copy, sent back as an echo, has been seen low,
  and then until the request has been seen low. So every core reset reaches
  the ``hclk`` side, which ends a waiting transfer with ERROR and drops its
  request. A request that was raised before the ``hclk`` side saw the reset
  reaches the core side before the core side arms, and is acknowledged with an
  error flag and not performed, or is dropped first. A write that ends with
  ERROR therefore never takes effect after the reset, and no core reset can
  hang the bus or replay an access.
* The ``hclk`` side takes ready as high only after four high samples in a
  row. A ready pulse cut short by a second core reset can reach it after the
  core side has armed on an echo that predates the pulse, and such a pulse is
  at most two samples long at any clock ratio.
* The core domain's reset state is synchronized into ``hclk``. While it
  shows the core in reset, a transfer to a core-side address gets a two-cycle
  ERROR response, and a transfer already waiting ends the same way.

An access to a core-side register takes about seven ``hclk`` cycles. The
register map is in ``doc/interface.rst``.

Configuration
~~~~~~~~~~~~~

Each port has ``ENABLE`` and a 16-bit rule mask in core-domain registers,
reset by the core reset only, and driven to the partition's ``cfg_enable`` and
``cfg_rule_mask``. A fabric reset alone leaves them and the checking
untouched.

Error summary
~~~~~~~~~~~~~

For each port ``k`` and rule ``r`` the core domain keeps a sticky bit and the
connection of the first violation of rule ``r`` since the bit was last clear.
An event with verdict bit ``r`` set and the sticky bit clear sets the bit and
stores ``evt_conn``. Software clears sticky bits by writing ones. An event and
a clear of the same bit in one cycle leave the bit set with the event's
connection. Each port has its own entries, so events of two ports never meet
on one entry. The summary is cleared by the core reset only.

Context log
~~~~~~~~~~~

The log is 256 entries of 512 bits in two ``fakeram7_256x256`` macros, A for
bits [255:0] and B for bits [511:256]. Each port has a buffer of 12 beats
(three contexts). A context is complete when its beat 3 arrives. In each
cycle the writer takes one complete context, round robin over the ports, and
writes both halves at entry ``COUNT`` in the same cycle, so the log accepts
one context a cycle, which is the four-port workload's rate. The port number
is inserted into bits [495:494].

A complete context is discarded instead of written when the log is full
(``COUNT`` = 256), when its timestamp is older than the last clear, or while
MBIST mode is set. A discarded context leaves its buffer in the cycle it
completes. Each beat that leaves a buffer, written or discarded, returns one
credit on ``ctx_credit``; credits owed are returned one a cycle.

A clear (``LOG_CTRL``) sets ``COUNT`` to zero and records the timestamp
counter as the clear boundary, so contexts already queued in a partition or
partly received, all of which carry older timestamps, are discarded and the
log restarts with new violations only. A context is older when bit 45 of its
timestamp minus the boundary is set. The comparison applies for 4,096 core
cycles after the clear and is then switched off: a context waits at most a
few tens of cycles between its S3 cycle and the writer (queue, credits and
buffer all drain at the log's rate or faster, since a full log discards), so
every older context has arrived by then, and a later one can never be taken
for an older one through the counter's wrap. The end of MBIST mode clears the
log the same way. The core reset empties the log and the buffers and switches
the comparison off.

The number of contexts dropped on a full queue in each partition
(``ctx_lost`` pulses) is counted in a saturating 16-bit register per port.

An AHB read of a log word reads the macro that holds it in the cycle after the
request is seen by the core side; the writer waits that cycle. In the
four-port workload without log reads, no context is lost until 256 entries
are stored.

Timestamp
~~~~~~~~~

A 46-bit counter in the core domain, zero in the first cycle after the core
reset and incremented every cycle, is registered to every partition's
``ts_value``. ``ts_value`` in cycle ``c`` equals ``c``, so a context's
timestamp is the cycle index in which its descriptor was presented plus 3.

Test control and TAP
~~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register (Capture-IR
loads ``0101``). TDO changes on the falling edge of ``tck``; ``tap_tdo_en``
is high in Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - ``0001``
     - IDCODE (selected after TAP reset)
     - 32 bits, ``0x17CC0001`` (version 1, part ``0x7CC0``, manufacturer field zero, to be set at chip integration)
   * - ``1000``
     - MBIST_CTRL
     - 2 bits: [0] MODE, [1] START. Update-DR sets the MBIST mode from bit 0 and starts a run when bits 0 and 1 are both 1
   * - ``1001``
     - MBIST_STATUS
     - 403 bits, captured: [0] DONE; for partition ``k`` and macro ``m``, [1+96k+8m] fail and [8+96k+8m:2+96k+8m] first failing row; log macro A [385] fail, [393:386] row; log macro B [394] fail, [402:395] row
   * - ``1111``
     - BYPASS
     - 1 bit
   * - others
     - BYPASS
     - 1 bit

Data registers shift LSB first. The MBIST mode and start cross from ``tck``
into the core domain through synchronizers (the start as a toggle). The core
side drives ``bist_mode`` and ``bist_start`` to the partitions and to the log
MBIST engine. DONE is synchronized into ``tck``; the fail and row bits are
stable while DONE is 1 and are captured directly. They are registered in the
core domain from a start until DONE rises, so they keep the run's results
through a core reset, which clears DONE, until the next start. A start clears
DONE a cycle before the results can change. The TAP reset (``trst_n``
asynchronously, or Test-Logic-Reset) clears MODE. While the core domain is in
reset, the core side's copy of the start toggle follows the synchronized
value, so a core reset never starts a run.

The log MBIST engine runs the same March C- over 256 rows of both log macros
in parallel, 2,560 cycles. All five engines start together, so every macro is
tested in about 2,600 core cycles, inside the 4,000 allowed.

Scan
~~~~

Full scan with ``SDFHx1`` flip-flops (QN output only, so chains invert).
Eight chains in each partition and eight in the top's own logic, lengths
within 2% per level, ordered by placement. In the top's own segments the
flip-flops behind each clock gate run together, since a link between two
gates' subtrees needs a hold buffer (``runs/2026-12-22-top-route.rst``).
A ``DLLx1`` lockup latch ends each
partition chain and every top segment that changes clock. Chip-level chain
``i`` runs ``scan_in[i]``, ``u_port0`` to ``u_port3`` chain ``i``, the top's
chain ``i``, ``scan_out[i]``. In the RTL the partitions' scan ports are
chained in this order and the top's own segment is inserted after synthesis.
The TAP controller, its instruction register and the TDO flip-flop are not
scanned. No chain ends on the first stage of a synchronizer. Clock gates are
``ICGx1`` with SE on ``scan_en``.

The test procedure stands in the top's scan chain definitions. ``test_mode``
is 1 and ``trst_n`` is 0 throughout. Load and unload run with ``scan_en`` at
1 and the three clock ports pulsed together at 100 MHz. Capture drops
``scan_en`` and pulses ``clk_core`` at the core period. ``scan_en`` changes
only in the first nanosecond of a 10 ns tester cycle without a clock pulse,
which leaves its trees at least 9 ns (see Partition port budgets). The
pattern sets ``rst_core_n`` during the load, and the tester holds it from at
least two core periods before the first capture pulse until the unload
begins. In ``test_mode`` the reset synchronizer's bypass is a mux with no
register behind it, so a reset that changed inside capture would reach the
registers in no defined cycle, and the design supports only this held
procedure. Scan
still tests the reset logic, at a static level in each pattern. Capture
therefore gives ``rst_core_n`` two core periods for setup, and the scan
simulation on the final netlist asserts that the level at every partition's
``rst_core_n`` pin stays steady over that window.

Wrappers
~~~~~~~~

SRAMs, clock gates and synchronizers sit behind wrappers, which constraints
and flow scripts find by name:

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``tcc_rf128x64``
     - one ``fakeregfile_128x64``
   * - ``tcc_ram256x256``
     - one ``fakeram7_256x256``
   * - ``tcc_clock_gate``
     - one ``ICGx1_ASAP7_75t_R`` (ports ``clk``, ``enable``, ``scan_en``, ``gated_clk``)
   * - ``tcc_sync``
     - two flip-flops ``meta_q`` and ``sync_q`` for a level that crosses clocks
   * - ``tcc_reset_sync``
     - the core reset synchronizer with its ``test_mode`` bypass

Floorplan and budgets
---------------------

The outlines are fixed after the first synthesis (``runs/``). The plan's
figures are the starting point.

``tcc_port``: about 23,000 cells of about 2,650 um2 and 12 macros of 281 um2
(3,370 um2). At 53% of the core the core is about 11,360 um2, 151 x 76 um.
The macros' pins all lie on their left long edge (x = 0, M4), so the twelve
stand in two rows of six columns, paired face to face: the west column of a
pair is mirrored so that its pins face east, and a 5 to 8 um channel between
the two columns holds that slice's bank mux, write fan-out and MBIST compare.
Pair ``s`` holds slice ``s`` of all four banks. The array is 74 um wide
and stands 24 um from the core's west edge. The input stage lies west of it
(about 600 um2 of cells), and the forwarding mux, update loop, queue and
output stage east of it (about 2,000 um2). The loop's registers and the
cells between them, about 9,000 cells and 1,080 um2, are kept in a 40 x 54 um
placement region 4 um east of the array, so that no leg of the loop crosses
the array (``runs/2026-12-21-partition-route.rst``). West-to-east nets cross the array on M6, which
the macros leave free (M5 runs north and south). Signals and supplies
end at M6.

``tcc_top``: the four partitions in a column with 10 um channels, port 0 at
the south, and a south strip of about 165 x 88 um at 52% with the log macros
at its west and east ends, pins facing the middle. The die is about
165 x 445 um. The partitions' south-edge buses cross the partitions below on
M7, on every fourth M7 track in groups with room for power straps, and each
bus from above moves over by one track in each channel.

Timing budgets:

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - period
     - 1.111 ns core, 3.333 ns ``hclk``, 20 ns ``tck``; 5% OCV on cells and nets, 10% on the typical-only macro views
   * - loop
     - 1.111 ns less 81 ps clock-to-Q, 36 ps setup, 35 ps uncertainty and the 5% derate leaves about 900 ps of logic and wire
   * - top ports
     - descriptors 445 ps in, verdicts 555 ps out, AHB and ``hresetn`` 1.5 ns each way
   * - partition data ports
     - the top keeps 40 ps of each, so ``desc_*`` has 485 ps of input delay and ``verd_*`` 595 ps of output delay
   * - partition control ports
     - registered on both sides; derived below
   * - clock
     - the four partition clock pins within 10 ps; port registers within 5% of the period of the mean arrival
   * - memory pins
     - 55 ps hold at every corner
   * - hold buffers
     - under 8% of cell area in a partition, 10% at the top
   * - SLVT
     - at most 32% of cells

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

``tcc_port`` is closed on its own against port budgets taken from the top's.
Every budget counts from the mean arrival of ``clk_core`` at the partition's
registers. Every minimum delay is 0, so the top's clock-to-Q and its channel
stay as hold margin for flat timing.

Descriptors and verdicts pass the top through buffers only. The top keeps
40 ps of each, so ``desc_*`` gets 445 + 40 = 485 ps of input delay and
``verd_*`` gets 555 + 40 = 595 ps of output delay.

Every other signal between a partition and the top's logic is registered on
both sides, and its budget is set by the channel. The longest route runs from
the south strip to the pins of ``u_port3``: about 88 um of strip and three
partitions with their channels (3 x 86 um), some 350 um of M7. At 12.5 ohm and
0.147 fF per um this is about 4.4 kohm and 52 fF. We estimated it with OpenSTA
at SS, as three LVT ``BUFx8`` repeaters each driving a π model of a third of
the wire, at about 160 ps after the flop, and we allow 170 ps.

* Control inputs (``cfg_*``, ``ctx_credit``, ``ts_value``, ``bist_mode``,
  ``bist_start``): the top's ``SDFHx1`` clock-to-Q (81 ps at SS) and the
  channel make 251 ps. We give 300 ps, which leaves about 50 ps for the wire
  inside the south strip and the 5% derate.
* Control outputs (``evt_*``, ``ctx_*``, ``bist_done``, ``bist_fail``,
  ``bist_addr``): the top's setup (36 ps) and the channel make 206 ps. We give
  300 ps.
* ``rst_core_n``: in ``func`` and ``mbist`` it leaves the reset synchronizer
  through its bypass mux, 81 + 20 + 170 = 271 ps, and gets 300 ps. In
  ``capture`` the mux passes the tester's port, which has 200 ps at the top,
  so it takes 200 + 20 + 170 = 390 ps and gets 450 ps.

Scan chains cross from one partition to the next through the ``DLLx1`` lockup
latch that ends each chain, which opens on the falling edge. After that edge a
chain path has half a period less the 35 ps setup uncertainty, 520 ps at the
core rate and 4965 ps in shift. We split it between the latch and its pin wire
in the lower partition, the channel, and the first scan flop in the upper one:

.. list-table::
   :header-rows: 1

   * - item (ps)
     - ``func``, ``capture``, ``mbist``
     - ``shift``
   * - falling edge
     - 556
     - 5000
   * - latch and pin wire
     - 220
     - 300
   * - channel
     - 84
     - 400
   * - first scan flop, with setup
     - 216
     - 4265
   * - ``scan_in`` input delay (edge + latch + channel)
     - 860
     - 5700
   * - ``scan_out`` output delay (period - 35 - edge - latch)
     - 300
     - 4665

Chain 0 of ``u_port0`` starts at the top's ``scan_in`` port instead, which has
444 ps outside shift and 4000 ps in shift, both inside these budgets.

In ``shift`` every top port faces the tester with 4000 ps, 40% of the 10 ns
period. Descriptors and verdicts add the top's 40 ps (4040 ps), and the reset
adds the bypass mux and the channel, 4000 + 20 + 170 rounded up to 4200 ps.
The registered control ports keep 300 ps in every mode.

``scan_en`` is not registered. The tester changes it in the first nanosecond
of a 10 ns cycle without a clock pulse ("Production test", section "Test
procedure"), so the top's port has 1000 ps of input delay in ``shift`` and
``capture``, and the next pulse comes one shift period after the start of
that cycle. The path to a partition's SE pins runs through the top's tree and
then the partition's. We give the top's tree 3000 ps to the partition pins,
so the partition sees ``scan_en`` at 4000 ps in both modes and keeps the rest
for its own tree:

* ``shift``: 10000 - 35 - 4000 = 5965 ps to the SE pins.
* ``capture``: the constraint counts the cycle as nine core periods
  (9999 ps), which leaves 5964 ps.
* The scan-out gates hang on the net of the partition's input buffer, and in
  ``shift`` their output must leave the pin by the ``scan_out`` output delay.
  That leaves 10000 - 35 - 4000 - 4665 = 1300 ps for the input buffer, the
  gate and the output buffer, and it is what limits the top's share.

The partition's tree reached its last SE pin 1.63 ns after the pin at SS on
the clock-tree database of the partition build of 2026-12-25 (placement
parasitics). The top, placed on that database's views, reached the pin of
``u_port3`` 0.76 ns after the port. Both estimates leave more than half of
their budgets. The scan-out gates are added at the partition's ECO stage, so
their path was not measured. Hold is checked against the pulse before the
change, which the test procedure puts at least one core period earlier, so the
minimum delay is 0 in both modes.

Every input is driven by a ``BUFx4_ASAP7_75t_R``, the size of the top's
repeaters. A partition output sees 4 fF (a repeater's 0.5 fF and about 20 um
of M7), a top output 10 fF (a neighbour's input buffer and about 60 um of
wire).

.. list-table:: Partition budgets
   :header-rows: 1

   * - ports
     - ``func``, ``mbist``
     - ``capture``
     - ``shift``
   * - ``desc_*`` in
     - 485
     - 485
     - 4040
   * - ``verd_*`` out
     - 595
     - 595
     - 4040
   * - ``rst_core_n`` in
     - 300
     - 450
     - 4200
   * - other inputs
     - 300
     - 300
     - 300
   * - other outputs
     - 300
     - 300
     - 300
   * - ``scan_in`` in
     - 860
     - 860
     - 5700
   * - ``scan_out`` out
     - 300
     - 300
     - 4665
   * - ``scan_en`` in
     - held at 0
     - 4000, nine periods
     - 4000

Flow constraints
~~~~~~~~~~~~~~~~

Sign-off times each mode with its own SDC. The top's flow (placement, tree,
routing and the ECO stage) repairs against one SDC,
``constraints/tcc_top/flow.sdc``: the functional one with ``scan_en`` and
``test_mode`` left free, so that the scan paths and the reset
synchronizer's test bypass are repaired too, and with ``rst_core_n`` timed
as in capture (200 ps after the mean arrival, two core periods for setup,
hold from 0 ps) instead of by the functional bound. ``scan_en`` has no bound
there: with it timed, ``repair_timing`` stopped on its 8,935-load net at the
top's placement (RSZ-2008). Each level's ``scan_en`` tree is therefore built
for slew and load alone, and sign-off holds it to its bound in ``shift`` and
``capture``, which it meets with several nanoseconds to spare. The partition's timing views are written with
``scan_en`` and ``test_mode`` free as well, so that they carry every
interface arc that some mode at the top times, among them the falling-edge
arc from ``clk_core`` to ``scan_out``.

Top budgets outside the specification's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification fixes the descriptor, verdict, AHB-Lite and ``hresetn``
budgets. The others are ours:

* TAP: TDI and TMS are sampled on the rising edge of ``tck`` and TDO leaves on
  the falling edge. Each side gets 40% of the period, 8000 ps, which leaves
  TDO 2000 ps after its falling edge.
* ``rst_core_n`` in ``capture``: 200 ps, with two core periods for setup
  and the hold check of the same edge, as the test procedure holds it (see
  Scan). The partitions keep their own 450 ps budget, which a single period
  would need.
* ``scan_en`` in ``shift`` and ``capture``: 1000 ps, with the next pulse one
  shift period after the start of the cycle (nine core periods in
  ``capture``) and hold against the pulse before the change, as derived with
  the partition budgets.
* ``scan_in`` outside ``shift``: 444 ps, 40% of the core period. ``scan_out``
  outside ``shift`` is bounded to one core period instead, because the clock
  of each chain's last register follows the stitching.
* ``shift``: every port but ``scan_en`` 4000 ps. The three clocks come from
  one tester source in phase, so chains that change clock are timed through
  their lockup latches.

The three clocks are asynchronous in every other mode. Each path between them
is bounded with ``set_max_delay -ignore_clock_latency`` to one period of the
receiving clock (1111 ps into ``clk_core``, 3333 ps into ``hclk``, 20000 ps
into ``tck``), and its hold is not checked. The bound lets the first stage of a
synchronizer see a settled level one edge after the one that may go
metastable, and lets held data (the AHB holding flops, the core's read data,
the MBIST results) settle before the synchronized qualifier acts on it, which
is at least two receiving cycles later. ``rst_core_n`` is asynchronous outside
``capture`` and ``shift`` and is bounded to one core period at the reset
synchronizer.

Power and IR drop
-----------------

Static drop is held to 3% at 1.25 times the worse of full-rate traffic and
parallel MBIST, shared as 0.5% in the partition and 1.9% at the top. The
partition grid has M1 and M2 rails and M5 and M6 straps; the top adds M7
straps over everything and M8 and M9 straps fed by bumps on a 50 um pitch,
VDD and VSS alternating.

Sign-off feeds the top at the bumps, not over the whole M9 straps that the
database gives as pins: ``power.sources`` in ``signoff/tcc_top.common.toml``
holds feed points on each M9 strap under each 16 um bump, written by
``scripts/flow/bump_sources.py`` (``make bump_sources``) from the routed
top's DEF.

Each level is judged in both scenarios by sign-off's own drop check. The
main configurations (``signoff/tcc_port.toml``, ``signoff/tcc_top.toml``)
take the traffic run as their workload. ``signoff/tcc_port_mbist.toml`` and
``signoff/tcc_top_mbist.toml`` include the same limits and take the benches'
parallel MBIST run instead, from its start to the read of DONE. One start
pulse runs March C- on all 50 macros at once. The partitions' twelve
register files finish in 1,282 core cycles and the log macros take about
twice as long, so the top's window is set by the log. At the top each
partition counts with the power of a whole run of its MBIST configuration.
The partition is fed at the crossings of the top's M7 straps with its M6
straps (``power.sources`` in ``signoff/tcc_port.common.toml``, written by
``scripts/flow/crossing_sources.py``), where the chip feeds it. Its M6
straps are 0.576 um wide at a 4.32 um pitch. It draws 66.6 mW in traffic
and 74.0 mW in MBIST, with a drop of 0.29% and 0.35% on VDD (sign-off of
run M, layout of ``da4367a``, ``runs/signoff.csv``).

RTL freeze
----------

The RTL is frozen at commit ``24cdf9b``. After it an RTL change needs a
reason from a report, a review or a failing test, and the outlines below
stand as they are. The last changes before the freeze came from failing
tests: the log MBIST engine drops the compare of its old run's read when a
start is taken (the restart tries of ``test=mbist_fault``), and ``trst_n``
resets the TDO enable (the four-state reset check).

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - utilization at synthesis
   * - ``tcc_port``
     - 160.92 x 81.54
     - 158.76 x 79.38
     - 53.2% (3,338 um2 of cells and 3,371 um2 of register files over the core)
   * - ``tcc_top``
     - 174.74 x 483.57
     - 172.58 x 481.41
     - 51.7% of the 172.58 x 115.29 um south strip (4,703 um2 of cells and 5,586 um2 of log RAMs)
