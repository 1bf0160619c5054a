Runs T12 and T13: the top on the corrected partition views, hold repaired with the kit's delay cells
=====================================================================================================

Session 13. Outcome: run T13 gives SIGNOFF PASS at the top (29 checks) on
the corrected views, with hold buffers at 7.92% of cell area; flat timing,
the simulations and the targets pass on its final netlists.

Purpose: take the top, rebuilt on the partition views of commit
``b623eb3`` (``runs/2026-12-24-view-arcs-study.rst``), through detailed
routing and sign-off with its hold buffers under the 10% of cell area that
the requirements allow. Run T11 (``runs/2026-12-24-top-run-t11.rst``) had
reached the second global route at 10.59%.

Cause of run T11's hold-buffer area
-----------------------------------

Every one of run T11's 8,939 hold buffers was a ``BUFx2_ASAP7_75t_R``
(probe on its ``6_slew.odb``). The platform's dont_use list bars every
``*xp*`` cell, and with it the kit's hold buffers ``HB1xp67`` to
``HB4xp67``, so ``repair_timing -hold`` had only the plain buffers to choose
from, and it takes the one with the best delay per area. Followed from each
chain's first buffer, 5,363 of the 6,507 buffer chains were a single
``BUFx2``, 578 two, 258 three and 308 four to ten.

From the kit's RVT Liberty at FF, 10 ps of input slew and 1.44 fF of load:

.. list-table::
   :header-rows: 1

   * - cell
     - delay, ps
     - area, um2
     - ps per um2
   * - ``HB1xp67``
     - 17.9
     - 0.0583
     - 307
   * - ``BUFx2``
     - 20.8
     - 0.0729
     - 285
   * - ``HB2xp67``
     - 25.2
     - 0.0729
     - 346
   * - ``HB3xp67``
     - 33.3
     - 0.0875
     - 381
   * - ``HB4xp67``
     - 42.1
     - 0.1021
     - 413

The resizer inserts one cell type a call, the best delay per area among the
buffers free at that call (a probe on run T11's database: with only
``HB2xp67`` freed it inserted ``HB2xp67``, with only ``HB4xp67`` freed
``HB4xp67``, and with neither ``BUFx2``). Freed all at once, every miss would
get an ``HB4xp67``, 40% more area than a ``BUFx2`` for the single-buffer
misses that are most of them.

Change (commit ``7a2f595``)
---------------------------

* ``flow/lib/top.tcl``, ``repair_hold_with_delay_cells``: hold repair runs
  once per delay cell, largest first. Each call frees one cell alone and
  repairs to the margin less the delay of the next smaller cell (33, 25, 18
  and 0 ps), so each miss gets the smallest cell that covers what is left of
  it; the cell is barred again after its call, so slew and setup repair never
  take it. Used by the clock stage (margin 5 ps) and both global-route repair
  sessions (margin 15 ps).
* ``flow/tcc_top/route.tcl``: the second session balances the partition
  clock pins again on its own routes, as the first does. With the first
  change alone, the second global route read the pins 8.7 ps apart, after
  2.8 ps at the end of the first session, as the branches were routed again
  (``u_port0``'s branch read 5.8 ps faster than estimated on the first routes
  and 0.5 ps slower on the second).

Stages (``make tcc_top_back`` at ``7a2f595``, 14 threads)
---------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS / FF
     - partition pins
     - hold buffers
   * - clock stage (215 s)
     - -43.5
     - +17.6 / -4.9
     - 2.7 ps
     - 1,812, 2.21% (run T11: 3.84%)
   * - first global route, before its repairs
     - -15.1
     - +4.4 / -18.3
     - 5.4 ps
     -
   * - after the first session's repairs (483 s)
     -
     -
     - 2.8 ps
     - 7,506, 7.65%
   * - second global route, before its repairs
     - +15.2
     - +20.2 / +6.8
     - 8.7 ps
     -
   * - after the second session (78 s)
     -
     -
     - 1.3 ps
     - 7,821, 473.1 um2, 7.92% of 5,970.1 um2 (run T11: 10.59%)
   * - detail step's global route
     - +14.8
     - +15.5 / +13.4
     - 1.8 ps
     -

