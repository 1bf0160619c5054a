# Sioule-TCC

Sioule-TCC is the TCP session conformance checker of a four-port 400GbE
protocol tester. Each port's partition, `tcc_port`, checks one parsed TCP
header a cycle against 16 maskable rules, with the state of 512 connections
in twelve register files, and passes it on with a verdict five cycles later.
The top, `tcc_top`, holds four copies of the partition, an AHB-Lite slave, an
error summary by rule and port, a 256-entry context log in two RAMs, and
production test: full scan, memory BIST on all 50 macros and an IEEE 1149.1
TAP. It is built in ASAP7 at a 900 MHz core clock.

<img src="doc/images/tcc_top_route.png" alt="tcc_top after detailed routing, run T13 (release 1.0)" width="160">

`doc/plan.rst` is the specification, with its floorplan, budgets and the
model-checking results. `doc/interface.rst` gives every port and register,
`doc/design_review.rst` the review of the plan, and `doc/integration.rst` the
notes for chip integration.

## Targets

Every target of the requirements against its measured figure, with the run
and commit that gave it. The partition is run J and the top run T15, both
built from the mended RTL ("Release 1.1").

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 596 Mpps | 900 Mpps at both levels | sign-off bench, partition run J and the top's bench on `055d0f6` |
| latency | at most 10 cycles | 5 at both levels | as above |
| March C- on every macro | at most 4,000 cycles | 1,282 (partition), 2,673 for all 50 through the TAP (top bench, `055d0f6`) | as above |
| partition setup, every mode, SS | at least 0 | +1.3 ps | partition sign-off of run J, commit `8d97a94`, `runs/signoff.csv` |
| partition hold, every mode, FF | at least 0 | +0.07 ps | as above |
| partition clock slew, TT | at most 60 ps | 59.8 ps (`prev_desc_q[3]`) | as above |
| partition IR drop, fed at the top's M7 crossings | at most 0.5% | traffic 0.279% VDD, 0.254% VSS (66.5 mW); parallel MBIST 0.347% VDD, 0.338% VSS (73.7 mW) | `signoff/tcc_port.toml` and `signoff/tcc_port_mbist.toml` on run J |
| top setup, every mode, SS | at least 0 | not measured on release 1.1 (run T15 stopped at its second global route) | run T15 |
| top hold, every mode | at least 0 | not measured on release 1.1 (run T15 stopped at its second global route) | as above |
| top slew at every pin, SS | at most 320 ps | not measured on release 1.1 (run T15 stopped at its second global route) | as above |
| top clock slew, TT | at most 60 ps | not measured on release 1.1 (run T15 stopped at its second global route) | as above |
| top IR drop, traffic | at most 1.9% | not measured on release 1.1 (run T15 stopped at its second global route) | as above |
| top IR drop, parallel MBIST | at most 1.9% | not measured on release 1.1 (run T15 stopped at its second global route) | run T15 |
| top power, traffic | | not measured on release 1.1 (run T15 stopped at its second global route) | run T15 |
| utilization at synthesis | 53% partition, 52% top strip | 54.32% partition (pending row `tcc_port.utilization`); top not measured on release 1.1 | `make check_targets`, run J and run T15 |
| SLVT share | at most 32% | 16.12% partition; top not measured on release 1.1 | as above |
| hold buffers | under 8% partition, 10% top | 6.28% partition; top 8.57% after the first global-route session of run T15, not final | as above |
| scan chains | 8 per level, within 2% | 571 to 572 flops, 0.18% (partition); top not measured on release 1.1 | as above |
| scan share of signal wirelength | under 3% | scan-only routed wire 3.68% partition (pending); top not routed on release 1.1 | as above; attempts in `runs/2026-12-24-scan-ends-study.rst` and `runs/2026-12-24-top-scan-order-study.rst` |
| clock arrivals at registers | within 5% of the period of the mean | partition -29.7 to +40.6 ps SS, -27.1 to +42.3 ps FF; top not measured on release 1.1 | as above, extracted |
| partition clock pins at the top | within 10 ps | not measured on release 1.1 (run T15 stopped at its second global route) | as above |
| top detailed routing time | about one hour | not measured on release 1.1 (run T15 stopped at its second global route) | run T15 |
| coverage | 90% lines and branches | 100% and 100% at both levels | sign-off coverage on `2f84c01` (partition) and `055d0f6` (top) |
| mutants | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 at both levels | as above |

