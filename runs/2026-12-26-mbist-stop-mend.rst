MBIST stop mend: partition run L and the top's hold buffers traced
==================================================================

The mend of the MBIST stop defect changes the RTL of both levels
(``0ad50d9``), so both are laid out again. This record covers the
partition runs K and L and the scratch runs that traced the top's
hold-buffer rise of run T17. The top has not been rebuilt on the mended
RTL yet.

RTL and benches
---------------

- ``tcc_port_mbist`` and ``tcc_log_bist`` no longer compare a read issued
  while the mode is 0, and ``tcc_test_ctrl`` loads the results from a start
  until DONE rises, not only while the mode is set (``0ad50d9``).
- The partition bench's ``mbist`` run holds ``bist_mode`` 1,270 to 1,295
  cycles after a start taken at once (``88a64b2``). On the release 1.1 RTL
  it fails at 1,281 cycles::

      BENCH FAIL test=mbist cycle 20041: bist_mode held 1281 cycles: bist_done rose 1282 cycles after the start was taken, expected low after the stop at 1281

  On the mend: 14 runs completed, 12 stopped; coverage 337 of 337 lines and
  191 of 191 branches; mutants 30 of 30 and 20 of 20.
- The log macro model has a coupling fault that only March C-'s last read
  finds, and the top bench's ``tap`` run clears MODE at each core-cycle
  offset from four before to three after the end of the run
  (``cb34aca``). On the release 1.1 RTL two clears read DONE 1 with log
  macro A's fail bit 0 and row 0; on the mend four read DONE 0 and four
  DONE 1 with a whole run's 403 bits. ``tcc_test_ctrl.sv`` of release 1.1
  alone fails the run; ``tcc_log_bist.sv`` alone passes it, since its early
  DONE then carries fail 1 and row 255, which the top allows. Coverage 745
  of 745 lines and 411 of 411 branches, mutants 30 of 30 and 20 of 20.

Partition run K
---------------

``make tcc_port_back abstract`` at ``0ad50d9``. The ECO stage's detailed
route stopped on DRT-1231 at ``u_queue.entry_q[901]$_DFF_P_/SE`` and its
retry in the same session left 1,083 violations after 64 iterations, as on
run H. With that pin's net routed afresh (``7dae862``) the ECO routed to 0
violations, hold buffers 6.47%.

Sign-off (``--record -j 3``, both configurations): SIGNOFF FAIL, 27 passed,
``clocks`` failed::

    fail port_skew/capture/SS/clk_core: 0.077417 ns (at most 0.05555), s3_prior_q[149]$_DFF_P_/CLK at 0.3452, mean 0.2678; 200 of 4583 port registers over
    fail port_skew/capture/FF/clk_core: 0.079318 ns (at most 0.05555), s3_prior_q[149]$_DFF_P_/CLK at 0.2437, mean 0.1644; 216 of 4583 port registers over

All 200 registers hang on the ten leaves under
``clkbuf_3_1_0_clk_core_regs``. The same leaves stood at:

====================================  ==============  ==============
estimate                              SS              FF
====================================  ==============  ==============
clock stage (placement, M5 figures)   +27 ps          +28 ps
global route of the clock stage's db  +50 ps          +54 ps
global-route stage's own routes       +62 ps          +65 ps
extraction of the routed block        +75 ps          +69 ps
extraction of the final block         +77 ps          +79 ps
====================================  ==============  ==============

The partition's clock stage never judged the registers' extremes; run J's
tree passed (-29.7 to +40.6 ps) by the draw. SLVT twins of the subtree's
top and leaves, tried on run K's final block, brought SS to +55.4 ps and
left FF at +72.4 ps: the lateness is wire.

Two mends were tried and dropped:

- At the ECO stage, on the extraction: the late leaves kept their path
  and four buffers went ahead of the other loads on each net of it. The
  ECO routed to 0 violations, but the extraction then read setup -43.0 ps
  at SS and hold -50.0 ps at SS, -37.0 ps at FF (the repairs had worked on
  clock nets with no parasitics), and the swap stage crashed (signal 11).
- At the global-route stage, in rounds of one buffer: round 1 took the late
  leaves from +61.8/+65.3 ps to +32.4/+46.9 ps, but incremental routing
  after the clock-net changes crashed (signal 11), and a second full route
  left the next repair stopped on EST-0104.

