Release 1.2 rebuilt from an empty build folder: partition run M again, top run T20
==================================================================================

This session closed the last three items of the release 1.2 work: the
four-state reset check that failed on the netlists, the supply tie of the
log macros' delay buffers, which belonged where the buffers are added, and
one uninterrupted ``make signoff`` from an empty build folder.

Four-state reset check on the netlists
--------------------------------------

``check_reset_x_sim_netlist`` failed on release 1.2's netlists (synthesis
and final, runs T18 and T19): ``ahb_hreadyout`` and ``ahb_hresp`` read X
from 156 ns, after the bench's first core-register read, and the run ended
at its 20 us watchdog. A VCD of the top's nets in run T19's netlist,
followed back from ``ahb_hreadyout`` through the X that came first at each
cell, ends at ``u_ahb_slave.start_q``, which is X from time zero through
the reset::

    ahb_hreadyout <- output618 <- _23830_ (INV) <- ahb_hreadyout$_SDFFCE_PN1P_ (SI/D X)
      <- u_ahb_slave.waiting_q ... <- u_ahb_slave.issued_q$_SDFFCE_PN0P_ (D X from 147.7 ns)
      <- _37511_ (NOR2) <- u_ahb_slave.start_q$_SDFFCE_PN0P_, QN X from 0 ns
    start_q D = _37518_ AOI21(A1 = QN of start_q, A2 = _21375_, B = _37511_ NOR2(QN of start_q, _09442_))

Synthesis folds ``hresetn`` into the register's hold mux. Under reset
``_21375_`` is 1 and ``_09442_`` is 0, so D is ``!(QN | !QN)``: 0 for either
value of the flop, but X in four-state simulation, so the register never
leaves X. The RTL's register resets at the first edge; the netlist's does
too. Driving that D to 0 while ``hresetn`` is low made the run pass (scratch
bench module).