The setup misses of the clock stage and the first global route are the
interface paths into ``u_port3`` that the corrected views read (see run T11);
the first session's setup repair closed them. By cell, the hold buffers of
``6_slew.odb`` are 7,217 ``HB1xp67``, 226 ``HB2xp67``, 134 ``HB3xp67``, 214
``HB4xp67`` and 30 ``BUFx2`` (hold buffers that a later repair resized;
not traced further). A second ``make build/tcc_top/6_slew.odb`` repeated
the first session's figures to the digit. The whole first session took 387
s and 483 s in these two runs, where run T11's took about 30 minutes, 19 of
them in hold repair; the hold repair's own share was not timed here.

Detailed routing, swap stage and sign-off (run T12)
---------------------------------------------------

* Detailed routing: 0 violations after 1 h 15 min 03 s of the router at
  fourteen threads (13 h 31 min of CPU); the passes left 12,235, 2,201,
  1,521, 46, 5, 3, 3 and 0 markers (run T10: 12,321, 2,265, 1,580, 72, 6, 6
  and 0 in 58 min 24 s). The first pass is the same size; the time per pass
  was longer on this host, and the cause was not traced.
* Extraction (``6_route.spef``): setup +11.2 ps at SS; hold -8.5 ps at SS on
  one endpoint and +1.3 ps at FF; partition pins 5.3 ps apart.
* Swap stage (577 s): partition pins to 4.1 ps by one SLVT twin; no hold
  swap; with the TAP inputs timed from each corner's own reference, hold
  +7.8 ps at SS and +4.9 ps at FF, setup +11.2 ps.
* ``signoff run signoff/tcc_top.toml --record -j 12`` on these final views:
  SIGNOFF FAIL, 27 passed (DRC, LVS, IR, clocks, crossings and the rest),
  failed:

  .. code-block:: text

     FAIL  electrical   26 of 31 items passed
           fail slew/func/SS: 1 pins over; worst place6932/A 0.3431 ns (at most 0.32)
     FAIL  slack        85 of 90 items passed
           fail hold/func/TT: -0.00572 ns (at least 0), tap_tms to u_tap.state_q[3]$_DFF_PN0_/D;
                2 of 18905 endpoints miss, by 0.007109 ns in all

  (the same in every mode).
* ``make check_targets``: one miss, ``clk_core`` registers from the mean at
  SS -56.7 to +36.6 ps against 55.6 ps (the MBIST result registers
  ``bist_results[140..175]`` on leaf buffers ``clkbuf_leaf_15`` and
  ``clkbuf_leaf_16``); hold buffers 7.92%, partition pins 1.8 ps SS and 4.1
  ps FF.

Causes and fixes
----------------

