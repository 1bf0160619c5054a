# Sioule-TCC

Sioule-TCC is the TCP session conformance checker of a four-port 400GbE
protocol tester. Each port's partition, `tcc_port`, checks one parsed TCP
header a cycle against 16 maskable rules, with the state of 512 connections
in twelve register files, and passes it on with a verdict five cycles later.
The top, `tcc_top`, holds four copies of the partition, an AHB-Lite slave, an
error summary by rule and port, a 256-entry context log in two RAMs, and
production test: full scan, memory BIST on all 50 macros and an IEEE 1149.1
TAP. It is built in ASAP7 at a 900 MHz core clock.

<img src="doc/images/tcc_top_route.png" alt="tcc_top after detailed routing, run T8" width="160">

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
| `make build/tcc_top/7_final.gds` | the top's final views and GDS from the swap stage (`build/tcc_top/6_swap.odb`), which mends the last hold misses of the routed top by threshold-voltage swaps without routing; `TOP_FINAL_FROM=6_eco` takes the ECO stage instead, whose routing does not finish in a session, and `TOP_FINAL_FROM=6_route` the routed database as it is |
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
run. A clean clone of commit `8aaa9a7` with an empty HOME ran `.ci/run` to
`ci: 6 passed, 0 failed` in 12 min 29 s (later commits change the README
only).

## Status

Both levels are routed, with GDS. The partition `tcc_port` signs off. The
top `tcc_top` does not yet: on run T8 (layout from commit `c6f1fa9`, swap
stage and sign-off at commit `bd80c46`; figures below from these runs) `signoff run signoff/tcc_top.toml
--record` gives **SIGNOFF OPEN** (28 checks passed), with electrical the only failing check (four
pins over the slew limit, listed in `signoff/pending`). Records:
`runs/2026-12-23-top-run-t8.rst`, `runs/runs.csv`, `runs/signoff.csv`. The
RTL is frozen at `24cdf9b` (`doc/plan.rst`, "RTL freeze").

<img src="doc/images/tcc_port_route.png" alt="tcc_port after routing" width="480">

Closed:

- `tcc_port` from synthesis to GDS: `signoff run signoff/tcc_port.toml
  --record` gives **SIGNOFF PASS** (28 checks), setup +2.0 ps, hold +1.4 ps,
  65.6 mW, on run E's block rebuilt from an empty build folder at commit
  `da98bfd` with the same 17 figures; the parallel MBIST configuration
  (`signoff/tcc_port_mbist.toml`) passes whole, 73.7 mW (same rebuild).
- Top timing on run T8: setup and hold are met in every mode at SS, TT and
  FF in sign-off (setup +20.4 ps SS, hold +5.4 ps). The TAP inputs carry
  30 ps more hold margin in the flow SDC, hold and slew are repaired at
  global route with 15 ps and 40% of margin, and a swap stage
  (`flow/tcc_top/swap.tcl`) moved the last FF hold miss (-1.1 ps, one scan
  link) to +4.5 ps by giving one flop its RVT twin, with no routing.
- Every other check of the top's sign-off passes on run T8, DRC and LVS
  included: lock, placement, size, structure, design, grid, equiv, bench,
  coverage, crossings, rtl, macros, parasitics, corners, slack, power, lvs,
  ir, gatesim, routing, exceptions, clocks, constrained, sdc, mutants, drc,
  levels and goals (28 checks; sign-off's whole run took 27 minutes at
  twelve cores).
- The partition clock pins at the top are 0.8 ps apart at SS and 1.2 ps at
  FF on run T8's extraction (`make check_targets`), against 10 ps.
- IR drop in both scenarios at both levels, fed at the bumps (table below).
- The top's detailed routing took 1 h 01 min 42 s at fourteen threads on
  run T8, against 2 h 32 min 47 s on run T7 with the same markers pass for
  pass. The gain is in CPU time per pass on this session's host; no cause of
  the routing time was removed (see the record).
- Benches: 100% of lines and branches at both levels; mutants 30 of 30 and
  20 of 20 in the partition, 29 of 30 and 20 of 20 at the top
  (`runs/2026-12-21-mutants.rst`). The top's `tap` test releases `trst_n`
  alone during a running MBIST with traffic on all ports, followed by a TAP
  scan in the first `tck` cycle (`doc/interface.rst`).
- Hand-off (`make handoff`): the partition's folder is built from its final
  views and checked (stand-alone SDCs per mode and corner give the flow
  SDCs' worst slack within 0.0005 ps in `sta`; LEF, Liberty and GDS read
  back), and so is the top's from run T8's closing views (every mode at SS
  and FF within 0.0005 ps). The chain definition files of both levels match
  the final netlists (`make check_chains`), and `doc/test.rst` gives the TAP
  table, MBIST_STATUS and the test procedure.
- Own checks on run T8's final netlists all pass: `make check_flat` (every
  mode, setup +13.2 ps SS, hold +1.4 ps FF), `make check_sim` (scan shift
  through every chain at both levels, three captures under the test
  procedure, MBIST through the TAP in 2,664 core cycles, the four-state reset
  check on RTL and netlist) and `make check_targets` against
  `signoff/pending`.

Open:

