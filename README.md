# Sioule-TCC

Sioule-TCC is the TCP session conformance checker of a four-port 400GbE
protocol tester. Each port's partition, `tcc_port`, checks one parsed TCP
header a cycle against 16 maskable rules, with the state of 512 connections
in twelve register files, and passes it on with a verdict five cycles later.
The top, `tcc_top`, holds four copies of the partition, an AHB-Lite slave, an
error summary by rule and port, a 256-entry context log in two RAMs, and
production test: full scan, memory BIST on all 50 macros and an IEEE 1149.1
TAP. It is built in ASAP7 at a 900 MHz core clock.

<img src="doc/images/tcc_top_route.png" alt="tcc_top after detailed routing, run T10" width="160">

`doc/plan.rst` is the specification, with its floorplan, budgets and the
model-checking results. `doc/interface.rst` gives every port and register,
`doc/design_review.rst` the review of the plan, and `doc/integration.rst` the
notes for chip integration.

## Targets

Every target of the requirements against its measured figure, with the run
and commit that gave it.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 596 Mpps | 900 Mpps at both levels | sign-off bench, each level, run T10 and run E |
| latency | at most 10 cycles | 5 at both levels | as above |
| March C- on every macro | at most 4,000 cycles | 1,282 (partition), 2,673 for all 50 through the TAP (2,664 on the final netlist, `make check_sim`) | as above |
| partition setup, every mode, SS | at least 0 | +2.0 ps | partition sign-off, run E (rebuilt at `5b78842`), `runs/signoff.csv`; `--release` PASS at `a4a8af3` |
| partition hold, every mode, FF | at least 0 | +1.4 ps | as above |
| top setup, every mode, SS | at least 0 | +19.6 ps through the views it was closed with; -8.2 ps through the corrected views of `b623eb3` (flat timing: -5.3 ps); pending `tcc_top:slack` | top sign-off, run T10 (layout `c14f3ec`, swap stage `b31cdbb`), `runs/signoff.csv` at `a4a8af3`; corrected views: `signoff run signoff/tcc_top.toml --only timing`, session 12 |
| top hold, every mode | at least 0 | +0.3 ps (FF) through the old views; -8.5 ps at FF, 90 endpoints, through the corrected views (flat timing: -7.1 ps); pending `tcc_top:slack` | as above |
| top slew at every pin, SS | at most 320 ps | none over (worst 261.4 ps) | as above |
| top clock slew, TT | at most 60 ps | 44.4 ps at most (`u_tap.u_sync_done.meta_q`) | as above |
| top IR drop, traffic | at most 1.9% | 0.66% VDD, 0.97% VSS, fed at the bumps (292.4 mW) | as above |
| top IR drop, parallel MBIST | at most 1.9% | 0.60% VDD, 1.05% VSS (316.0 mW) | `signoff run signoff/tcc_top_mbist.toml --only power,ir` on run T10's final views |
| partition IR drop, traffic and parallel MBIST | at most 0.5% | traffic 0.29% VDD, 0.30% VSS (65.6 mW); MBIST 0.29% VDD, 0.32% VSS (73.7 mW) | `signoff/tcc_port.toml` and `signoff/tcc_port_mbist.toml` on run E (figures of commit `80cef44`; the rebuild at `5b78842` passed both again with the same power) |
| top power, traffic | | 292.4 mW at TT, 279.4 mW of it the partitions and macros | top sign-off, run T10 |
| utilization at synthesis | 53% partition, 52% top strip | 53.2%, 51.7% | `make check_targets`, run E and run T10 |
| SLVT share | at most 32% | 12.45% partition, 6.70% top | as above |
| hold buffers | under 8% partition, 10% top | 7.85%, 9.25% | as above |
| scan chains | 8 per level, within 2% | 571 to 572 flops, 0.18% (partition); 1,091 to 1,092, 0.09% (top) | as above |
| scan share of signal wirelength | under 3% | scan-only routed wire 4.04% partition, 9.97% top (pending); by half perimeter 4.92%, 10.81% | as above; attempts in `runs/2026-12-24-scan-ends-study.rst` |
| clock arrivals at registers | within 5% of the period of the mean | partition -18.0 to +44.4 ps; top clk_core -51.3 to +26.8 ps SS, insertion 506.6 ps | as above, extracted |
| macro clock pins | 55 ps of hold at every corner | register files -17.9 to +18.3 ps, log macros -41.6 to -12.4 ps from the mean | as above |
| partition clock pins at the top | within 10 ps | 4.2 ps SS, 4.3 ps FF | as above |
| top detailed routing time | about one hour | 58 min 24 s at fourteen threads (run T9: 58 min 03 s, same host) | run T10 |
| coverage | 90% lines and branches | 100% and 100% at both levels | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | partition 30 of 30 and 20 of 20 (run E), top 30 of 30 and 20 of 20 (commit `107ce20`) | sign-off mutants |

