Top run T8: margins at global route in place of the ECO
=======================================================

The build folder was empty at the start of this session, so both levels were
rebuilt by ``make`` from commit ``da98bfd``. The partition came out as run E
did: ``signoff run signoff/tcc_port.toml --record`` gave SIGNOFF PASS with
the same 17 figures (``runs/signoff.csv`` unchanged: setup +2.0 ps, hold
+1.4 ps, 3,931.2 um2), and its hand-off folder was built and checked
(``make HANDOFF_LEVELS=tcc_port handoff check_handoff_sdc``, every mode and
corner within 0.0005 ps).

Run T7 missed sign-off on hold (-19.4 ps SS from ``tap_tdi`` into
``u_tap.ir_shift_q[3]``, -5.0 ps FF on 23 endpoints) and on slew (22 pins
over 320 ps at SS, worst 424 ps), and its ECO stage, which repairs those on
the extraction, never finished routing. Run T8 moves the margin ahead of
detailed routing instead (commit ``c6f1fa9``):

.. list-table::
   :header-rows: 1

   * - change
     - file
     - aimed at
   * - ``tap_tms`` and ``tap_tdi`` carry a minimum input delay of -30 ps in
       the flow SDC only
     - ``constraints/tcc_top/flow.sdc``
     - the TAP input hold, which lost 27 ps between the second global route
       and sign-off in run T7
   * - hold repair at global route with 15 ps of margin, was 5 ps
     - ``flow/tcc_top/route.tcl``
     - hold at FF after detailed routing (+1.9 ps on run T7's second global
       route, -5.0 ps at sign-off)
   * - slew repair at global route with 40% of margin, was 20%
     - ``flow/tcc_top/route.tcl``
     - the 22 slew pins of run T7

