make signoff from an empty build folder (runs F and T14)
========================================================

``make signoff`` was run once on a clean clone of commit ``cda5dfc``, with
its ``build`` folder an empty directory under ``/var/cache``. It builds both
levels from the RTL and then runs ``signoff run --record`` on the partition,
its parallel MBIST configuration and the top. We call its partition run F
and its top run T14. Run F and run T14 come from the same scripts as run E
and run T13, whose build is release 1.0.

Beside it ran, at lower priority or on few cores: the hand-off SDCs and
their check (two ``sta`` sessions, first 40 minutes), a Verilator build of
the scan bench (three threads), a top scan-stage study (four threads, nice
15), ``.ci/run`` (nice 19, 15 minutes) and short OpenROAD probes.

Time and verdict
----------------

Both levels were built in 2 h 47 min 32 s (22:20:55 to 01:08:27 UTC).

.. list-table::
   :header-rows: 1

   * - stage
     - partition, s
     - top, s
   * - synthesis, floorplan, placement, drop estimate
     - 285
     - 362
   * - scan and clock tree
     - 166
     - 289
   * - first global route and repair
     - 453
     - 636
   * - second global route (top)
     -
     - 116
   * - detailed route (stage)
     - 1,793
     - 3,275
   * - extraction
     - 17
     - 20
   * - ECO (partition) or swap stage (top)
     - 925
     - 1,190
   * - final views, timing views, GDS
     - 452
     - 66

The top's router took 51 min 52 s at fourteen threads (run T13: 56 min
33 s).

``make signoff`` then stopped after 2 h 50 min 51 s, at its first step::

    signoff run signoff/tcc_port.toml --record -j 12
    FAIL  electrical   21 of 25 items passed
            fail slew/func/SS: 13 pins over; worst _31279_/A2 0.3494 ns (at most 0.32)
    FAIL  slack        68 of 72 items passed
            fail hold/func/FF: -5.5e-05 ns (at least 0), u_queue.entry_q[927]$_DFF_P_/QN
            to u_queue.entry_q[1437]$_DFF_P_/SI
    SIGNOFF FAIL tcc_port (not signed off): 25 passed; failed: slack, electrical

The time of a passing ``make signoff`` is therefore not known. From the
stages above and the sign-off runs of run T13, it would be about four hours.

Cause: the build does not repeat
--------------------------------