The top's sign-off figures (power, slack, areas) are in `runs/signoff.csv`.


## Status

Both levels are routed, with GDS. `tcc_port` gives SIGNOFF PASS on run E's
block, with `--release` as well. On run T10 (layout of commit `c14f3ec`,
swap stage of `b31cdbb`) `signoff run signoff/tcc_top.toml --record` gave
**SIGNOFF PASS** (29 checks, `--release` 30) through the partition views of
that time. Those views hid two interface misses that our own flat timing
found. Since commit `b623eb3` the views are measured again from the derated
timing, and through them sign-off of run T10 fails on slack alone (setup
-8.2 ps at SS, hold -8.5 ps at FF; pending row `tcc_top:slack`), 1 to 3 ps
worse than flat timing. The top has not yet been rebuilt on the corrected
views: run T11 stopped in its first global-route session
(`runs/2026-12-24-top-run-t11.rst`). Release 1.0 is not made. Records:
`runs/2026-12-24-top-run-t10.rst`, `runs/2026-12-24-top-run-t11.rst`,
`runs/2026-12-24-view-arcs-study.rst`, `runs/runs.csv`, `runs/signoff.csv`. The RTL is frozen at `24cdf9b` (`doc/plan.rst`, "RTL
freeze").

<img src="doc/images/tcc_port_route.png" alt="tcc_port after routing" width="480">

Closed:

- `tcc_port` from synthesis to GDS: SIGNOFF PASS (29 checks with
  `--release`), setup +2.0 ps, hold +1.4 ps, 65.6 mW; the parallel MBIST
  configuration (`signoff/tcc_port_mbist.toml`) also passes, 73.7 mW.
- `tcc_top` on run T10 through the views of its time (before `b623eb3`):
  SIGNOFF PASS, setup +19.6 ps at SS, hold +0.3 ps at FF in every mode, no pin over the slew limit, clock slew at most
  44.4 ps at TT, DRC and LVS clean, drop 0.66% VDD and 0.97% VSS fed at
  the bumps (292.4 mW), and 0.60% and 1.05% in parallel MBIST (316.0 mW).
- Run T9's open clock pin (`tap_tdo`, 86.7 ps at TT): the clock stage gives
  registers more than 80 um from their leaf a buffer halfway (`d16028c`).
- Partition clock pins at the top: 4.2 ps apart at SS and 4.3 ps at FF
  (12.2 and 9.2 ps on run T9). The hand-built partition trunk and branch
  nets are routed at twice the layers' spacing (`c14f3ec`), after run T9's
  trace found one trunk wire with 9 fF more coupling than its siblings.
- TAP input hold: sign-off times each corner alone, and budgets the TAP
  inputs from the `tck` register nearest that corner's mean, 30 ps earlier
  at FF than the register the flow's two-corner sessions chose. The swap
  stage now times them the same way and mended the miss it had hidden
  (-13.3 ps FF, `tap_tms` into `u_tap.state_q[3]`) with the SLVT twins of
  the 20 buffers on that register's clock path (`b31cdbb`).
- Top mutant 16 is caught: the register-file model now checks that its read
  and write clock pulses rise together or do not meet (`107ce20`), and the
  top's mutants are 30 of 30 and 20 of 20.
- Own checks on run T10's final netlists: `make check_sim` (scan shift
  through every chain at both levels, three captures, MBIST through the TAP
  in 2,664 cycles, four-state reset on RTL and netlist), `make
  check_targets` against `signoff/pending`, `make check_chains`, and `make
  handoff` with `make check_handoff_sdc` (every mode and corner of both
  levels within 0.0005 ps of the flow's SDCs) pass.
- The top's detailed routing took 58 min 24 s at fourteen threads (about an
  hour aimed at), on the same host as runs T8 and T9.

