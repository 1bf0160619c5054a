# Sioule-TCC

Sioule-TCC is the TCP session conformance checker of a four-port 400GbE
protocol tester. Each port's partition, `tcc_port`, checks one parsed TCP
header a cycle against 16 maskable rules, with the state of 512 connections
in twelve register files, and passes it on with a verdict five cycles later.
The top, `tcc_top`, holds four copies of the partition, an AHB-Lite slave, an
error summary by rule and port, a 256-entry context log in two RAMs, and
production test: full scan, memory BIST on all 50 macros and an IEEE 1149.1
TAP. It is built in ASAP7 at a 900 MHz core clock.

<img src="doc/images/tcc_top_route.png" alt="tcc_top after detailed routing, run T9" width="160">

`doc/plan.rst` is the specification, with its floorplan, budgets and the
model-checking results. `doc/interface.rst` gives every port and register,
`doc/design_review.rst` the review of the plan, and `doc/integration.rst` the
notes for chip integration.

## Targets

Every target of the requirements against its measured figure, with the run
and commit that gave it.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 596 Mpps | 900 Mpps at both levels | sign-off bench, each level, run T9 and run E rebuilt at `5b78842` |
| latency | at most 10 cycles | 5 at both levels | as above |
| March C- on every macro | at most 4,000 cycles | 1,282 (partition), 2,673 for all 50 through the TAP (2,664 on the final netlist, `make check_sim`) | as above |
| partition setup, every mode, SS | at least 0 | +2.0 ps | partition sign-off, run E rebuilt at `5b78842`, `runs/signoff.csv` |
| partition hold, every mode, FF | at least 0 | +1.4 ps | as above |
| top setup, every mode, SS | at least 0 | +48.0 ps | top sign-off, run T9 (layout `5b78842`, swap stage `4e71242`), `runs/signoff.csv` |
| top hold, every mode | at least 0 | +1.8 ps (FF); -4.4 ps FF before the swap stage | as above |
| top slew at every pin, SS | at most 320 ps | none over (none over 280 ps in the flow's extraction, partition input pins included) | as above |
| top clock slew, TT | at most 60 ps | one pin over: 86.7 ps at `tap_tdo$_DFF_N_/CLK` (pending) | as above |
| top IR drop, traffic | at most 1.9% | 0.66% VDD, 0.96% VSS, fed at the bumps (292.3 mW) | as above |
| top IR drop, parallel MBIST | at most 1.9% | 0.60% VDD, 1.05% VSS (315.9 mW) | `signoff run signoff/tcc_top_mbist.toml --only power,ir` on run T9's final views, reading the partition's MBIST sign-off of this session |
| partition IR drop, traffic and parallel MBIST | at most 0.5% | traffic 0.29% VDD, 0.30% VSS (65.6 mW); MBIST 0.29% VDD, 0.32% VSS (73.7 mW) | `signoff/tcc_port.toml` and `signoff/tcc_port_mbist.toml` on run E (figures of commit `80cef44`; the rebuild at `5b78842` passed both again with the same power) |
| top power, traffic | | 292.3 mW at TT, 279.4 mW of it the partitions and macros | top sign-off, run T9 |
| utilization at synthesis | 53% partition, 52% top strip | 53.2%, 51.7% | `make check_targets`, run E rebuilt and run T9 |
| SLVT share | at most 32% | 12.45% partition, 6.78% top | as above |
| hold buffers | under 8% partition, 10% top | 7.85%, 9.15% | as above |
| scan chains | 8 per level, within 2% | 571 to 572 flops, 0.18% (partition); 1,091 to 1,092, 0.09% (top) | as above |
| scan share of signal wirelength | under 3% | scan-only routed wire 4.04% partition, 9.97% top (pending); by half perimeter 4.92%, 10.82% | as above |
| clock arrivals at registers | within 5% of the period of the mean | partition -18.0 to +44.4 ps; top clk_core -46.7 to +30.1 ps SS, insertion 500.4 ps | as above, extracted |
| macro clock pins | 55 ps of hold at every corner | register files -17.9 to +18.3 ps, log macros -41.6 to -14.7 ps from the mean | as above |
| partition clock pins at the top | within 10 ps | 12.2 ps SS, 9.2 ps FF (pending) | as above |
| top detailed routing time | about one hour | 58 min 03 s at fourteen threads (run T8: 1 h 01 min 42 s, same host) | run T9 |
| coverage | 90% lines and branches | 100% and 100% at both levels | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | partition 30 of 30 and 20 of 20 (run E), top 29 of 30 and 20 of 20 (run T4) | sign-off mutants |

The top's sign-off figures (power, slack, areas) are in `runs/signoff.csv`.


## Status

Both levels are routed, with GDS. The partition `tcc_port` signs off. The
top `tcc_top` does not yet: on run T9 (layout from commit `5b78842`, swap
stage from `4e71242`; figures below from these runs) `signoff run
signoff/tcc_top.toml --record` gives **SIGNOFF OPEN** (28 checks passed),
with clocks the only failing check (one clock pin over the 60 ps clock slew limit at TT, listed in
`signoff/pending`; the sign-off ran on the views of commit `4e71242` with
the pending rows of `31bd3bc`). Records: `runs/2026-12-24-top-run-t9.rst`,
`runs/runs.csv`, `runs/signoff.csv`. The RTL is frozen at `24cdf9b`
(`doc/plan.rst`, "RTL freeze").

<img src="doc/images/tcc_port_route.png" alt="tcc_port after routing" width="480">

Closed:

- `tcc_port` from synthesis to GDS: `signoff run signoff/tcc_port.toml
  --record` gives **SIGNOFF PASS** (28 checks), setup +2.0 ps, hold +1.4 ps,
  65.6 mW, on run E's block, rebuilt at commit `5b78842` with its flow
  library and views that carry the input-slew limit (the same 17 figures as
  run E); the parallel MBIST configuration (`signoff/tcc_port_mbist.toml`)
  also gives SIGNOFF PASS, 73.7 mW (same rebuild).
- Top slew (run T8's only failing check): no pin is over the 320 ps limit at
  any corner on run T9, and none over 280 ps at SS, the partitions' input
  pins included. Three causes were removed (commit `5b78842`,
  `runs/2026-12-24-top-run-t9.rst`): the partition's timing views now carry
  the kit's 320 ps `max_transition` on every input pin, which
  `write_timing_model` leaves out, so the top repairs and checks the slew it
  delivers there (run T8 had 441 ps at `u_port3/ctx_credit`, unseen); the
  global-route estimates use the top's own per-layer resistance and
  capacitance from run T8's extraction (M7 30% more capacitance than the
  kit's figure, `make rc_correlation`); and a second global route repairs
  slew again after the first session's hold buffers, on the routes that
  detailed routing follows.
- Top timing on run T9: setup +48.0 ps at SS and hold +1.8 ps in every mode in
  sign-off. The swap stage (`flow/tcc_top/swap.tcl`, no routing) balanced
  the partition clock pins by threshold-voltage twins of their branch cells
  and mended the last hold misses (-4.4 ps FF) with 40 swaps.
- Every other check of the top's sign-off passes on run T9, DRC and LVS
  included, and electrical, which failed on run T8.
- IR drop in both scenarios at both levels, fed at the bumps (table above).
- The flow library (commit `794e55f`: the ECO, fill and final-view work
  that both levels repeated) built this session's partition ECO and final
  stages, with the same sign-off figures as before, and run T9's top
  routing and final stages. The top's ECO stage has not run with it.
- The top's detailed routing took 58 min 03 s at fourteen threads on run
  T9 (run T8: 1 h 01 min 42 s, same host), against about an hour aimed at.
- Benches: 100% of lines and branches at both levels; mutants 30 of 30 and
  20 of 20 in the partition, 29 of 30 and 20 of 20 at the top
  (`runs/2026-12-21-mutants.rst`). The top's `tap` test releases `trst_n`
  alone during a running MBIST with traffic on all ports, followed by a TAP
  scan in the first `tck` cycle (`doc/interface.rst`).
- Own checks on run T9's final netlists: `make check_flat` passes (every
  mode, setup +13.2 ps SS, hold +1.4 ps FF, both inside the partition),
  `make check_sim` passes (scan shift through every chain at both levels,
  three captures under the test procedure, MBIST through the TAP in 2,664
  core cycles, the four-state reset check on RTL and netlist), `make
  check_targets` passes against `signoff/pending`, and `make handoff`,
  `make check_handoff_sdc` (every mode and corner of both levels within
  0.0005 ps) and `make check_chains` (both levels)
  pass.

Open:

- Top clocks (`signoff/pending`): `tap_tdo$_DFF_N_/CLK` has 86.7 ps of
  clock slew at TT against 60 ps. The TAP's output flop stands at the south
  edge by its port, about 110 um from the `tck` buffer that clocks it with
  eight TAP flops, and nothing in run T9's flow held clock slew to the
  60 ps limit. It appeared with run T9's new placement. A buffer near the flop
  needs routing, which the ECO stage does not finish in a session (its
  first pass covers the die and leaves about 530 M1 and M2 spacing markers,
  runs T7 and T8). Commit `d16028c` adds a step to the top's clock stage
  that gives every register more than 80 um from its leaf buffer a buffer
  halfway there; run in a scratch folder on run T9's placement up to the
  clock tree, it left no register clock pin over 46.3 ps at TT in the
  placement estimate (`tap_tdo` 27.3 ps, against 92.3 ps before). It has
  not been routed or signed off: `make` at this commit rebuilds the top from
  its clock stage, and run T9's databases come from commit `4e71242`.
- Partition clock pins at the top (`signoff/pending`): 12.2 ps apart at SS,
  9.2 ps at FF on run T9, against 10 ps. They were 1.3 ps apart on the last
  global route and 24.7 ps after detailed routing (18.4 ps on run T7, 0.8
  ps on run T8). A probe after the run traced it: the trunk's stages are 2
  to 5 ps faster extracted than estimated (the layer figures are signal-net
  medians), which leaves `u_port1`'s long branch early, and one trunk wire
  (`clk_partition_trunk_1_net`) has 9 fF of coupling more than its equal
  siblings, which holds `u_port2` and `u_port3` back; the hand-built trunk
  has no non-default rule (`runs/2026-12-24-top-run-t9.rst`). Not yet
  fixed. Top hold is met by only 1.8 ps in sign-off (0.2 ps at FF in the
  flow's timing), through swaps.
- `signoff/pending`: scan-only routed wire is 4.04% of the partition's
  signal wire (run E) and 9.97% of the top's (run T9) against 3%; chain
  ends placed by region have not been tried.
- Top mutant 16 survives (a register-file clock gate's clock inverted: the
  write happens half a cycle early, which forwarding hides). A check on the
  macro clock pins catches it but has to bind into the design, which
  sign-off refuses (`runs/2026-12-21-mutants.rst`, fourth run).
- Release 1.0 is not made, since the top does not sign off. `make signoff`
  (added this session) has not been timed from an empty build folder.
- Weaknesses: the flow's own SDCs source `/opt/signoff/sdc.tcl`
  (`at_mean_arrival`; the hand-off SDCs resolve it to numbers); partition
  setup and hold at sign-off have only 2.0 ps and 1.4 ps of margin, and top
  hold is met by swaps; the partition's hold buffers are 7.85% of cell area
  against 8%, and the top's 9.15% against 10%; the scan capture procedure
  pulses only `clk_core`, so paths into `hclk` and `tck` registers are not
  captured (`doc/test.rst`); the `trst_n` case does not prove the
  instruction register's asynchronous reset, since Test-Logic-Reset reloads
  IDCODE on the next edge; the scan shift simulation reads the scan stage's
  chain files, not the hand-off chain definitions; the hand-off has one SPEF
  for every corner (the kit has one set of extraction rules) and no typical
  SDC; the top's layer figures for the global-route estimate come from one
  routed run (T8) and are not refreshed by `make` (`make rc_correlation`).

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
| `make build/tcc_top/6_slew.odb` | the top's second global route: slew, setup and hold repaired again on the routes that detailed routing follows (the first, `6_global.odb`, repairs after the clock tree; the detail step, `6_route.odb`, routes globally a third time) |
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
run. A clean clone of commit `2800efb` with an empty HOME ran `.ci/run` to
`ci: 6 passed, 0 failed` in 9 min 02 s (later commits change the README,
the run records and `signoff/pending` only).
