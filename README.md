# Sioule-TCC

Sioule-TCC is the TCP session conformance checker of a four-port 400GbE
protocol tester. Each port's partition, `tcc_port`, checks one parsed TCP
header a cycle against 16 maskable rules, with the state of 512 connections
in twelve register files, and passes it on with a verdict five cycles later.
The top, `tcc_top`, holds four copies of the partition, an AHB-Lite slave, an
error summary by rule and port, a 256-entry context log in two RAMs, and
production test: full scan, memory BIST on all 50 macros and an IEEE 1149.1
TAP. It is built in ASAP7 at a 900 MHz core clock.

<img src="doc/images/tcc_top_place.png" alt="tcc_top after placement" width="160">

`doc/plan.rst` is the specification, with its floorplan, budgets and the
model-checking results. `doc/interface.rst` gives every port and register,
`doc/design_review.rst` the review of the plan, and `doc/integration.rst` the
notes for chip integration.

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
| `make TOP_FINAL_FROM=6_route build/tcc_top/7_final.gds` | the top's final views and GDS from the routed database, without the ECO stage (run T4's sign-off) |
| `make tcc_port_back` | the partition from synthesis to its routed, extracted database and GDS (`build/tcc_port/7_final.*`) |
| `make abstract` | the partition's abstract LEF and its slow, typical and fast timing views, one corner a session, from the routed block (`PORT_VIEW_STAGE=3_place` takes the placement instead) |
| `make tcc_port`, `make tcc_top` | synthesis, floorplan with its power grid, placement and a static IR estimate |
| `make scan`, `make check_scan` | the partition's eight scan chains and the chain file (`build/tcc_port/scan_chains.txt`), with its check |
| `make check_sim`, `make check_sim_faults` | scan shift through every chain of the final netlists and, at the top, three captures by the test procedure with `rst_core_n` asserted steady at every partition pin; MBIST through the TAP on the top's netlist; the Icarus four-state reset check. The fault targets show each failing on a broken copy or a moved reset |
| `make check_flat`, `make check_flat_fault` | flat timing in `sta` of both levels' final netlists and SPEF, every mode at the slow and fast corners |
| `make check_targets`, `make check_targets_fault` | the targets that `signoff` does not measure, against `signoff/pending` |
| `make bump_sources` | the bump feed points for the top's sign-off (`power.sources` in `signoff/tcc_top.common.toml`), from the routed top's DEF |
| `signoff run signoff/tcc_port_mbist.toml --record` | the partition's sign-off with the parallel MBIST run as its power workload; the top's MBIST configuration reads this run |
| `signoff run signoff/tcc_top_mbist.toml --only power,ir --out DIR` | the top's drop in the parallel MBIST scenario |
| `python3 scripts/flow/drc_map.py build/tcc_top/6_route_drc.rpt-1.rpt` | the router's markers after a pass, by floorplan area, layer and rule |
| `make model`, `make model-faults` | the Murphi models, and their deliberately broken variants (not in CI) |

A stage is redone when the content of its inputs changes, not their dates.
Every OpenROAD stage runs through `scripts/flow/openroad.sh`, which sources
its script, so that a script edited while a stage runs cannot change that
run. A clean clone of commit `9c41e43` with an empty HOME ran `.ci/run` to
`ci: 6 passed, 0 failed` in 19 minutes (later commits change documents and
records only).

## Status

Both levels are routed, with GDS. The partition `tcc_port` signs off. The
top `tcc_top` does not: its last whole sign-off, on run T4, failed seven
checks (below). Run T7 (commit `80cef44`, the ECO fix after it) carries the
flow changes against them and is routed with 0 router and 0 antenna
violations; its ECO stage had not finished when this session ended, so it
has no final views, GDS or sign-off yet (`runs/2026-12-23-top-run-t7.rst`).
The RTL is frozen at `24cdf9b` (`doc/plan.rst`, "RTL freeze").

Run T7, what it showed:

- Detailed routing took 2 h 33 min (25 h 44 of CPU) against run T5's
  2 h 53 min (33 h 03). The supply mesh above M7 is now held out of the
  router; that saved 22% of its CPU, all in the first two passes. The
  markers that the later passes work on lie in the south strip (93% after
  the second pass, M2 and M3). The aim of about one hour is not reached.
