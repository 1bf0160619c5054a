Top runs T18 and T19: release 1.2 at the top
=============================================

Run T18 is the top on release 1.2's RTL and partition run M's views, built
by ``make tcc_top_back`` from the floorplan on commits ``5d6ff9e`` (front
end, to the second global route) and ``e2a933c`` (detailed routing, swap
and final stages, this session). Run T19 is the same top with the log
macros' clock pins moved into the registers' window at the first global
route (``a552302``); it shares run T18's floorplan, placement, scan and
clock stages, whose inputs did not change.

Run T18
-------

Detailed routing: passes of 9,565, 2,009, 1,353, 47, 5, 5 and 0 markers,
4,765 s at fourteen threads. The extraction read setup +0.8 ps at SS and
hold -2.8 ps at FF (flow SDC, whose TAP inputs carry 30 ps of hold
margin); the swap stage gave one SLVT twin for setup and two buffers
their twins for the partition pins, and ended::

    slow     setup WNS 15.6 ps, hold WNS 4.7 ps, the TAP inputs from u_tap.ir_shift_q[2]$_SDFFCE_PP1P_/CLK
    fast     setup WNS 222.3 ps, hold WNS 2.5 ps, the TAP inputs from u_tap.dr_q[186]$_DFF_P_/CLK

``make signoff`` at ``e2a933c`` reached its end: SIGNOFF PASS for
``tcc_port`` and ``tcc_port_mbist`` (28 checks each, the figures of the
session before) and for ``tcc_top`` (29 checks), setup +15.6 ps at SS,
hold +2.5 ps at FF, ``port_skew`` of ``clk_core`` in ``capture`` 38.7,
32.8 and 31.6 ps at SS, TT and FF, clock slew 41.6 ps at TT, drop 0.63%
VDD and 0.96% VSS at 296.2 mW.

``make check_targets`` on run T18's final top: hold buffers 6.63% of cell
area (6,694 cells, 397.5 um2), under the 10% limit, and one miss with no
row in ``signoff/pending``::

    fakeram7_256x256 clock pins from mean, slow    within 55.6 ps    -77.5 to -56.0 ps (2 pins)    MISS
    fakeram7_256x256 clock pins from mean, fast    within 55.6 ps    -45.1 to -30.8 ps (2 pins)    PASS

Cause of the log macro miss
---------------------------

The clock stage of ``1381c47`` sets each log macro's clock pin 50 ps ahead
of the registers' mean at SS and 30 ps at FF on its wire estimate, for the
macros' 55 ps of input hold. The global routes put both macros about 25 ps
earlier than that estimate, and the extraction 6 ps later than the routes:

=====================================  ================  ================
macro clock pin from the mean (ps)     A, SS / FF        B, SS / FF
=====================================  ================  ================
clock stage, wire estimate             -37.8 / -15.6     -58.9 / -29.6
first global route                     -63.3 / -35.6     -83.9 / -49.3
extraction of the routed top           -56.0 / -30.8     -77.5 / -45.1
=====================================  ================  ================

A probe on run T18's routed top gave the macros' own clock cells their RVT
twins (each macro buffer, B's repeater and the one cell that B's path
shares with a tree branch): -47.6 and -56.0 ps at SS, so B stays 0.4 ps
outside without routing.

Mend (``a552302``): the first global-route session measures each macro on
its routes and, after its repairs, puts ``BUFx4`` delay buffers ahead of
the macro's own clock buffer, the count that leaves the smaller miss
against 40 ps ahead at SS and 24 ps at FF. The second session's hold
repair then sees the later clocks. On run T18's second global route with
the placement estimate, one buffer on A and two on B gave -30.4 and -27.4
ps at SS and -15.1 and -15.4 ps at FF (probe).

Run T19
-------

``make tcc_top_back`` at ``a552302`` ran from the first global-route
session on (its inputs' content changed there alone). That session's routes
and repairs repeat run T18's exactly (hold buffers 6.47%), and it then
added one delay buffer ahead of macro A and two ahead of macro B::

    global: log macro u_log.u_log_a.u_macro/clk -63.3 ps slow, -35.6 ps fast on these routes, 1 delay buffers ahead of clk_u_log_u_log_a_u_macro
    global: log macro u_log.u_log_b.u_macro/clk -83.9 ps slow, -49.3 ps fast on these routes, 2 delay buffers ahead of clk_u_log_u_log_b_u_macro

======================================  ================  ================
figure                                  run T18           run T19
======================================  ================  ================
log macros, second global route, SS     -63.4 / -84.3 ps  -36.8 / -32.0 ps
log macros, second global route, FF     -35.6 / -49.6 ps  -20.8 / -19.9 ps
hold repair, second global route        190 cells         441 cells
hold buffers, second global route       6.63%             6.86%
setup at SS, second global route        +4.6 ps           +30.8 ps
detailed routing                        4,765 s           5,121 s
router passes (markers)                 9,565 ... 0 (7)   9,796 ... 0 (7)
extraction, setup SS / hold FF          +0.8 / -2.8 ps    +15.6 / -0.9 ps
swap stage, setup SS / hold FF          +15.6 / +2.5 ps   +15.6 / +5.3 ps
log macros, extraction, SS              -56.0 / -77.5 ps  -31.1 / -27.6 ps
log macros, extraction, FF              -30.8 / -45.1 ps  -16.8 / -16.5 ps
======================================  ================  ================

The later macro clocks cost 251 more hold buffers at the second global
route, where the macros' data inputs lost their lead. Run T19's detailed
route shared the machine with a CI run for its first 45 minutes. The swap
stage balanced the partition pins with three twins (7.8 to 4.9 ps at FF)
and mended the one hold miss on the flow SDC's TAP input margin (``tap_tms``
into ``u_tap.state_q[0]``, -0.9 to +0.5 ps at FF).