The sign-off figures of both levels (power, slack, areas) are in
`runs/signoff.csv`.

## Status

Release 1.1's partition is built and signed off; its top is not. The
partition is run J, built from an empty build folder on a new machine:
`signoff run signoff/tcc_port.toml --record -j 4` and `signoff run
signoff/tcc_port_mbist.toml --record -j 4` both gave SIGNOFF PASS, 28 checks
each (layout of `8d97a94`, sign-off configuration of `2f84c01`;
`runs/signoff.csv`). The top, run T15, was built on run J's views through
its first global-route session; the second session's global route left 7
wire overflow on 15 nets, and the flow stopped there, as it must. Records:
`runs/2026-12-25-mend-build.rst`, `runs/runs.csv`, `runs/signoff.csv`.

<img src="doc/images/tcc_port_route.png" alt="tcc_port after routing, run J" width="480">

Closed:

- `tcc_port`, run J: SIGNOFF PASS in traffic and in parallel MBIST, setup
  +1.3 ps at SS, hold +0.07 ps at FF, clock slew 59.8 ps at TT, drop fed at
  the top's M7 crossings 0.279% VDD and 0.254% VSS (66.5 mW) in traffic and
  0.347% and 0.338% (73.7 mW) in parallel MBIST, against 0.5%.
- Own checks on run J's final partition: `make check_scan_enable
  SCAN_ENABLE_LEVELS=tcc_port` (4,609 loads of `scan_en` timed in shift
  and capture, setup +1,137.9 ps, hold +1,084.5 ps at least), `make
  check_scan_sim_port` (all 8 chains through the hand-off definitions, three
  loads and captures), `make handoff check_handoff_sdc
  HANDOFF_LEVELS=tcc_port` (every mode and corner within 0.1 ps of the
  flow's SDCs) and `make check_targets` (one miss, listed below).
- The top bench's two surviving control mutants (the log's clear window,
  the slave's write-data hold) are caught (`055d0f6`): 30 of 30 and 20 of
  20 at both levels.
- Also run in this session: `make model` (pipeline 64,710 states, observer
  541,228) and `make model-faults` (12 of 12 caught), `make
  check_rdc_synth` (PASSED on the top's synthesis netlist), and `.ci/run`
  on clean clones of `365c207` and `4e8d908` (see "Use").

Open:

- The top of release 1.1 (run T15): the second global-route session left
  7 wire overflow on 15 nets after the first session had added 6,131 cells
  (5,760 of them `HB1xp67` hold cells, hold buffers 8.57%); the 3D router
  writes no congestion map, so where it lies is not known. No detailed
  route, top sign-off, top MBIST drop or own check on the top's final
  netlist (`make check_sim`, `check_flat`, `check_chains`, `handoff`,
  `check_rdc`, `check_scan_enable` at the top) exists for release 1.1. A
  probe of the top on an earlier partition draw reached 10.30% hold
  buffers against 10% at the same point.
- `signoff/pending`: the partition's utilization at synthesis is 54.32%
  against 53% within 1 point, since the mend added logic and the outline is
  frozen; scan-only routed wire is 3.68% of the partition's signal wire
  (run J) against 3%, and release 1.0's top read 9.98%.
- Margins are thin: partition setup +1.3 ps at SS, hold +0.07 ps at FF,
  clock slew 59.8 ps against 60 ps. Sign-off read run J's setup 5.1 ps
  worse than the swap stage's own timing, and `sta` on the hand-off SDCs
  reads -0.16 ps at SS in `mbist`; neither difference was traced.
- The ECO stage of the top still does not finish its routing; `make
  signoff` from an empty build folder has not been timed to a pass; builds
  do not repeat exactly (`optimize_mirroring`, global routing).
- The other weaknesses of release 1.0 stand: the flow's own SDCs source
  `/opt/signoff/sdc.tcl`; capture pulses only `clk_core`; the `trst_n` case
  does not prove the instruction register's asynchronous reset; one SPEF
  serves every corner; the register-file model's clock check sees only its
  own two clocks; DRC at sign-off samples windows. The scan simulation
  bench parses an indented `#   ` line as a comment.
- `make all` streams the partition's GDS after the top's placement, so a
  partition sign-off started before `make` ends can read the previous GDS
  (it happened once here, and LVS failed on a swapped cell until the GDS
  was streamed again).

## Release 1.1