- Global route, second pass: setup +15.6 ps SS, hold +7.3 ps SS and
  +1.9 ps FF, no miss. The core reset in capture now has two core periods,
  as the test procedure in the top's chain definitions holds it, and the
  scan simulation asserts it (`make check_scan_sim_top`, run on run T4's
  netlists with a new chain file; not yet on run T7's).
- Extracted, before the ECO: setup +7.7 ps SS, hold +3.5 ps SS, -6.8 ps FF,
  partition clock pins 18.4 ps apart at SS (balanced again to 5.4 ps on
  the corrected estimate by the ECO stage, not yet measured after it).
- The ECO stage first stopped on EST-0104 (fixed in `flow/tcc_top/eco.tcl`)
  and then needed three routing attempts for pins without access points
  (DRT-1231), which its retry handles.

<img src="doc/images/tcc_port_route.png" alt="tcc_port after routing" width="600">
<img src="doc/images/tcc_top_route.png" alt="tcc_top after detailed routing, run T4" width="200">

The rest of this section is run T4's, the last top with a whole sign-off.

Closed:

- `tcc_port` from synthesis to GDS: `signoff run signoff/tcc_port.toml
  --record` gives **SIGNOFF PASS** (28 checks) on the routed block of run E
  with the views of commit `54edb38`, with the same figures as commit
  `e3ddd7f` (setup +2.0 ps, hold +1.4 ps, 65.6 mW, `runs/signoff.csv`).
- `tcc_top` from synthesis to GDS on run T4 (commit `582002e`,
  `runs/2026-12-22-rebuild-top-signoff.rst`): eight chains of 1,091 to 1,092
  flops, clock tree, 0 overflow, 0 router and 0 antenna violations,
  extraction, final views and GDS, and its whole sign-off.
- Benches: 100% of lines and branches at both levels; mutants 30 of 30 and
  20 of 20 in the partition, 29 of 30 and 20 of 20 at the top
  (`runs/2026-12-21-mutants.rst`).
- Own checks written and each seen to fail on a bad input: scan shift, MBIST
  through the TAP, the four-state reset check, flat timing, the targets
  table, the partition's and the top's scan-chain checks.

Open: the top's sign-off on run T4 (`build/signoff/tcc_top`, figures in
`runs/signoff.csv`), and what the flow now does about each failure
(`runs/2026-12-23-top-run-t5.rst`):

| check | run T4 | since then |
|---|---|---|
| lock, placement, size, design, grid, equiv, coverage, rtl, macros, bench, gatesim, power, parasitics, corners, lvs, routing, exceptions, sdc, mutants, drc, levels, goals | pass (22) | |
| structure | fail: 8 AHB inputs that the slave ignores were not listed | listed; `--only structure` on run T4 passes (commit `c742873`) |
| crossings | fail: 24 partition-to-partition chain links a mode taken as asynchronous | the partition's views had no arc to `scan_out`, because they were written with `scan_en` held at 0, which ties `scan_out` behind its gate. They are now written with the scan ports free and have a falling-edge arc from `clk_core` to each `scan_out` (350 ps SS). Not yet seen in a top sign-off |
| constrained | fail: 32 endpoints a mode unconstrained | the same cause and change |
| clocks | fail: `scan_lockup_6_0/CLK` at 72.9 ps slew against 60 ps TT | lockup latches are joined to the leaf net of the register ahead of them after the tree (all six in run T5); not yet routed |
| electrical | fail: 38 pins over 320 ps slew at SS | `repair_design -slew_margin 20` at global route, and the ECO stage; not yet routed |
| slack | fail: hold -4.0 ps FF at the log macros; capture setup -70.2 ps SS from `rst_core_n` into `u_port3`; capture and shift hold -77.1 ps into the reset synchronizer | one flow SDC (`constraints/tcc_top/flow.sdc`) now times the reset bypass and the synchronizer: in run T5 the synchronizer's hold was repaired at global route (+3.6 ps FF), but repair at global route rebuffered the bypass into `u_port3` onto unrouted nets and the next global route read -146.5 ps SS. That path is now held from repair: run T6's database reads -6.4 ps SS at that pin on a second global route, the only setup miss of the top, with hold +3.6 ps FF. Not yet routed; the ECO stage repairs hold on the extracted top |
| ir | fail: 2.14% VDD, 2.61% VSS against 1.9%, fed over the whole M9 straps | sign-off is now fed at the bumps (`power.sources`), which the plan specifies and which is stricter: 4.43% and 3.76% on run T4. Every worst node was where sign-off draws a partition's current, the middle of each partition M6 strap. The partition's supply pins are now the crossings with the top's M7 straps; with those, a scratch run gave 0.67% and 0.96%. Not yet seen on a routed top |

Run T6 (the flow of commit `9c41e43`) was taken from the floorplan to
global route only: 0 overflow, hold buffers 3.98%, partition clock pins
1.7 ps apart, and on a second global route slow setup -6.4 ps (one reset
pin) and hold +5.9 ps SS, +3.6 ps FF.
Detailed routing (about 3 h at fourteen threads), the ECO stage, the final
views and the top's sign-off are next; `make` runs them all, from
`build/tcc_top/6_global.odb` where that is kept.

Open, from the own checks on run T4 (not rerun since):