Sign-off of run T19
-------------------

``make signoff`` at ``a552302`` ran to its end: SIGNOFF PASS for
``tcc_port`` and ``tcc_port_mbist`` (28 checks each, the same figures as
before), and SIGNOFF FAIL for ``tcc_top``, 27 passed::

    grid: 6 supply pins are on no net of their kind (global_connect ties cells that were added late): clk_macro_route_wait_u_log_u_log_a_u_macro_0/VDD, ...
    ir: the current of clk_macro_route_wait_u_log_u_log_a_u_macro_0, clk_macro_route_wait_u_log_u_log_b_u_macro_0, clk_macro_route_wait_u_log_u_log_b_u_macro_1 cannot be counted, since their supply pins are on no supply net

The global-route session sets dont_touch on the new buffers as it adds
them, and ``global_connect`` skips dont_touch cells. The final stage now
ties every cell with a supply pin on no net, with dont_touch lifted for
the call (``0e8d42f``; its report: ``supply pins tied late: 3 cells``).
No wire changes, and the Verilog netlist is byte for byte the one before
the mend (the same SHA-256).

``signoff run signoff/tcc_top.toml --record -j 10`` on the mended final
views: SIGNOFF PASS, 29 checks (37 min)::

    setup/func/SS 0.015554 ns (at least 0), bist_mode$_SDFF_PN0_/QN to u_log.u_log_b.u_macro/wd_in[225]
    hold/func/FF 0.005289 ns (at least 0), u_log.g_buffer[2].u_buffer.in_data_q[8]$_DFF_P_/QN to u_log.g_buffer[2].u_buffer.beat_q[1416]$_DFF_P_/D
    port_skew/capture/SS/clk_core 0.034456 ns (at most 0.05555), u_log.g_buffer[2].u_buffer.beat_q[481]$_DFF_P_/CLK at 0.5445, mean 0.51; 0 of 8249 port registers over
    slew/capture/TT 41.889 ps (at most 60), u_tap.state_q[1]$_DFF_PN0_/CLK; 0 of 8814 pins over
    drop/VDD 0.634 % (at most 1.9), 4.44 mV at wire7687 (169.56, 167.13)
    drop/VSS 0.95729 % (at most 1.9), 6.7 mV at u_log.u_log_b.u_macro (157.025, 43.008)

``signoff run signoff/tcc_top_mbist.toml --only power,ir --out
build/signoff/tcc_top_mbist_ir -j 4`` (SIGNOFF PARTIAL, as ``--only``
gives): 0.64% VDD and 0.88% VSS at 317.8 mW in parallel MBIST.

==================================  ======================  ======================
figure                              run T18                 run T19
==================================  ======================  ======================
setup at SS                         +15.6 ps                +15.6 ps
hold at FF / SS / TT                +2.5 / +4.7 / +6.8 ps   +5.3 / +8.6 / +13.1 ps
``port_skew`` clk_core, SS/TT/FF    38.7/32.8/31.6 ps       34.5/28.4/30.3 ps
clock slew at TT                    41.6 ps                 41.9 ps
power, traffic / MBIST              296.2 / 317.8 mW        296.2 / 317.8 mW
drop VDD / VSS, traffic             0.63% / 0.96%           0.63% / 0.96%
cell area                           5,993.4 um2             6,008.3 um2
hold buffers (own check)            6.63%                   6.86%
log macro clock pins, SS            -77.5 to -56.0 ps       -31.1 to -27.6 ps
verdict                             SIGNOFF PASS            SIGNOFF PASS
``make check_targets``              FAILED (macros)         PASSED
==================================  ======================  ======================

Own checks on run T19's final netlists
--------------------------------------

- ``make check_targets``: both levels pass, with the two rows of
  ``signoff/pending`` (the partition's utilization at synthesis, 54.33%,
  and scan-only wire, 3.86% and 10.22%). The row
  ``tcc_top.hold_buffer_share`` is removed: 6.86% of the top's cell area.
- ``make check_flat``: every mode passes at both corners across both
  levels; setup +14.8 ps at SS, hold +2.7 ps at SS and +1.1 ps at FF.
- ``make check_sim``: scan through every chain at both levels with three
  captures, MBIST through the TAP in 2,664 cycles from three start phases,
  and the reset check on the RTL pass. ``check_reset_x_sim_netlist``
  fails::

      FAIL at 155.998 ns: ahb_hreadyout is x
      FAIL at 155.998 ns: ahb_hresp is x
      ...
      RESET X CHECK FAILED: watchdog, the run did not end within 20 us

  The X starts after the bench's read of ``PORT_CFG[0]``, its first read of
  a core register, and the read never ends. The same bench on run T18's top
  netlist and on the synthesis netlists of both levels fails the same way
  (scratch runs), so the layout is not the cause; it passed on release
  1.1's run T17. A probe on run T19's netlist showed ``ahb_hreadyout``'s
  flop defined through reset and the first access. The cause is not traced.
- ``make check_chains``, ``make check_rdc`` (96 flops read one flop that
  ``hresetn`` resets, none two) and ``make check_scan_enable`` pass.
- ``make handoff HANDOFF_LEVELS=tcc_top`` (with ``check_handoff_sdc``):
  every mode and corner within 0.0005 ps of the flow's SDCs; LEF, Liberty
  and GDS read back. The partition's folder (run M) passes the same check
  within 0.0009 ps, and ``make check_scan_sim_port`` passes on its chain
  definitions.

Not done
--------

- The cause of the four-state netlist failure above.
- The supply tie belongs where the buffers are added. Moving it there
  changes the first global-route session and needs the top laid out again
  from that session.
- ``make signoff`` from an empty build folder, uninterrupted, on release 1.2.