Open:

- Flat timing and the top's slack (`signoff/pending` rows `flat_timing` and
  `tcc_top:slack`). On run T10, `make check_flat` reads -5.3 ps setup at SS
  from the top's `bist_mode` register into the clock gate
  `u_port3/_39712_`, and -7.1 ps hold at FF from `u_port0`'s context
  outputs into the log buffer (TNS -138.9 ps), in every mode. The cause was
  in the partition's timing views: `write_timing_model` gives the input
  checks as single values at an ideal edge, without the clock-gating
  checks, and one clock-to-output table per corner close to the latest
  path. `flow/tcc_port/abstract.tcl` now measures every input check again
  over all endpoints, gating checks included, with the SDC's derates at
  five pin slews, and moves each output table to the earliest (fast view)
  or latest derated clock-to-output (`b623eb3`). Sign-off of run T10
  through these views (`--only timing`) reads setup -8.2 ps at SS (-1.6 ps
  in mbist, into `u_port3/rst_core_n`) and hold -8.5 ps at FF (90
  endpoints, TNS -239.7 ps): both paths 1 to 3 ps worse than flat, so the
  top's own repairs now see them.
- Run T11, the top on the corrected views, stopped in its first
  global-route session: after the slew repair resized a register on the
  leaf net that feeds the far-sink buffer `clk_far_sink_0`, that net's
  estimate no longer followed its route (146 ps instead of 14 ps of wire at
  FF), hold read -117.8 ps behind it, and hold repair made no progress in
  46 minutes. The route step now repairs hold first, on the global routes'
  parasitics, then slew and setup (`flow/tcc_top/route.tcl`). Tried on
  run T11's clock-stage database through both repair sessions, hold repair
  ran its usual course, and the second global route read setup +8.6 ps at
  SS and hold +8.1 ps at FF before its repairs, but the hold buffers came
  to 10.59% of cell area against 10% (run T10: 9.25%). That, then a
  detailed route and sign-off on the corrected views, are the next step.
- `signoff/pending`: scan-only routed wire is 4.04% of the partition's
  signal wire (run E) and 9.97% of the top's (run T10) against 3%. Three
  attempts were weighed (`runs/2026-12-24-scan-ends-study.rst`): chain ends
  by region in the partition and links across the channels gain 0.2 and
  0.4 points at placement and were not taken further; the top's chains by
  placement alone (run T2) exceed the hold-buffer budget.
- The ECO stage still does not finish its routing (runs T7 and T8); the top
  is closed by threshold-voltage swaps, without routing.
- Release 1.0 waits for the top on the corrected views. `make handoff`,
  `make check_flat` and the partition's Liberty in the hand-off folder have
  not been rebuilt since the views changed (`b623eb3`). `make signoff` has not been timed from
  an empty build folder.
- Weaknesses: the flow's own SDCs source `/opt/signoff/sdc.tcl`
  (`at_mean_arrival`; the hand-off SDCs resolve it to numbers); margins are
  thin (partition setup +2.0 ps and hold +1.4 ps, top hold +0.3 ps after
  swaps), and hold buffers are 7.85% of cell area against 8% in the
  partition and 9.25% against 10% at the top; the scan capture procedure
  pulses only `clk_core`, so paths into `hclk` and `tck` registers are not
  captured (`doc/test.rst`); the `trst_n` case does not prove the
  instruction register's asynchronous reset, since Test-Logic-Reset reloads
  IDCODE on the next edge; the scan shift simulation reads the scan stage's
  chain files, not the hand-off chain definitions; the hand-off has one SPEF
  for every corner and no typical SDC; the top's layer figures for the
  global-route estimate come from one routed run (T8) and are not refreshed
  by `make` (`make rc_correlation`); the register-file model's clock check
  sees only its own two clocks, so it misses a shift of both gates of a bank
  together; the top's DRC at sign-off samples 177 of 882 windows.

## Tools