* Slew: ``place6933`` (``BUFx3_ASAP7_75t_L``) drives ``place6932`` 166 um
  away across the east channel. The detail step's global route put the 139
  um vertical run on M3 (4,326 ohm of the net's 5,033 in the extraction);
  the second session's routes, on which slew was repaired, had it on M5.
  ``net7093`` beside it moved the same way (290 ps, the only other pin over
  260 ps). Its SLVT twin would only bring the pin to 332 ps (probe), so the
  fix is in the flow: the second session repairs slew as if M5 runs lay on
  M3 and M6 runs on M4 (commit ``13e151e``).
* TT hold: the swap stage timed the TAP inputs at SS and FF only, and
  sign-off also times TT, where its reference register gives
  ``u_tap.state_q[3]`` 5.7 ps less than needed. The swap stage now loads the
  typical corner as well and mends the TAP inputs at all three corners.
* Register arrivals: the swap stage now gives a leaf buffer whose registers
  lie beyond 5% of the period from the mean its RVT twin (early) or SLVT
  twin (late), where its registers come nearer and hold and setup hold.

Run T13 (``make tcc_top_back`` at ``13e151e``, swap stage of ``2005839``)
-------------------------------------------------------------------------

The first global-route session repeated run T12's figures to the digit. The
second session, repairing slew with M5 taken as M3 and M6 as M4, found 30
nets over its margin (none over the limit itself) and buffered 29 of them
with 47 buffers; hold buffers stayed at 7,821, 7.92% of 5,976.4 um2.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS / TT / FF
     - partition pins
   * - detail step's global route
     - +15.1
     - +15.5 / - / +13.2
     - 1.8 ps
   * - extracted (``6_route.spef``)
     - +5.3
     - -9.8 / - / -0.7 (TAP inputs from the flow SDC's reference)
     - 4.1 ps after one branch swap
   * - after the swap stage (910 s, 6 swaps)
     - +5.3
     - +5.6 / +1.2 / +5.3, each corner with its own TAP reference
     - 2.2 ps SS, 4.1 ps FF

* Detailed routing: 0 violations after 56 min 33 s of the router (9 h 43 min
  of CPU) at fourteen threads; passes 12,095, 2,239, 1,625, 39, 3, 3 and 0.
* Swap stage: the RVT twins of ``clkbuf_leaf_14``, ``_15`` and ``_16`` of
  ``clk_core`` brought the registers beyond the window from 21 to 0; SLVT
  twins of ``clkbuf_1_1__f_tck_regs``, ``clkbuf_0_tck_regs`` and
  ``clkbuf_regs_2_tck`` mended the TAP inputs (``tap_tdi`` into
  ``u_tap.ir_shift_q[3]`` at FF, ``tap_tms`` into ``u_tap.state_q[3]`` at
  TT); one partition branch cell took its SLVT twin.
* ``signoff run signoff/tcc_top.toml --record -j 12`` (commit ``2005839``
  with ``signoff/pending`` less the row ``tcc_top:slack``): **SIGNOFF PASS
  tcc_top: 29 passed**. From its report:

  .. code-block:: text

     slack setup/func/SS  0.005348 ns, u_log.g_buffer[0].u_buffer.head_slot_q[0] to u_log.u_log_b.u_macro/wd_in[78]
     slack hold/func/SS   0.005554 ns, u_core_regs.u_summary.evt_conn_q[29] to u_log.boundary_q[5]/SI
     slack hold/func/TT   0.001153 ns, tap_tms to u_tap.state_q[3]/D
     slack hold/func/FF   0.00558 ns,  tap_tdi to u_tap.ir_shift_q[3]/D
     electrical slew/func/SS  0 pins over; worst place7307/A 0.2425 ns (at most 0.32)
     clocks slew/func/TT  55.793 ps (at most 60), u_log.g_buffer[1].u_buffer.in_data_q[71]/CLK
     ir drop/VDD 0.59614 %, drop/VSS 0.96471 % (at most 1.9); power 292.3 mW

  (the same slack in jtag and capture; mbist setup +30.1 ps; shift setup
  +533.7 ps, hold +5.3 ps at FF).
* Parallel MBIST IR (``signoff run signoff/tcc_top_mbist.toml --only
  power,ir --out build/signoff/tcc_top_mbist_ir``): 0.59% VDD, 1.05% VSS at
  316.0 mW.
* ``make check_targets``: passed (hold buffers 7.92%, SLVT 6.68%,
  ``clk_core`` registers -54.5 to +36.9 ps at SS and -24.1 to +47.8 ps at FF
  against 55.6 ps, partition pins 2.2 ps SS and 4.1 ps FF); scan-only routed
  wire 9.98% stays pending.
* ``make check_flat``: passed in every mode, setup +5.3 ps at SS, hold +1.4
  ps at FF (+5.6 ps at SS).
* ``make check_sim``: scan shift through every chain at both levels, three
  captures, MBIST through the TAP (2,664 cycles) and the four-state reset
  check, all passed.

Weak points left by this run: hold at TT is +1.2 ps on the TAP input
``tap_tms``, and the clock slew at TT is 55.8 ps against 60 ps (run T10:
44.4 ps). The swap stage's report line ``swapped slow ... hold WNS -6.2``
times every corner from the last corner's TAP reference; the per-corner
lines after it are the ones to read.