Partition run L
---------------

``32e5dc3``: the clock stage routes globally after its design repair (a
route that nothing keeps), and the leaves more than 40 ps after the mean
there keep their path while the other loads of each net of that path go
behind a chain of clock buffers, sized by the larger gap at 30 ps a buffer
at SS and 18 ps at FF. A first try with a limit of 25 ps chained four
buffers for FF and put leaves at -112 ps at SS on the next routes.

::

    registers on a global route, slow: -39.9 to +64.8 ps from the mean of 287.8 ps
    registers on a global route, fast: -37.4 to +70.1 ps from the mean of 176.4 ps
    register window: 13 leaves later than 40.0 ps keep their path, 16 clock buffers ahead of the other loads
    registers slow: -42.2 to +25.3 ps from the mean of 315.6 ps      (global-route stage)
    registers fast: -34.8 to +29.0 ps from the mean of 194.2 ps
    repaired   slow  setup WNS      4.3   hold WNS      8.1
    repaired   fast  setup WNS     93.6   hold WNS      4.4
    hold buffers 4500, 295.9 um2, 7.22% of 4100.0 um2 of cells

Run L's ECO stage stopped on DRT-1231 at ``u_queue.entry_q[520]$_DFF_P_/D``
and then at ``u_queue.entry_q[1469]$_DFF_P_/SI``; each time the retry in
the same session was stopped and the pin's net added to those routed
afresh (``9ede711``). The third try routed to 0 violations (54 cells
added, 1,011 nets routed again, hold buffers 7.26%). The swap stage read
setup +8.2 ps at SS and hold +1.0 ps at FF on the extraction and made one
swap (setup +8.0 ps, hold +0.5 ps at FF).

``signoff run signoff/tcc_port.toml --record -j 6`` and
``signoff run signoff/tcc_port_mbist.toml --record -j 6`` at ``9ede711``
(the README, the run record and ``signoff/pending`` uncommitted): SIGNOFF
FAIL, 26 passed, ``slack`` and ``clocks`` failed in both::

    port_skew/capture/SS/clk_core 0.043815 ns (at most 0.05555), prev_desc_q[72]$_DFF_P_/CLK at 0.3487, mean 0.3048; 0 of 4583 port registers over
    port_skew/capture/FF/clk_core 0.040464 ns (at most 0.05555), prev_desc_q[72]$_DFF_P_/CLK at 0.229, mean 0.1885; 0 of 4583 port registers over
    fail slew/capture/TT: 91.022 ps (at most 60), prev_desc_q[72]$_DFF_P_/CLK; 2 of 4583 pins over
    fail hold/func/FF: -0.013847 ns (at least 0), scan_in[3] to s0_first_q$_DFF_P_/SI; 5 of 10144 endpoints miss, by 0.03521 ns in all

==============================  ======================  ======================
figure                          run K                   run L
==============================  ======================  ======================
``port_skew`` SS/TT/FF          77.4/77.3/79.3 ps       43.8/41.5/40.5 ps
worst hold (sign-off)           +0.08 ps                -13.8 ps FF
clock slew at TT                under 60 ps             91.0 ps (2 pins)
hold buffers (flow)             6.47%                   7.26%
cell area                       4,067.9 um2             4,105.9 um2
verdict                         SIGNOFF FAIL (clocks)   SIGNOFF FAIL (slack,
                                                        clocks)
==============================  ======================  ======================

The flow's capture SDC reads the ``scan_in[3]`` path at +3.9 ps at FF
(``report_checks`` on the final block with its extraction). Its port
budgets count from a register that ``at_mean_arrival`` picks as the one
nearest the mean, and the ECO and swap stages read the SDC before the
extraction, so the pick is made on timing without parasitics. On run L's
final block it is ``prev_desc_q[127]``, 25.1, 21.3 and 18.7 ps after the
extracted means at SS, TT and FF (means 304.8, 229.5 and 188.5 ps), with
all three corners loaded and with FF alone; sign-off reads the SDC after
the parasitics, one corner at a time. Run L's waiting buffers split the
registers into two groups around the mean, where a wrong pick costs most.
With the SDC read again after the extraction (probe on the final block),
the pick is ``u_mbist.check_row_q[4]``, within 0.1 ps of the mean at every
corner with two or three corners loaded, and the path reads -13.8 ps at FF,
as sign-off does. Reading the SDC again after the extraction in those
stages is the mend; it has not been run in them.