Mend (``7dd1082``): ``tb/gate/reset_x_resolve.txt`` lists the register
with its reset port, level and value, and
``scripts/check/sim/reset_resolve.tcl`` finds its flop in the top's netlist
and writes a Yosys script that proves with ``sat -verify`` that D equals
the value whenever the port is at its level, with every flop, latch, memory
and partition removed so that their outputs are free (26 s); only then does
the bench module that it writes drive D while the port is at that level.
Run on run T19's final netlists and on release 1.2's synthesis netlists:
the proof holds and the reset check passes (888 core, 317 hclk and 52 tck
samples). Faults: the proof asking for value 1 fails ("model found:
FAIL"), and the flop of ``ahb_hreadyout`` made to take its own QN in the
top's netlist fails the netlist run with the proven reset in place
("ahb_hreadyout is x" from 12.7 ns). ``make check_sim`` on run T19's
final netlists then passed in full.

Supply pins of the log macros' delay buffers
--------------------------------------------

A probe that lists every supply pin on no net found 6 pins (the three delay
buffers' VDD and VSS) in run T19's ``6_global.odb`` and ``6_swap.odb``, and
none in its ``7_final.odb``, where ``0e8d42f`` had tied them. Mend
(``a950e1f``): the first global-route session calls ``global_connect``
once the buffers are in and before it marks them dont_touch, as the clock
stage and the partition-pin balancing already do; the final stage no longer
ties anything and stops if any supply pin is on no net.

``make signoff`` from an empty build folder
-------------------------------------------

A clone of ``db15b45`` in its own folder, with ``build`` linked to an empty
folder, ran ``make -j 3 signoff`` from 14:45. Its checkout was moved to
``a950e1f`` at 14:58, as the partition's detailed routing began and 49
minutes before the top's floorplan started; the commits
between change only the netlist reset check and the top's global-route and
final stages, whose stamps record the new content.

Partition: every stage repeated run M. The final netlist, DEF, abstract
LEF and the three timing views are byte for byte run M's, and so are the
routed and final SPEFs but for their date line; the ECO stage's report
differs only in its run time. ``make handoff check_handoff_sdc
HANDOFF_LEVELS=tcc_port`` on it: every mode and corner within 0.1 ps of the
flow's SDCs.

Top (run T20): synthesis and floorplan repeated run T19's; the placement
database differs in bytes though its report is the same, and scan
stitching then read 360,549.0 um of signal half-perimeter against
360,548.1 um. The first global route added 4,992 hold cells (T19: 4,994),
the second 444 (441), and the hold buffers stand at 6.86% after the second
global route, as on T19.

Detailed routing of run T20: passes of 9,609, 1,998, 1,417, 46, 13, 13 and
0 markers, 3,645 s at fourteen threads with the machine otherwise lightly
loaded (runs T18 and T19: 4,765 and 5,121 s beside other work). The
extraction read setup +15.6 ps at SS and hold -3.2 ps at FF (flow SDC, whose
TAP inputs carry 30 ps of hold margin); the swap stage gave one twin and
ended::

    slow     setup WNS 15.6 ps, hold WNS 10.6 ps, the TAP inputs from u_tap.dr_q[171]$_DFF_P_/CLK
    fast     setup WNS 220.1 ps, hold WNS 5.9 ps, the TAP inputs from u_tap.dr_q[277]$_DFF_P_/CLK

The final stage's report reads ``supply pins on no net: 0``.

Stage times of the top in this build: placement 150 s, scan 30 s, clock
325 s, first global route 318 s, second 99 s, detailed routing 3,649 s,
swap 876 s, final 71 s. ``make signoff`` ended at 17:52, 3 h 07 min after
it started on the empty folder.

Sign-off from the empty build folder
------------------------------------

Each step of ``make signoff`` (``SIGNOFF_CORES`` 12)::

    SIGNOFF PASS tcc_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcc_port_mbist: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PARTIAL tcc_top_mbist (not signed off): 2 passed; ... (--only power,ir)

``lock`` found no lock from the clone's folder ("there is no
../shared/lock, so nothing was compared"); in the project's folder
``signoff lock`` gives LOCK PASS on the same committed limit files. The
partition's figures in ``runs/signoff.csv`` are unchanged from run M. The
top's::

    setup/func/SS 0.015624 ns (at least 0), bist_mode$_SDFF_PN0_/QN to u_log.u_log_b.u_macro/wd_in[225]
    hold/func/FF 0.005856 ns (at least 0), u_log.g_buffer[2].u_buffer.in_data_q[8]$_DFF_P_/QN to u_log.g_buffer[2].u_buffer.beat_q[1416]$_DFF_P_/D
    port_skew/capture/SS/clk_core 0.033699 ns (at most 0.05555), u_log.g_buffer[2].u_buffer.beat_q[466]$_DFF_P_/CLK at 0.5437, mean 0.51; 0 of 8249 port registers over
    slew/capture/TT 41.75 ps (at most 60), u_tap.state_q[1]$_DFF_PN0_/CLK; 0 of 8814 pins over
    slew/func/SS 0 pins over; worst place6619/A 0.3121 ns (at most 0.32)
    drop/VDD 0.63386 % (at most 1.9), 4.44 mV at wire7687 (169.56, 167.13)
    drop/VSS 0.95729 % (at most 1.9), 6.7 mV at u_log.u_log_b.u_macro (157.025, 43.008)
    parallel MBIST (--only power,ir): drop/VDD 0.64 %, drop/VSS 0.87957 % at 317.85 mW

==================================  ======================  ======================
figure                              run T19                 run T20
==================================  ======================  ======================
hold repair, first / second GRT     4,994 / 441 cells       4,992 / 444 cells
hold buffers (own check)            6.86% (6,945 cells)     6.86% (6,946 cells)
detailed routing                    5,121 s                 3,645 s
extraction, setup SS / hold FF      +15.6 / -0.9 ps         +15.6 / -3.2 ps
setup at SS (sign-off)              +15.6 ps                +15.6 ps
hold at FF / SS / TT                +5.3 / +8.6 / +13.1 ps  +5.9 / +10.6 / +15.4 ps
``port_skew`` clk_core, SS/TT/FF    34.5/28.4/30.3 ps       33.7/27.8/30.2 ps
clock slew at TT                    41.9 ps                 41.8 ps
worst pin slew at SS                311.5 ps                312.1 ps
drop VDD / VSS, traffic             0.63% / 0.96%           0.63% / 0.96%
power, traffic / MBIST              296.2 / 317.8 mW        296.2 / 317.9 mW
log macro clock pins, SS            -31.1 to -27.6 ps       -30.5 to -27.5 ps
scan-only routed wire, top          10.22%                  10.21%
==================================  ======================  ======================

Own checks on the rebuilt final netlists
----------------------------------------

Run in the clone on its build folder at ``a950e1f``:

- ``make check_targets``: both levels pass with the two rows of
  ``signoff/pending``; the top's hold buffers 6.86% (6,946 cells, 412.2
  um2), ``clk_core`` registers -19.9 to +33.7 ps at SS and -16.2 to +30.2
  ps at FF, log macros -30.5 to -27.5 ps at SS and -16.5 to -16.4 ps at FF,
  partition clock pins 2.4 ps apart at SS and 5.0 ps at FF, scan-only
  routed wire 10.21% at the top (the pending row now gives that figure).
- ``make check_flat``: every mode passes; setup +14.8 ps at SS, hold +2.7
  ps at SS and +1.1 ps at FF, as on run T19.
- ``make check_chains``, ``make check_rdc`` (96 flops read one flop that
  ``hresetn`` resets, none two), ``make check_scan_enable`` pass.
- ``make handoff check_handoff_sdc`` for each level: every mode and corner
  within 0.0009 ps (partition) and 0.0005 ps (top) of the flow's SDCs; LEF,
  Liberty and GDS read back.
- ``make check_sim``: scan through every chain of both levels with three
  captures (13,644 shift cycles at the top), MBIST through the TAP in 2,664
  cycles from three start phases, and the four-state reset check on the RTL
  and on the netlists (the proof of ``u_ahb_slave.start_q``'s reset holds
  on run T20's netlist) pass. ``make check_scan_sim_port`` passes on the
  partition's hand-off chain definitions.

The rebuilt folder then became the build folder of the project's checkout
(run T19's folder is kept aside as a scratch copy, outside the repository).
In the project's checkout at ``a950e1f``, ``make signoff`` on that folder
found every stage up to date (no stamp changed) and ran the four steps
again, now with ``lock``::

    SIGNOFF PASS tcc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcc_port_mbist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and the MBIST drop passed at 317.85 mW; ``runs/signoff.csv`` took the same
figures as the rebuild's.

CI: ``.ci/run`` on a clean clone of ``a950e1f`` with an empty HOME gave
``ci: 6 passed, 0 failed``.

Not done
--------

- The cause of the top's placement differing in its bytes between run T19
  and run T20 on the same inputs.
- The other open items of the README stand: thin partition margins (hold
  +0.6 ps at TT), the partition ECO's DRT-1231 retry, the partition final
  stage's report that reads the SDC before its extraction, the hand-off
  ``sta`` reading of the partition's ``mbist`` setup (+3.6 against +6.6 ps).