A probe on the synthesized top first checked whether the TAP paths were
timed at all in the flow, since the functional mode holds ``trst_n`` low.
They are: with ``func.sdc`` and with ``flow.sdc`` OpenSTA times ``tap_tdi``
into ``u_tap.ir_shift_q[3]`` and ``tap_tms`` into the controller's
asynchronous-reset flops (the library's unconditional hold arcs). The miss of
run T7 is therefore a change after the second global route, not a path left
out, and the flow SDC keeps ``trst_n`` as the functional mode has it.

Global route
------------

The first global route read setup -22.3 ps SS and hold -24.3 ps SS,
-26.7 ps FF before repair, with the TAP margin in. Repair found 310 slew and
4,579 hold endpoints and added 5,117 cells (459.2 um2). Hold buffers are now
6,764 cells, 493.1 um2, 8.25% of the top's cell area (run T7: 3.02%), under
the 10% of the requirements but with little room for a later ECO. The second
global route read:

.. code-block:: text

   detail: global route overflow 0
   detail     slow  setup WNS     15.3 TNS        0.0  hold WNS     18.3 TNS        0.0
   detail     fast  setup WNS    275.7 TNS        0.0  hold WNS      9.9 TNS        0.0
   detail: partition pins spread 10.0 ps

Detailed route
--------------

Detailed routing ended with 0 markers and 0 antenna violations after 1 h 01
min 42 s of the router (11 h 44 of CPU) at fourteen threads, against 2 h 32
min 47 s (25 h 44) in run T7:

.. list-table::
   :header-rows: 1

   * - pass
     - T7 markers after
     - T7 wall, CPU
     - T8 markers after
     - T8 wall, CPU
   * - 0
     - 12,051
     - 39:20, 6:42:12
     - 12,238
     - 15:03, 3:05:00
   * - 1
     - 2,141
     - 41:35, 8:06:07
     - 2,170
     - 21:20, 4:27:39
   * - 2
     - 1,399
     - 38:19, 6:32:18
     - 1,431
     - 14:28, 2:43:11
   * - 3
     - 67
     - 20:37, 3:42:58
     - 67
     - 7:12, 1:15:30
   * - 4 and later
     - 3, 2, 2, 0
     - 12:51, 0:40:35
     - 4, 4, 0
     - 3:37, 0:12:27

The markers pass for pass are within 3% of run T7's, while the CPU time of
each pass is 45 to 66% lower. The layout and the router's work are about the
same, so the gain points to the machine: this session runs on a new host
(Intel Xeon at 2.60 GHz, 15 cores), and the last session's processor was not
recorded. The one-hour aim of closure is met on this machine, but not
by a fix at a cause, and the causes listed in the record of run T7 (the
strip's M2 and M3 congestion, the cost of workers over the partitions) stand.

The extracted top
-----------------

The routed top, extracted (``make build/tcc_top/6_route.spef``) and read with
the flow SDC at both corners:

.. code-block:: text

   extracted  slow  setup WNS     20.4 TNS        0.0  hold WNS     14.3 TNS        0.0
   extracted  fast  setup WNS    256.2 TNS        0.0  hold WNS     -1.1 TNS       -1.1

   ts_value[2]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)  325.62  324.55   -1.08 (VIOLATED)

   Pin                                    Limit    Slew   Slack
   place7108/A                           320.00  429.55 -109.55 (VIOLATED)
   place7274/A                           320.00  332.15  -12.15 (VIOLATED)
   u_log.g_buffer[1].u_buffer.in_data_q[48]$_DFF_P_/SI  320.00  325.11   -5.11 (VIOLATED)
   u_log.g_buffer[1].u_buffer.in_data_q[42]$_DFF_P_/QN  320.00  325.10   -5.10 (VIOLATED)

Against run T7's extraction the flow SDC now leaves one hold endpoint at FF
(-1.1 ps) where run T7 had 23 (-6.8 ps), and four slew pins where sign-off
found 22. The worst slew pin is not a matter of margin. ``place7108`` is the first buffer
on ``u_port2/ctx_data[89]``, whose pin is on the partition's south edge at
(146.7, 309.5) um, and the placer put it at (169.0, 169.1) um, in the east
side channel beside ``u_port0``: the partition's output drives about 160 um
of wire down the channel alone. The partition clock pins read 0.8 ps apart
at SS and 1.2 ps at FF on the extraction (run T7: 18.4 and 13.6 ps), with
no change to the branches after the second global route, which read 10.0 ps.
Why run T7's branches grew apart in detailed routing and run T8's did not
has not been traced.

The ECO stage
-------------

``make build/tcc_top/6_eco.odb`` read the same extraction, found the pins
balanced (1.2 ps, no branch cell resized), added 3 cells (0.5 um2), changed
3 and rerouted 12 nets. Its routing went as in run T7:

.. list-table::
   :header-rows: 1

   * - pass
     - markers after
     - wall
   * - attempt 1, pass 0
     - 554 (M2 447 and M1 82 metal spacing, 25 others)
     - 15:15
   * - attempt 1, pass 1
     - 530 (M2 447 and M1 82 metal spacing, 1 V3)
     - 12:18
   * - attempt 1, pass 2
     - stopped with ``[ERROR DRT-1231] Pin
       u_log.g_buffer\[0\].u_buffer.beat_q\[1398\]$_DFF_P_/SE does not have
       access point``; the stage destroyed that net's wires (``net10244``)
     -
   * - attempt 2, pass 0
     - stopped by hand at 22:44, 41 minutes into the stage
     -

The first pass again visits every worker of the die, and leaves 529 M1 and
M2 spacing markers that the second pass does not move, although the stage
changed three cells. Neither the markers' places nor the cause of the
DRT-1231 pin (an untouched scan-enable pin in the log buffer, as in run T7)
were found before the stage was stopped. The top was finished from its
routed database instead (``make TOP_FINAL_FROM=6_route``), which took 4
minutes with the GDS.

Sign-off without the ECO, and the swap stage
--------------------------------------------

``signoff run signoff/tcc_top.toml --record`` on the final views from the
routed database (``make TOP_FINAL_FROM=6_route``, sign-off started at
commit ``425808a``) gave SIGNOFF FAIL with 27 checks passed, DRC (1,356 s)
and LVS among them, and two failed:

.. code-block:: text

   FAIL  electrical   16 of 31 items passed
         fail slew/func/SS: 4 pins over; worst place7108/A 0.4296 ns (at most 0.32), place7274/A 0.3322 ns (at most 0.32)
   FAIL  slack        85 of 90 items passed
         fail hold/func/FF: -0.001075 ns (at least 0), bist_results[92]$_DFF_P_/QN to ts_value[2]$_SDFF_PN0_/SI; 1 of 18905 endpoints miss

The TAP inputs and every other hold endpoint passed. ``make check_flat``
on the same netlists agreed: setup met in every mode, hold -1.1 ps FF in
every mode and met at SS. ``make check_sim`` passed (scan shift through
every chain at both levels, three captures, MBIST through the TAP, the
four-state reset check on RTL and netlist).

The hold miss is a scan link with 20 ps of setup to spare, so it was mended
without routing. A new stage, ``flow/tcc_top/swap.tcl`` (``make
build/tcc_top/6_swap.odb``, commit ``bd80c46``), reads the extraction,
walks back from the worst hold endpoint at FF through its buffers to the
first other cell, and gives one cell at a time its RVT twin, which has the
same layout and pins. A swap stands only if hold improves and setup at SS
stays met, and the extraction is read again after each. Swapping the
capturing flop was seen to make hold worse (-3.0 ps, a larger hold time),
so the walk starts at the driver:

.. code-block:: text

   bist_results\[92\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R at ts_value[2]$_SDFF_PN0_/SI: hold FF -1.08 to 4.53 ps, setup SS 20.42 to 20.42 ps
   swaps 1
   swapped    slow  setup WNS     20.4 TNS        0.0  hold WNS     14.3 TNS        0.0
   swapped    fast  setup WNS    256.2 TNS        0.0  hold WNS      4.5 TNS        0.0

The final views now come from this stage by default (``TOP_FINAL_FROM``
is ``6_swap``; ``6_eco`` and ``6_route`` stay selectable).

Sign-off and own checks on the closing views
--------------------------------------------

``signoff run signoff/tcc_top.toml --record`` on the final views from the
swap stage (commit ``bd80c46``; 27 minutes at twelve cores, DRC the longest
at 1,624 s) gave:

.. code-block:: text

   OPEN  electrical   16 of 31 items passed, 385 s
   PASS  slack        90 of 90 items passed, 392 s
   PASS  drc          3 of 3 items passed, 1624 s
   SIGNOFF OPEN tcc_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

with setup +20.4 ps, hold +5.4 ps and 292.0 mW, and drop 0.60% VDD and
0.96% VSS. The parallel MBIST drop (``signoff/tcc_top_mbist.toml --only
power,ir``, run on the views before the swap, which changes one flop's
threshold voltage) reads 0.59% VDD and 1.05% VSS at 315.9 mW, after the
partition's MBIST configuration passed whole again (SIGNOFF PASS, 29
checks).

.. list-table::
   :header-rows: 1

   * - own check
     - result on run T8
   * - ``make check_flat``
     - passed in every mode: setup +13.2 ps SS, hold +13.6 ps SS and
       +1.4 ps FF (the partition's own hold margin)
   * - ``make check_targets``
     - passed against ``signoff/pending``: partition clock pins 0.8 ps SS and
       1.2 ps FF, hold buffers 8.25%, scan-only wire 9.63% (pending)
   * - ``make check_sim``
     - passed: scan shift through all eight chains of the partition's netlist
       and of the chip (27,033 bits), three captures under the test
       procedure with ``rst_core_n`` steady at all five pins, MBIST through
       the TAP from three start offsets (2,664 core cycles), and the
       four-state reset check on RTL and netlist
   * - ``make handoff check_handoff_sdc``, ``make check_chains``
     - passed: both levels' folders built from the closing views and read
       back; the stand-alone SDCs give the flow SDCs' worst slack within
       0.0005 ps in every mode at SS and FF at both levels; the chain
       definition files match both final netlists

What is open
------------

* Four slew pins. The first buffer of a long partition output should stay
  near the partition's pin; that is a placement or global-route change, to
  be judged at global route, since the ECO stage cannot buffer on the routed
  top in a session.
* The ECO stage's routing: the cause of the 529 M1 and M2 spacing markers
  that its first pass leaves, and of the DRT-1231 pin, was not found.
* Scan share of routed wire (pending), unchanged in kind.