The clock slew miss is at the register that is also the latest (+43.8
ps), behind clock gate ``_42584_``. At TT on the final extraction the last
waiting buffer of that gate's tree (``clk_window_wait_clknet_2_0_0__22468__1``,
three loads, 27.4 fF) reaches ``clkbuf_4_3__f__22468_`` with 89.2 ps of
slew after 29.2 ps of wire, and that leaf (already an SLVT twin from the
swap stage) reaches ``prev_desc_q[72]`` with 91.0 ps after 29.9 ps of
wire. Both wires are long; the waiting buffers took over the loads of the
tree builder's nets without a repair of those nets, and the swap stage
mends clock slew only by SLVT twins of leaf buffers. Not mended.

The top's hold buffers
----------------------

Run T17 closed at 14.60% of cell area against 10% (run T16: 8.91%). Scratch
runs of the top's clock stage and first global route on run T17's scan
stage and run J's views (``route.tcl`` at six threads, so not exact
repeats) and probes of the hold chains (scratch scripts, not kept):

- Counted by the register or macro pin they lead to, 6,575 of run T17's
  hold chains after the second global route feed the log macros' write
  data (``wd_in``) through the write-data muxes, against about 700 on run
  T16. The chains that end at logic cells (7,353 against 1,955) are these.
- Run T17's LOG MACROS step chose, among all tree buffers ahead of the
  gates, the clock stage's own new leaf delay buffers, and hung both macros
  on leaf-level nets about 100 um away. The stage's estimate put them -5
  and -19 ps from the registers' mean; the first global route put them
  +37 ps after it at FF, where the macros need 50 ps of hold.
- Global-route parasitics read the registers 30 ps later at FF than the
  extraction of run T17's routed top, the partition pins 39 ps later and
  the macros 29 ps later; buffered register paths extracted at a median
  hold slack of 25.7 ps.

====================================================  =========  ===============
clock stage on run T17's scan stage                    CTS        after 1st GR
====================================================  =========  ===============
run T16 (``8c5f68c``, rerun: same figures as T16)      3.14%      8.57%
run T17 (``86f3461``)                                  4.86%      13.61%
siblings among the tree builder's buffers only         2.07%      10.92%
 + repeater halfway, buffer above macro A              2.19%      10.15%
 + repeater beside the driver (``1381c47``)            2.32%      about 10.0%
 + hold repair at CTS on M5 clock figures              4.60%      10.36%
====================================================  =========  ===============

The last row was dropped, and so was a step that tapped each macro on the
clock path shared by the registers that write it: the writers within 60 ps
of hold slack (854 and 762) split between two branches of the gated tree
that share only ``clkbuf_0_clk_core`` (69 ps at SS), so no deep common tap
exists, and the step stopped on a scratch run with no writer found. Both
prototypes are in ``runs/2026-12-26-log-macro-clock-study.diff``, made by
``git diff`` against ``1381c47`` in separate work trees (the common tap
first, then the M5 hold repair).

On a new placement (the mended RTL's synthesis, run K's views, clock stage
of ``1381c47``, ``route.tcl`` at six threads in a scratch folder) the first
global route put the log macros 37.4 and 34.4 ps ahead of the mean at FF.
The first try of that session stopped on RSZ-0074 in the setup repair,
which had taken out a buffer and hung its loads on net ``_09740_``, whose
global route reached 10 of its 14 pins. With ``-skip_buffer_removal``
(``3c4c30f``) both sessions completed:

::

    global: clk_core registers fast -15.0 to +39.5 ps from the mean of 351.9 ps, log macros -37.4 -34.4 ps
    hold buffers 6719, 427.7 um2, 7.08% of 6040.8 um2 of cells
    slew: clk_core registers fast -15.4 to +36.8 ps from the mean of 352.6 ps, log macros -37.7 -34.7 ps
    hold buffers 7024, 445.7 um2, 7.34% of 6069.7 um2 of cells

against run T17's 13.61% and 14.60% at the same two points. These are
estimates on views that run L replaces; the figure that counts is the
routed run T18's.

Not done
--------

- The top on the mended RTL and run L's views (run T18): not built, not
  signed off, no own checks.
- The partition's two sign-off failures on run L (above), and its own
  checks.
