Partition run M: port budgets on the extraction and clock leaves split at macros
===============================================================================

Run L (``9ede711``) failed the partition's sign-off on two items, in both
configurations (``runs/signoff.csv``)::

    hold/func/FF: -0.013847 ns, scan_in[3] to s0_first_q$_DFF_P_/SI; 5 of 10144 endpoints miss
    slew/func/TT: 91.022 ps (at most 60), prev_desc_q[72]$_DFF_P_/CLK; 2 of 4583 pins over

This record gives the cause of each, the mend, and run M, the partition
built with both mends. The machine of this session started with an empty
``/var/cache``, so the partition was built from synthesis.

Hold at scan_in[3]
------------------

The port budgets of the SDC count from the register that ``at_mean_arrival``
picks as nearest the registers' mean clock arrival, once, when the SDC is
read. ``open_built_stage`` read the SDC right after the database, and the
ECO and swap stages read their extraction only after it, so their budgets
counted from a register picked on cell delays alone: on run L
``prev_desc_q[127]``, 18.7 ps after the extracted mean at FF. The flow then
read the ``scan_in[3]`` path 18.7 ps better than sign-off (+3.9 ps against
-13.8 ps) and repaired nothing. A probe on run L's final block that read the
SDC again after the SPEF picked ``u_mbist.check_row_q[4]``, within 0.1 ps of
the mean, and read -13.8 ps as sign-off does.

Mend (``f261634``): ``open_built_stage`` reads the SPEF (or the estimate)
before the SDC; the partition's ECO and swap stages and the top's swap stage
read their extraction first, and every such stage logs its reference
register and its distance from the mean. Run M's ECO stage::

    port budgets of constraints/tcc_port/capture.sdc count from clk_core at u_queue.credit_q[3]$_SDFF_PN1_/CLK: slow +0.3 ps, fast -0.2 ps from the mean

Clock slew at prev_desc_q[72]
-----------------------------

The clock stage of run L is rebuilt exactly at ``f261634`` (its inputs are
unchanged), and the global-route stage, whose port budgets now count from a
register picked on the estimate, routes to the same failing pins. On that
block's extraction (probe, before the ECO stage)::

    clkbuf_4_3__f__22468_/Y           slew 15.8 ps at TT
    prev_desc_q[72]$_DFF_P_/CLK       slew 90.1 ps, wire 29.6 ps       (SS: 94.7 ps)
    prev_desc_q[72], [81] arrival     +51.0 ps SS, +45.9 ps TT, +42.6 ps FF from the mean (the latest registers)

The leaf ``clkbuf_4_3__f__22468_`` stands at (88.8, 45.1) um, west of the
register file ``u_state_mem.g_bank[3].g_slice[2]`` (x 90.9 to 99.2 um, y
40.9 to 74.5 um); ``prev_desc_q[72]`` and ``[81]`` stand east of it, at
(100.4, 35.9) and (101.8, 46.7). The register files block M1 to M4. Leaf
clock nets take the signal layers, and this one went round the macro's
north end: about 88 um of M3 and 18 um of M2 for a cluster of 16 x 18 um,
in the guides of the global-route stage as in the detailed routes. The
clock stage's own global route shows no such detour (the two pins read
under 50 ps at TT there, probe on ``5_cts.odb``), nor does the first global
route of the global-route stage (under 55 ps at SS); the reroutes after the
repairs make it.

Mend (``cdc0cb6``): the global-route stage ends by reading every register's
clock pin at SS on its last routes. A register over 55 ps there moves to a
new leaf buffer of its leaf's master, driven from the leaf's input net and
placed at those registers' centroid, and the changes are routed
incrementally. Sign-off judges 60 ps at TT, which is faster than SS. No
repair follows in that session: ``repair_design`` stopped with EST-0104
after cells added by hand between incremental routes (first try of this
session, with a split after the first global route as well), so the ECO
stage repairs the moved registers' paths on the extraction.