- Flat timing (`make check_flat`) passes func, mbist and jtag at SS; at FF
  they miss hold by 4.0 ps. Shift and capture miss hold by 67.8 to 99.9 ps
  from `rst_core_n` to the reset synchronizers, and capture misses setup by
  101.0 ps SS from `rst_core_n` into `u_port3`.
- `make check_sim` and `make check_targets` pass on run T4's final netlists.
- `signoff/pending`: scan wires are 4.66% of the partition's signal
  wirelength and 10.15% of the top's, against 3%; the four partition clock
  pins are 12.9 ps apart at SS against 10 ps on run T4. The ECO stage now
  balances them again on the extracted parasitics; on run T4's routed top
  that gave 3.6 ps before rerouting (scratch run), not yet measured after.
- Top mutant 16 survives (a register-file clock gate's clock inverted: the
  write happens half a cycle early, which forwarding hides). A check on the
  macro clock pins catches it but has to bind into the design, which
  sign-off refuses (`runs/2026-12-21-mutants.rst`, fourth run).
- Weaknesses: the SDCs source `/opt/signoff/sdc.tcl` (`at_mean_arrival`),
  which a receiving team also needs; partition setup and hold at sign-off
  have only 2.0 ps and 1.4 ps of margin; the partition's hold buffers are
  7.85% of cell area against 8%; the top's ECO script repeats much of the
  partition's; `tck` registers are reached at 277 to 492 ps SS (extracted),
  inside their window but widely spread; the top's detailed routing spends
  most of its time in spacing costs of the straps above M6 over the
  partitions; the flow's own static IR estimate at placement
  (`make tcc_top`) feeds the whole die from the kit's defaults and has not
  been compared with sign-off's bump-fed figure.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 596 Mpps | 900 Mpps at both levels | sign-off bench, each level, run T4 |
| latency | at most 10 cycles | 5 at both levels | as above |
| March C- on every macro | at most 4,000 cycles | 1,282 (partition), 2,673 for all 50 through the TAP | as above |
| partition setup, every mode, SS | at least 0 | +2.0 ps | partition sign-off, `runs/signoff.csv` |
| partition hold, every mode, FF | at least 0 | +1.4 ps | as above |
| top setup, every mode, SS | at least 0 | -70.2 ps (capture), +11.3 ps func | top sign-off, run T4 |
| top hold, every mode | at least 0 | -77.1 ps (capture and shift), -4.0 ps func FF | as above |
| top IR drop | at most 1.9% | 2.14% VDD, 2.61% VSS fed over the M9 straps; 4.43% and 3.76% fed at the bumps | as above; the bump figures from a scratch `--only ir` run on run T4's database |
| partition IR drop, traffic and parallel MBIST | at most 0.5% | traffic 0.29% VDD, 0.30% VSS (65.6 mW); MBIST 0.29% VDD, 0.32% VSS (73.7 mW) | `signoff/tcc_port.toml` and `signoff/tcc_port_mbist.toml`, whole runs of commit `80cef44` on run E's partition |
| top IR drop, parallel MBIST | at most 1.9% | 4.98% VDD, 4.22% VSS (316.1 mW), preliminary | scratch `--only power,ir` of `signoff/tcc_top_mbist.toml` on run T4's database, with its old partition LEF and the partition's MBIST power set by hand; not yet on run T7 |
| top power | | 292.3 mW (workload) | as above |
| utilization at synthesis | 53% partition, 52% top strip | 53.2%, 51.7% | `make check_targets`, run T4 |
| SLVT share | at most 32% | 12.45% partition, 7.32% top | as above |
| hold buffers | under 8% partition, 10% top | 7.85%, 5.63% | as above |
| scan chains | 8 per level, within 2% | 571 to 572 flops, 0.18% (partition); 1,091 to 1,092, 0.09% (top) | as above |
| scan share of signal wirelength | under 3% | 4.66% partition, 10.15% top (pending) | as above |
| clock arrivals at registers | within 5% of the period of the mean | partition -18.0 to +44.4 ps; top clk_core -54.8 to +29.8 ps SS, insertion 508.1 ps | as above, extracted |
| macro clock pins | 55 ps of hold at every corner | register files -17.9 to +18.3 ps, log macros -31.0 to +2.5 ps from the mean | as above |
| partition clock pins at the top | within 10 ps | 12.9 ps SS (pending), 7.9 ps FF | as above |
| coverage | 90% lines and branches | 100% and 100% at both levels | sign-off coverage, run T4 |
| mutants | 26 of 30, 14 of 20 | partition 30 of 30 and 20 of 20 (run E), top 29 of 30 and 20 of 20 (run T4) | sign-off mutants |

The top's sign-off figures (power, slack, areas) are in `runs/signoff.csv`.