- Top electrical: four pins over the 320 ps slew limit at SS (worst
  429.6 ps at `place7108/A`, the first buffer on `u_port2/ctx_data[89]`,
  placed 160 um down the east side channel from the partition's pin), one
  at TT and FF. The ECO stage would buffer them on the extraction, but its
  routing does not finish: each attempt's first pass visits every worker of
  the die and leaves about 530 M1 and M2 spacing markers that the next pass
  does not move, and an untouched scan-enable pin in the log buffer stops an
  attempt with DRT-1231 (runs T7 and T8). Next: keep the first buffer of
  each long partition output near its pin at placement or global route, so
  that the routed top needs no buffering.
- `signoff/pending`: scan-only routed wire is 4.04% of the partition's
  signal wire and 9.63% of the top's (run T8) against 3%; chain ends placed
  by region have not been tried.
- Top mutant 16 survives (a register-file clock gate's clock inverted: the
  write happens half a cycle early, which forwarding hides). A check on the
  macro clock pins catches it but has to bind into the design, which
  sign-off refuses (`runs/2026-12-21-mutants.rst`, fourth run).
- Release 1.0 is not made, since the top does not sign off, and `make
  signoff` from an empty build folder has not been timed as a whole. This
  session's rebuild from an empty folder, with runs side by side, took about
  an hour for the partition to its views, 1 h 38 min for the top from its
  floorplan to its routed database, and 27 minutes for the top's sign-off
  (the partition's ran beside the top's placement).
- The flow library (commit `794e55f`) holds the ECO, fill and final-view
  work that both levels repeated. The partition's ECO and final stages and
  the top's final stage reproduced this session's databases byte for byte
  with it; the top's routing steps and ECO stage have not run with it, and
  its changed stamps restart the partition from its ECO stage and the top
  from its global route.
- Weaknesses: the flow's own SDCs source `/opt/signoff/sdc.tcl`
  (`at_mean_arrival`; the hand-off SDCs resolve it to numbers); partition
  setup and hold at sign-off have only 2.0 ps and 1.4 ps of margin; the
  partition's hold buffers are 7.85% of cell area against 8%, and the top's
  8.25% against 10%; the scan capture procedure pulses only `clk_core`, so
  paths into `hclk` and `tck` registers are not captured (`doc/test.rst`);
  the `trst_n` case does not prove the instruction register's asynchronous
  reset, since Test-Logic-Reset reloads IDCODE on the next edge; the scan
  shift simulation reads the scan stage's chain files, not the hand-off
  chain definitions; the hand-off has one SPEF for every corner (the kit
  has one set of extraction rules) and no typical SDC.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 596 Mpps | 900 Mpps at both levels | sign-off bench, each level, run T8 and run E rebuilt |
| latency | at most 10 cycles | 5 at both levels | as above |
| March C- on every macro | at most 4,000 cycles | 1,282 (partition), 2,673 for all 50 through the TAP | as above |
| partition setup, every mode, SS | at least 0 | +2.0 ps | partition sign-off, run E rebuilt at `da98bfd`, `runs/signoff.csv` |
| partition hold, every mode, FF | at least 0 | +1.4 ps | as above |
| top setup, every mode, SS | at least 0 | +20.4 ps | top sign-off, run T8 with its swap stage, commit `bd80c46`, `runs/signoff.csv` |
| top hold, every mode | at least 0 | +5.4 ps (FF); -1.1 ps before the swap stage | as above |
| top slew at every pin, SS | at most 320 ps | 4 pins over, worst 429.6 ps at `place7108/A` (pending) | as above |
| top IR drop, traffic | at most 1.9% | 0.60% VDD, 0.96% VSS, fed at the bumps (292.0 mW) | as above |
| top IR drop, parallel MBIST | at most 1.9% | 0.59% VDD, 1.05% VSS (315.9 mW) | `signoff run signoff/tcc_top_mbist.toml --only power,ir` on run T8 before its swap stage, reading the partition's MBIST sign-off of this session |
| partition IR drop, traffic and parallel MBIST | at most 0.5% | traffic 0.29% VDD, 0.30% VSS (65.6 mW); MBIST 0.29% VDD, 0.32% VSS (73.7 mW) | `signoff/tcc_port.toml` and `signoff/tcc_port_mbist.toml` on run E (figures of commit `80cef44`; the rebuild at `da98bfd` passed both again) |
| top power, traffic | | 292.0 mW at TT, 279.4 mW of it the partitions and macros | top sign-off, run T8 |
| utilization at synthesis | 53% partition, 52% top strip | 53.2%, 51.7% | `make check_targets`, run E rebuilt and run T8 |
| SLVT share | at most 32% | 12.45% partition, 6.87% top | as above |
| hold buffers | under 8% partition, 10% top | 7.85%, 8.25% | as above |
| scan chains | 8 per level, within 2% | 571 to 572 flops, 0.18% (partition); 1,091 to 1,092, 0.09% (top) | as above |
| scan share of signal wirelength | under 3% | scan-only routed wire 4.04% partition, 9.63% top (pending); by half perimeter 4.92%, 10.41% | as above |
| clock arrivals at registers | within 5% of the period of the mean | partition -18.0 to +44.4 ps; top clk_core -47.7 to +28.8 ps SS, insertion 497.4 ps | as above, extracted |
| macro clock pins | 55 ps of hold at every corner | register files -17.9 to +18.3 ps, log macros -41.5 to -13.8 ps from the mean | as above |
| partition clock pins at the top | within 10 ps | 0.8 ps SS, 1.2 ps FF | as above |
| top detailed routing time | about one hour | 1 h 01 min 42 s at fourteen threads (run T7: 2 h 32 min 47 s) | run T8, on this session's host |
| coverage | 90% lines and branches | 100% and 100% at both levels | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | partition 30 of 30 and 20 of 20 (run E), top 29 of 30 and 20 of 20 (run T4) | sign-off mutants |

The top's sign-off figures (power, slack, areas) are in `runs/signoff.csv`.