Kept out: the same split in the ECO stage, on the extraction. The leaf that
lost registers kept its old net's extracted parasitics in that session, so
the ECO read the clock of its remaining registers late. The extraction after
the ECO read hold -23.3 ps at FF into ``s3_prior_q[150]`` SI (launched
from ``prev_desc_q[80]``), and the swap stage brought it to -9.9 ps only.
That run's ECO also stopped on DRT-1231 at ``u_queue.entry_q[765]`` SE, and
its retry in the same session left 1,307 violations.

Run M
-----

``make tcc_port_back abstract`` from synthesis: the stages up to the clock
tree as at ``f261634`` (unchanged since), the global route from ``cdc0cb6``,
and the ECO stage from ``da4367a``, which routes ``u_queue.entry_q[302]`` SI
afresh: the first ECO of ``cdc0cb6`` stopped there on DRT-1231 and its retry
in the same session did not converge.

Global-route stage::

    repaired   slow  setup WNS     20.3 TNS        0.0  hold WNS      8.1 TNS        0.0
    repaired   fast  setup WNS    116.1 TNS        0.0  hold WNS      2.0 TNS        0.0
    hold buffers 4495, 295.5 um2, 7.21% of 4099.5 um2 of cells
    clock pin prev_desc_q\[72\]$_DFF_P_/CLK 106.5 ps at SS behind clkbuf_4_3__f__22468_
    clock pin prev_desc_q\[81\]$_DFF_P_/CLK 105.0 ps at SS behind clkbuf_4_3__f__22468_
    clock leaf clkbuf_4_0__f__22468_: 7 registers to clk_slew_leaf_0
    clock leaf clkbuf_4_3__f__22468_: 2 registers to clk_slew_leaf_1
    clock leaves split for slew: 2; clock pins over 55.0 ps at SS now: 0

(``prev_desc_q[4]`` to ``[9]`` and ``[16]`` read 55.1 to 59.2 ps at SS.)
Detailed route: 0 violations, 1,975 s of the stage. On the extraction of
the routed block (probe): the worst register clock pin reads 38.3 ps at TT
(``clkbuf_leaf_34__22465_``'s registers), ``prev_desc_q[72]`` and ``[81]``
stand 7.0 ps before the mean at SS and 10.6 ps before it at FF, and the
registers span -41.5 to +31.4 ps at SS, -33.8 to +32.4 ps at TT and -34.2
to +40.7 ps at FF (window 55.6 ps). Before its repairs the ECO stage read
setup +14.5 ps at SS and hold -26.9 ps at FF (TNS -112.7 ps): the moved
registers launch earlier than before.

ECO stage: 67 cells added (5.4 um2), 1,080 nets routed again, 0 router
violations, hold buffers 4,536 (7.27% of 4,107.0 um2 of cells), 1,488 s.
Swap stage, on the ECO's extraction: setup +9.6 ps at SS, hold +1.1 ps at
FF, no swap needed. The final stage's report reads hold -6.4 ps at FF,
because that stage reads the functional SDC before its own extraction (the
same order as above, not mended there; sign-off reads +1.1 ps).

Sign-off, ``signoff run signoff/tcc_port.toml --record -j 6`` and
``signoff run signoff/tcc_port_mbist.toml --record -j 6`` side by side on
run M's final block (layout of ``da4367a``): SIGNOFF PASS, 28 passed, in both configurations::

    setup +6.6 ps (SS), hold +2.6 ps SS, +0.6 ps TT, +1.1 ps FF, every mode
    slew/func/TT: 38.448 ps (at most 60), u_queue.entry_q[779]$_DFF_P_/CLK; 0 of 4583 pins over
    port_skew/capture: 41.6 ps SS, 33.9 ps TT, 40.7 ps FF (at most 55.55 ps)
    traffic: drop 0.286% VDD, 0.279% VSS at 66.6 mW
    parallel MBIST: drop 0.347% VDD, 0.367% VSS at 74.0 mW

The swap stage read setup 3.0 ps better than sign-off (+9.6 against
+6.6 ps at SS), and hold at TT is the thinnest margin (+0.6 ps; the swap
stage, which mends TT hold below 1 ps, found none below it on its own
extraction).

The partition views for the top were written from this block (``make
abstract``: 1,620 arcs corrected at FF). The top has not been built on them
(run T18).