The project's sign-off is the machine's `signoff` command; only SIGNOFF PASS
is signed off. It also needs Yosys with its built-in `read_slang`, OpenROAD
with OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make and
`/usr/bin/time`, with the ASAP7 platform of the OpenROAD flow scripts under
`/opt/orfs`, read in place. `make model` also needs Rumur (Debian package
`rumur`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: function checks, coverage and mutants of both levels, the flow through placement of `tcc_port` and the top's synthesis, the early constraint checks and the partition's floorplan check |
| `make` | both levels from the RTL to their routed databases and GDS, with the partition's views |
| `make signoff` | both levels built, then `signoff run --record` on the partition, its parallel MBIST configuration and the top, and the top's drop in the parallel MBIST scenario (`SIGNOFF_CORES`, default 12) |
| `make build/tcc_top/6_slew.odb` | the top's second global route: hold, then slew and setup, repaired again on the routes that detailed routing follows (the first, `6_global.odb`, repairs after the clock tree; the detail step, `6_route.odb`, routes globally a third time) |
| `make build/tcc_top/7_final.gds` | the top's final views and GDS from the swap stage (`build/tcc_top/6_swap.odb`), which balances the partition clock pins and mends the last hold misses of the routed top by threshold-voltage swaps, without routing; `TOP_FINAL_FROM=6_eco` takes the ECO stage instead, whose routing does not finish in a session, and `TOP_FINAL_FROM=6_route` the routed database as it is |
| `make rc_correlation` | the per-layer wire resistance and capacitance that the top's global-route estimates use (`flow/tcc_top/layer_rc.tcl`), from the routed top's DEF and extraction (`RC_NOTE` names the run) |
| `make tcc_port_back` | the partition from synthesis to its routed, extracted database and GDS (`build/tcc_port/7_final.*`) |
| `make abstract` | the partition's abstract LEF and its slow, typical and fast timing views, one corner a session, from the routed block (`PORT_VIEW_STAGE=3_place` takes the placement instead) |
| `make tcc_port`, `make tcc_top` | synthesis, floorplan with its power grid, placement and a static IR estimate |
| `make scan`, `make check_scan` | the partition's eight scan chains and the chain file (`build/tcc_port/scan_chains.txt`), with its check |
| `make check_sim`, `make check_sim_faults` | scan shift through every chain of the final netlists and, at the top, three captures by the test procedure with `rst_core_n` asserted steady at every partition pin; MBIST through the TAP on the top's netlist; the Icarus four-state reset check. The fault targets show each failing on a broken copy or a moved reset |
| `make check_flat`, `make check_flat_fault` | flat timing in `sta` of both levels' final netlists and SPEF, every mode at the slow and fast corners |
| `make check_targets`, `make check_targets_fault` | the targets that `signoff` does not measure, against `signoff/pending` |
| `make handoff`, `make check_handoff_sdc`, `make check_handoff_sdc_fault` | each level's hand-off folder (`build/handoff/LEVEL`: GDS, abstract LEF, Liberty at three corners, netlist, SPEF, one stand-alone SDC per mode and corner, chain file), read back; the SDC check compares worst slack per mode and corner in `sta` with the flow's SDCs (`HANDOFF_LEVELS=tcc_port` for the partition alone) |
| `make check_chains`, `make check_chains_fault` | the chain definition files from the final databases (`build/test/LEVEL_chains.txt`) checked against the final Verilog netlists |
| `make bump_sources` | the bump feed points for the top's sign-off (`power.sources` in `signoff/tcc_top.common.toml`), from the routed top's DEF |
| `signoff run signoff/tcc_port_mbist.toml --record` | the partition's sign-off with the parallel MBIST run as its power workload; the top's MBIST configuration reads this run |
| `signoff run signoff/tcc_top_mbist.toml --only power,ir --out DIR` | the top's drop in the parallel MBIST scenario |
| `python3 scripts/flow/drc_map.py build/tcc_top/6_route_drc.rpt-1.rpt` | the router's markers after a pass, by floorplan area, layer and rule |
| `make model`, `make model-faults` | the Murphi models, and their deliberately broken variants (not in CI) |

A stage is redone when the content of its inputs changes, not their dates.
Every OpenROAD stage runs through `scripts/flow/openroad.sh`, which sources
its script, so that a script edited while a stage runs cannot change that
run. A clean clone of commit `e8b1b4b` with an empty HOME ran `.ci/run` to
`ci: 6 passed, 0 failed` in 9 min 50 s (later commits change the README
only).