Run F's partition differs from run E from its clock stage on, with the same
inputs (the stage's content stamps are equal). The first differing line of
``5_cts.log`` is ``optimize_mirroring``'s result::

    run E   [INFO DPL-0022] HPWL after           165259.9 u
    run F   [INFO DPL-0022] HPWL after           165259.2 u

Everything before it, detailed placement included, reads the same. The
partition's clock stage was run again on run F's ``4_scan.odb`` in scratch
folders:

.. list-table::
   :header-rows: 1

   * - runs of the clock stage on one input
     - databases
     - HPWL after mirroring, um
   * - as the flow runs it, three times
     - three different (one equal to run E's, one to run F's)
     - 165,259.2 to 165,260.6
   * - with address randomisation off (``setarch -R``), twice
     - two different
     - 165,259.2 and 165,260.3
   * - with one thread for ``optimize_mirroring``, three times
     - two different
     - 165,259.2 and 165,259.6

The mirroring step of the installed OpenROAD picks among equal flips in an
order that varies from run to run, and neither fix tried here removes that.
OpenROAD has since merged a change to make it deterministic (pull request
"dpl: make optimize_mirroring deterministic"). Every stage after it then
builds a slightly different block. Run E, and run T13 on its views, were one
draw of this. The stamps still decide correctly what to run again, but a
rebuilt stage is not the same database.

Cause: the partition's ECO stage leaves slew and hold without margin
--------------------------------------------------------------------

On run F's extraction, 38 pins were over the 320 ps limit before the ECO
stage. Its ``repair_design`` left 13, which it counts as repaired although
sign-off reads them a few picoseconds over. They sit behind ``INVx1``
drivers whose long nets carry a hold buffer (``_21139_`` drives
``hold7107`` and ``_31279_/A2``, 334.7 ps at its output). Run E's draw had
none. Hold was repaired with no margin, and the nets routed again after it
left one scan link 0.055 ps short at FF.

``repair_design -slew_margin 20`` in a probe removed every one of the 38,
but in the stage it buffered such nets again and took their hold buffers
off: the final views read hold -21.5 ps at FF (``s3_state_q[102]`` to
``w1_state_q[102]/D``, 79 ps of clock skew), which hold repair could not
mend within setup.

Fix (``flow/tcc_port/eco.tcl``, ``flow/lib/eco.tcl``): after the plain
``repair_design``, the driver of every pin over 90% of the limit is upsized
by one drive step, for up to three rounds (``upsize_slew_drivers``), and
hold is repaired with 1 ps of margin. Nothing is buffered, so hold buffers
stay.

.. list-table::
   :header-rows: 1

   * - ECO stage on run F's routed block
     - as in ``cda5dfc``
     - ``repair_design -slew_margin 20``
     - drivers upsized, hold margin 1 ps
   * - pins over 320 ps after repair (stage)
     - 13
     - 0
     - 0 (42 drivers upsized)
   * - nets routed again, router violations
     - 286, 0
     - 1,283, 0
     - 935, 0
   * - final views: setup SS, hold FF (``7_final.rpt``)
     - (sign-off: slew fails, hold -0.055 ps)
     - +11.0, -21.5 ps
     - +10.9, +0.7 ps
   * - pins over the slew limit (``7_final.rpt``)
     - 13
     - 0
     - 0
   * - hold buffers, share of cell area (limit 8%)
     - 7.94%
     - 7.96%
     - 7.96%

The fixed stage was also run on run E's routed block (the release's): 15
drivers upsized, no pin over the limit, 307 nets routed again with no
router violation, and final views with setup +4.9 ps at SS and hold +1.3 ps
at FF (run E: +2.0 and +1.4 ps at sign-off), hold buffers 7.85%.
``signoff run signoff/tcc_port.toml -j 8`` on it: SIGNOFF PASS, 29 checks,
setup +2.9 ps, hold +1.3 ps, 65.6 mW. It is not the release's block, and
the top was not rebuilt on it.

On run F's block, ``signoff run signoff/tcc_port.toml -j 8`` in a separate
work tree gave::

    PASS  electrical   25 of 25 items passed
    PASS  slack        72 of 72 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS tcc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +2.6 ps and hold +0.7 ps, 65.6 mW and 0.31% of drop. The
parallel MBIST configuration was not run on it.

The top on run F's views
------------------------

``make signoff`` did not reach the top. Run T14, the top that it built on
run F's views, was signed off by hand without ``--record`` (``signoff run
signoff/tcc_top.toml -j 6``): 28 checks passed and only ``levels`` failed,
since it reads the partition's failing report. Setup +9.6 ps at SS, hold
+7.8 ps at SS, +5.4 ps at TT and +0.6 ps at FF, clock slew at most
50.4 ps, drop 0.97%, 292.5 mW, DRC and LVS pass, and the record check
found every main figure within its tolerance of run T13's. Hold buffers
were 7.78% of cell area. The top's closure held on a second draw, by
0.6 ps at FF.

Not done
--------

``make signoff`` has not been run again from an empty folder with the fixed
ECO stage, so the top has not been rebuilt on views from it, and no passing
time exists. Run T13 and run E remain the release build; the fixed ECO
stage gives a different partition from run E's routed block (below), so
``make`` at the commit that carries it no longer rebuilds run E's layout,
which it could not do exactly before either. Both partition sign-off runs
above were made without ``--record``, from a work tree whose ``build``
held the block under test, and the parallel MBIST configuration was run on
neither. ``.ci/run`` on a clean clone of ``a81266d`` with an empty HOME
gave "ci: 6 passed, 0 failed" in 645 s, beside a sign-off run.

Next: ``make signoff`` from an empty build folder at the commit that
carries this record, started first in a session, then its time in the
README.