Release 1.1 is the mend of release 1.0 that the defects below called for,
laid out once at both levels: the partition as run J and the top as run T15
(`runs/2026-12-25-mend-build.rst`). At the commit of these notes the partition gives SIGNOFF PASS in both configurations and the top is not laid out, so release 1.1 is not complete and not signed off.

Changes from release 1.0, each with a test in the project's own benches
that fails on release 1.0 and passes on 1.1:

- Observer rules (RFC 7323, section 2.2; RFC 9293, section 3.10.7.4). A
  retransmitted SYN-ACK keeps the unscaled window of side 1, and a segment
  that straddles `nxt` or the receiver's left edge is judged by its first or
  last sequence number, with its FIN processed when new and data beyond a
  FIN flagged by rule 9. RTL, reference model, observer model and the
  specification's rule text changed together (`97dade2`, `a1f1afe`). Tests:
  four descriptor files in `tests/cases/` with their expected verdicts
  (`synack_retransmit_window`, `fin_straddle`, `left_edge_straddle`,
  `fin_data_straddle`), and `small_window_straddle`, which catches a mutant
  of the mended window check (`470c625`).
- Register handshake around a short core reset. A write answered ERROR
  around a core reset is never performed after it: the core re-arms only
  after the slave has seen its ready low, and the slave counts ready only
  after four high samples (`85d7b9f`). Test: `reset_race` in the top bench
  (on release 1.0, 27 of 126 ERROR responses at 300 MHz and 33 of 102 at
  50 MHz left the written value in effect).
- `hresetn` asserted between `hclk` edges. The request decision is a
  registered `start_q`, reset by `hresetn`, and the request and holding
  flip-flops load a cycle later, so no flip-flop that keeps its value
  across `hresetn` reads more than one flip-flop that `hresetn` resets
  (`b595319`). Test: `make check_rdc` on the top's netlist (release 1.0:
  FAILED, 47 and 47 flip-flops; 1.1: PASSED), and `reset_ahb` in the top
  bench with `clk_core` slowed to 10 ns (`055d0f6`).
- MBIST_STATUS results are registered without reset and load only while a
  run collects, so a core reset cannot change them while DONE reads 1
  (`85d7b9f`). Test: `mbist_reset` in the top bench (release 1.0: 37 of 39
  captures with DONE 1 carried changed results).
- The partition's drop is measured where the chip feeds it, at the 270 VDD
  and 304 VSS crossings of the top's M7 straps (`power.sources` in
  `signoff/tcc_port.common.toml`, written by `make crossing_sources`). The
  partition's M6 straps are 0.576 um wide instead of 0.288 um (`8309c97`):
  release 1.0's grid read 0.502% VDD in parallel MBIST at the crossings
  (run B, `runs/2026-12-25-partition-grid-study.rst`).
- `scan_en` is timed in `shift` and `capture` at both levels, and the gap
  between a change of `scan_en` and the next clock edge is in the test
  procedure and the chain definitions (`a0bc058`, `52cfffc`). Tests: `make
  check_scan_enable`, which fails on release 1.0's constraints with every
  load untimed, and the scan simulation's gap assertion, each with its
  fault target.

Flow changes of the same build: hold repair in the partition with the
kit's delay cells under a 30 ps setup limit at the clock stage, the reset's
capture budget and a 20 ps setup margin at the partition's global route, a
threshold-voltage swap stage after the partition's ECO, and the ECO puts
`scan_en`'s input buffer back where the repairs took it out (`8309c97`,
`db591ca`, `2f84c01`, `8d97a94`). No ECO or metal-change script of release
1.0 is needed by this layout; none was written for it.

