Partition timing views against flat timing
==========================================

Run T10's top signs off through the partition's timing views, while flat
timing across both levels fails on two interface paths
(``runs/2026-12-24-top-run-t10.rst``): setup -5.3 ps at SS from the top's
``bist_mode`` register into the clock gate ``u_port3/_39712_``, and hold
-7.1 ps at FF from ``u_port0/ctx_data[61]`` into the log buffer. Read
through the views the same paths have +55.7 ps and +0.3 ps. This study,
after the run, looked for where the views lose the difference.

Causes
------

Probes with one corner loaded each, on run T10's routed top and on run E's
routed partition:

* The top does derate the views' delay arcs: ``u_port0``'s clock pin to
  ``ctx_data[61]`` is 197.9 ps in the fast view and 188.0 ps at the top,
  0.95 times the table. ``write_timing_model`` writes one clock-to-output
  table per corner, close to the latest path, so the fast view's earliest
  output stands about 7.6 ps after the flat figure (180.4 ps).
* The input checks are single values measured at an ideal edge, and they
  leave the clock-gating checks out. In the partition alone the path from
  ``bist_mode`` to the gate ``_39712_`` has 124.0 ps of slack against
  166.6 ps for its worst register path, and the view's setup value (371 ps
  at SS) follows the registers. Flat, the first buffer behind the pin takes
  about 52 ps with the slew that the top delivers, against 11 ps at an ideal
  edge.

Prototype
---------

``runs/2026-12-24-view-arcs-study.diff`` (``git diff`` against commit
``54d2942`` in a separate work tree; not in the flow) corrects the views in
the same session, after ``write_timing_model``. With clock uncertainty at 0
and every data input at an input delay of 0, each input's worst path over
all endpoints, clock-gating checks included, is found with the SDC's
derates at pin slews of 0, 40, 80, 160 and 320 ps, and the setup and hold
values become tables over the pin's slew, never below the old value. Each
output's table is shifted so that its first point matches the earliest
(fast view) or latest (slow view) derated clock-to-output, divided by the
derate that the top applies again. The fast view had 1,620 arcs corrected,
the slow view 832; writing a view took 64 s instead of 13 s.

Read on run T10's routed top without rebuilding it (``func`` mode only):

.. list-table::
   :header-rows: 1

   * - figure
     - flat timing
     - views of run E
     - corrected views
   * - setup through ``u_port3/bist_mode``, SS
     - -5.3 ps
     - +55.7 ps
     - -8.2 ps
   * - hold at ``in_data_q[61]``, FF
     - -7.1 ps
     - +0.3 ps
     - -8.5 ps
   * - worst hold, FF, TNS
     - -138.9 ps
     - 0
     - -239.7 ps

The corrected views read both paths a little more pessimistically than flat
timing (2.9 ps and 1.4 ps), and one new setup miss appears at SS
(``u_port3/rst_core_n``, -1.6 ps against +1.3 ps flat).

Not done: the typical view and the LEF, the other modes at the top, flat
timing or sign-off with the corrected views, and a top run built on them.
The prototype repeats the SDC's derates (0.95 and 1.05) as constants, keeps
one output table per corner (setup at FF through the fast view stays
optimistic by up to the early-late spread, about 14 ps, against more than
280 ps of margin), leaves the clock pin's slew ideal and the transition
tables untouched, and raises every input's hold value by 8 to 23 ps, which
may cost the top hold buffers it does not need.

In the flow
-----------

Commit ``b623eb3`` carries the prototype into ``flow/tcc_port/abstract.tcl``
and ``flow/lib/liberty.tcl`` for all three views, with the top's early and
late cell derates read from its SDC (``constraints/tcc_top/shared.tcl``, an
error unless it gives exactly one of each) in place of the constants. The
views of run E's routed partition were written again, one corner a session:
832 arcs corrected in the slow and typical views, 1,620 in the fast view,
106 to 133 s a view (``make abstract``).

Read on run T10's routed top (a copy of its final database and SPEF) with
the new views, one corner a session and each mode's own SDC
(``/tmp`` probe script, not committed), against ``make check_flat`` on the
same netlists (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS, views
     - setup SS, flat
     - hold FF, views
     - hold FF, flat
     - hold FF TNS, views
     - hold FF TNS, flat
   * - func
     - -8.2
     - -5.3
     - -8.5
     - -7.1
     - -239.7
     - -138.9
   * - shift
     - +568.5
     - +568.5
     - -8.5
     - -7.1
     - -239.7
     - -135.6
   * - capture
     - -8.2
     - -5.3
     - -8.5
     - -7.1
     - -239.7
     - -138.9
   * - mbist
     - -1.6
     - +1.3
     - -8.5
     - -7.1
     - -239.7
     - -138.9
   * - jtag
     - -8.2
     - -5.3
     - -8.5
     - -7.1
     - -239.7
     - -138.9

Every mode now reads the two interface paths at least as badly through the
views as flat timing does, so the top's own repair sees them. Hold at SS
stays optimistic through the views (func +14.6 against +13.3 flat; shift
+22.1 against +13.3), with margin. Setup at FF can be optimistic by up to the
early-late spread of an output, since the fast view's single output table
follows the earliest path; on this top it read +281.6 against +395.7 flat.
The top is rebuilt on these views from its floorplan in run T11.