Release 1.0 is the build of commit `2005839` (partition run E, top run
T13). Its notes and verdicts are in the history of this file at `c0cab4e`.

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
| `make signoff` | both levels built, then `signoff run --record` on the partition, its parallel MBIST configuration and the top, and the top's drop in the parallel MBIST scenario (`SIGNOFF_CORES`, default 12); from empty, building took 2 h 47 min at `cda5dfc`, and that run stopped at the partition's sign-off; not run on release 1.1 |
| `make build/tcc_top/6_slew.odb` | the top's second global route: hold, then slew and setup, repaired again on the routes that detailed routing follows (the first, `6_global.odb`, repairs after the clock tree; the detail step, `6_route.odb`, routes globally a third time) |
| `make build/tcc_top/7_final.gds` | the top's final views and GDS from the swap stage (`build/tcc_top/6_swap.odb`), which balances the partition clock pins and mends the last hold misses of the routed top by threshold-voltage swaps, without routing; `TOP_FINAL_FROM=6_eco` takes the ECO stage instead, whose routing does not finish in a session, and `TOP_FINAL_FROM=6_route` the routed database as it is |
| `make rc_correlation` | the per-layer wire resistance and capacitance that the top's global-route estimates use (`flow/tcc_top/layer_rc.tcl`), from the routed top's DEF and extraction (`RC_NOTE` names the run) |
| `make tcc_port_back` | the partition from synthesis to its routed, extracted database and GDS (`build/tcc_port/7_final.*`): after detailed routing, an ECO stage on the block's own extraction (`6_eco.odb`) and a swap stage (`6_swap.odb`) that mends the last setup, hold and clock-slew misses by threshold-voltage twins, without routing |
| `make abstract` | the partition's abstract LEF and its slow, typical and fast timing views, one corner a session, from the routed block (`PORT_VIEW_STAGE=3_place` takes the placement instead) |
| `make tcc_port`, `make tcc_top` | synthesis, floorplan with its power grid, placement and a static IR estimate |
| `make scan`, `make check_scan` | the partition's eight scan chains and the chain file (`build/tcc_port/scan_chains.txt`), with its check |
| `make check_sim`, `make check_sim_faults` | scan shift through every chain of the final netlists and, at the top, three captures by the test procedure with `rst_core_n` asserted steady at every partition pin; MBIST through the TAP on the top's netlist; the Icarus four-state reset check. The scan runs also hold every clock rise to the `scan_en` gap of the chain definitions. The fault targets show each failing on a broken copy, a moved reset or a clock rise inside the gap |
| `make check_flat`, `make check_flat_fault` | flat timing in `sta` of both levels' final netlists and SPEF, every mode at the slow and fast corners |
| `make check_targets`, `make check_targets_fault` | the targets that `signoff` does not measure, against `signoff/pending` |
| `make handoff`, `make check_handoff_sdc`, `make check_handoff_sdc_fault` | each level's hand-off folder (`build/handoff/LEVEL`: GDS, abstract LEF, Liberty at three corners, netlist, SPEF, one stand-alone SDC per mode and corner, chain file), read back; the SDC check compares worst slack per mode and corner in `sta` with the flow's SDCs (`HANDOFF_LEVELS=tcc_port` for the partition alone) |
| `make check_rdc`, `make check_rdc_synth`, `make check_rdc_fault` | the reset-domain check of `hresetn`'s assertion on the top's final (or synthesis) netlist: a flop that `hresetn` does not reset must not read `hresetn`, nor two or more flops that it resets |
| `make check_scan_enable`, `make check_scan_enable_fault` | `scan_en` timing at each level in shift and capture at SS on the final databases: every load on a timed path from the port, worst setup and hold slack |
| `make check_chains`, `make check_chains_fault` | the chain definition files from the final databases (`build/test/LEVEL_chains.txt`) checked against the final Verilog netlists |
| `make crossing_sources` | the partition's sign-off feed points at the crossings of the top's M7 straps with its M6 straps (`power.sources` in `signoff/tcc_port.common.toml`), from the routed partition's DEF |
| `make bump_sources` | the bump feed points for the top's sign-off (`power.sources` in `signoff/tcc_top.common.toml`), from the routed top's DEF |
| `signoff run signoff/tcc_port_mbist.toml --record` | the partition's sign-off with the parallel MBIST run as its power workload; the top's MBIST configuration reads this run |
| `signoff run signoff/tcc_top_mbist.toml --only power,ir --out DIR` | the top's drop in the parallel MBIST scenario |
| `python3 scripts/flow/drc_map.py build/tcc_top/6_route_drc.rpt-1.rpt` | the router's markers after a pass, by floorplan area, layer and rule |
| `make model`, `make model-faults` | the Murphi models, and their deliberately broken variants (not in CI) |

A stage is redone when the content of its inputs changes, not their dates.
Every OpenROAD stage runs through `scripts/flow/openroad.sh`, which sources
its script, so that a script edited while a stage runs cannot change that
run. A clean clone of `4e8d908` with an empty HOME ran `.ci/run` to `ci: 6
passed, 0 failed` in about 21 minutes, beside other runs on the machine.
Later commits change the README, the run records and `signoff/pending`
only.
