# Sioule-TCC

Sioule-TCC is the TCP session conformance checker of a four-port 400GbE
protocol tester. Each port's partition, `tcc_port`, checks one parsed TCP
header a cycle against 16 maskable rules, with the state of 512 connections
in twelve register files, and passes it on with a verdict five cycles later.
The top, `tcc_top`, holds four copies of the partition, an AHB-Lite slave, an
error summary by rule and port, a 256-entry context log in two RAMs, and
production test: full scan, memory BIST on all 50 macros and an IEEE 1149.1
TAP. It is built in ASAP7 at a 900 MHz core clock.

<img src="doc/images/tcc_top_route.png" alt="tcc_top after detailed routing, run T13" width="160">

`doc/plan.rst` is the specification, with its floorplan, budgets and the
model-checking results. `doc/interface.rst` gives every port and register,
`doc/design_review.rst` the review of the plan, and `doc/integration.rst` the
notes for chip integration.

## Targets

Every target of the requirements against its measured figure, with the run
and commit that gave it.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 596 Mpps | 900 Mpps at both levels | sign-off bench, each level, run T13 and run E |
| latency | at most 10 cycles | 5 at both levels | as above |
| March C- on every macro | at most 4,000 cycles | 1,282 (partition), 2,673 for all 50 through the TAP (2,664 on the final netlist, `make check_sim`) | as above |
| partition setup, every mode, SS | at least 0 | +2.0 ps | partition sign-off, run E (rebuilt at `5b78842`), `runs/signoff.csv`; `--release` PASS on the release 1.0 build |
| partition hold, every mode, FF | at least 0 | +1.4 ps | as above |
| top setup, every mode, SS | at least 0 | +5.3 ps (mbist +30.1 ps, shift +533.7 ps); flat timing +5.3 ps | top sign-off, run T13 (layout `13e151e`, swap stage `2005839`), `runs/signoff.csv`; flat: `make check_flat` on run T13 |
| top hold, every mode | at least 0 | +5.6 ps SS, +1.2 ps TT, +5.6 ps FF (shift +5.3 ps FF); flat timing +1.4 ps FF | as above |
| top slew at every pin, SS | at most 320 ps | none over (worst 242.5 ps) | as above |
| top clock slew, TT | at most 60 ps | 55.8 ps at most (`u_log.g_buffer[1].u_buffer.in_data_q[71]`) | as above |
| top IR drop, traffic | at most 1.9% | 0.60% VDD, 0.96% VSS, fed at the bumps (292.3 mW) | as above |
| top IR drop, parallel MBIST | at most 1.9% | 0.59% VDD, 1.05% VSS (316.0 mW) | `signoff run signoff/tcc_top_mbist.toml --only power,ir` on run T13's final views |
| partition IR drop, traffic and parallel MBIST | at most 0.5% | traffic 0.29% VDD, 0.30% VSS (65.6 mW); MBIST 0.29% VDD, 0.32% VSS (73.7 mW) | `signoff/tcc_port.toml` and `signoff/tcc_port_mbist.toml` on run E (figures of commit `80cef44`; the rebuild at `5b78842` passed both again with the same power) |
| top power, traffic | | 292.3 mW at TT, 279.4 mW of it the partitions and macros | top sign-off, run T13 |
| utilization at synthesis | 53% partition, 52% top strip | 53.2%, 51.7% | `make check_targets`, run E and run T13 |
| SLVT share | at most 32% | 12.45% partition, 6.68% top | as above |
| hold buffers | under 8% partition, 10% top | 7.85%, 7.92% | as above |
| scan chains | 8 per level, within 2% | 571 to 572 flops, 0.18% (partition); 1,091 to 1,092, 0.09% (top) | as above |
| scan share of signal wirelength | under 3% | scan-only routed wire 4.04% partition, 9.98% top (pending); by half perimeter 4.92%, 10.78% | as above; attempts in `runs/2026-12-24-scan-ends-study.rst` and `runs/2026-12-24-top-scan-order-study.rst` |
| clock arrivals at registers | within 5% of the period of the mean | partition -18.0 to +44.4 ps; top clk_core -54.5 to +36.9 ps SS, -24.1 to +47.8 ps FF, insertion 504.7 ps | as above, extracted |
| macro clock pins | 55 ps of hold at every corner | register files -17.9 to +18.3 ps, log macros -47.3 to -10.7 ps from the mean | as above |
| partition clock pins at the top | within 10 ps | 2.2 ps SS, 4.1 ps FF | as above |
| top detailed routing time | about one hour | 56 min 33 s at fourteen threads (run T12: 1 h 15 min 03 s) | run T13 |
| coverage | 90% lines and branches | 100% and 100% at both levels | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | partition 30 of 30 and 20 of 20 (run E), top 30 of 30 and 20 of 20 (commit `107ce20`) | sign-off mutants |

The top's sign-off figures (power, slack, areas) are in `runs/signoff.csv`.


## Status

Both levels are routed, with GDS, and both give **SIGNOFF PASS** on the
partition views corrected at `b623eb3`. The top is run T13 (layout of
commit `13e151e`, swap stage of `2005839`): `signoff run
signoff/tcc_top.toml --record -j 12` gave SIGNOFF PASS, 29 checks. The
partition is run E's block, SIGNOFF PASS with its parallel MBIST
configuration too. Flat timing across both levels, the scan and MBIST
simulations and the targets pass on run T13's final netlists. Release 1.0
is made from this build: `--release` gives SIGNOFF PASS at both levels
(section "Release 1.0").
Records: `runs/2026-12-24-top-run-t12.rst` (runs T12 and T13),
`runs/runs.csv`, `runs/signoff.csv`. The RTL is frozen at `24cdf9b`
(`doc/plan.rst`, "RTL freeze").

`make signoff` was run once from an empty build folder on a clean clone of
`cda5dfc` (`runs/2026-12-24-make-signoff-timed.rst`). It built both levels
in 2 h 47 min 32 s, then stopped at the partition's sign-off: SIGNOFF FAIL
on slew (13 pins, worst 349.4 ps at SS) and hold (-0.055 ps at FF). The
build does not repeat exactly, because OpenROAD's `optimize_mirroring`
varies from run to run, and this draw of the partition (run F) found that
the ECO stage left no slew or hold margin. With the ECO stage of `a81266d`,
run F's partition gives SIGNOFF PASS (29 checks, setup +2.6 ps, hold
+0.7 ps), and so does run E's routed block (setup +2.9 ps, hold +1.3 ps). The top that `make signoff` built on run F's first views (run
T14) passes every check of its own (setup +9.6 ps, hold +0.6 ps at FF); only
`levels`, which reads the partition's report, failed. A passing `make
signoff` has not been timed.

<img src="doc/images/tcc_port_route.png" alt="tcc_port after routing" width="480">

Closed:

- `tcc_port` from synthesis to GDS: SIGNOFF PASS (29 checks with
  `--release`), setup +2.0 ps, hold +1.4 ps, 65.6 mW; the parallel MBIST
  configuration (`signoff/tcc_port_mbist.toml`) also passes, 73.7 mW.
- `tcc_top`, run T13: SIGNOFF PASS, setup +5.3 ps at SS, hold +5.6 ps at
  SS, +1.2 ps at TT and +5.6 ps at FF in every mode, no pin over the slew
  limit (worst 242.5 ps at SS), clock slew at most 55.8 ps at TT, DRC and
  LVS clean, drop 0.60% VDD and 0.96% VSS fed at the bumps (292.3 mW), and
  0.59% and 1.05% in parallel MBIST (316.0 mW).
- The partition views (`b623eb3`): `write_timing_model` gave the input
  checks at an ideal edge without the clock-gating checks and one
  clock-to-output table per corner. They are measured again from the
  derated timing, and the top was rebuilt on them; `make check_flat` now
  passes in every mode (setup +5.3 ps at SS, hold +1.4 ps at FF), where it
  failed on run T10 (-5.3 and -7.1 ps).
- Hold buffers at the top: 7.92% of cell area against 10% (run T11 with
  `BUFx2` alone: 10.59%). Hold repair now inserts the kit's delay cells
  `HB1xp67` to `HB4xp67`, one call per cell from the largest, each to the
  margin less the next smaller cell's delay (`7a2f595`). The first
  global-route session took 387 to 483 s instead of about 30 minutes.
- Run T12's three misses, each fixed at its cause and seen passing on run
  T13: one pin at 343 ps against 320 ps, whose 139 um channel run the
  detail step's global route moved from M5 to M3 (slew is now repaired with
  M5 taken as M3 and M6 as M4, `13e151e`); hold at TT from `tap_tms`
  (-5.7 ps), since the swap stage timed SS and FF only; and `clk_core`
  registers 56.7 ps before the mean against 55.6 ps (the swap stage now
  loads TT and gives early or late leaf buffers their VT twins,
  `2005839`).
- Partition clock pins at the top: 2.2 ps apart at SS and 4.1 ps at FF;
  the second global-route session balances them again on its own routes.
- Top mutant 16 is caught (`107ce20`); the top's mutants are 30 of 30 and
  20 of 20.
- Own checks on run T13's final netlists: `make check_sim` (scan shift
  through every chain at both levels, three captures, MBIST through the TAP
  in 2,664 cycles, four-state reset on RTL and netlist), `make
  check_targets` against `signoff/pending`, `make check_flat`, `make check_chains`, and `make handoff` with `make
  check_handoff_sdc` (every mode and corner of both levels within 0.0005 ps
  of the flow's SDCs) pass.
- Hand-off (`534ab28`): one SDC per mode at SS, TT and FF. The SDC check
  used to take the first path group's worst slack, not the worst over all
  groups (the top's `func` setup at SS read +307.1 ps, from the `scan_out`
  group). It now takes the least over every group and gives sign-off's
  figures (+5.35 ps). On run T13's views every mode and corner of both
  levels agrees within 0.0005 ps, and the fault case still fails.
- The scan shift simulation reads the hand-off chain definitions
  (`a18390d`). It checks every listed cell, its clock and edge, LOAD and
  UNLOAD after three loads, and the procedure and waveforms against the
  netlist, and fails on any line it does not read. It passes on run T13's
  final netlists at both levels, and a new fault target fails on broken
  definitions.
- The swap stage reports each corner's paths under that corner's own TAP
  reference, and the final stage names the database it reads (`cda5dfc`).
- The top's detailed routing took 56 min 33 s at fourteen threads on run
  T13 (1 h 15 min on run T12, with the same first pass; the difference was
  not traced).

Open:

- `signoff/pending`: scan-only routed wire is 4.04% of the partition's
  signal wire (run E) and 9.98% of the top's (run T13) against 3%. Three
  attempts were weighed (`runs/2026-12-24-scan-ends-study.rst`): chain ends
  by region in the partition and links across the channels gain 0.2 and
  0.4 points at placement and were not taken further; the top's chains by
  placement alone (run T2) exceed the hold-buffer budget. A fourth
  (`runs/2026-12-24-top-scan-order-study.rst`, scan stage only) keeps each
  clock gate's flops whole on one chain: 8.96% to 7.16% of half perimeter
  on run T13's placement, not routed. The log buffers' beat registers sit
  bit by bit across twelve gate groups a port, so no order of the top's
  flops reaches 3% on that placement.
- The ECO stage still does not finish its routing (runs T7 and T8); the top
  is closed by threshold-voltage swaps, without routing.
- `make signoff` from an empty build folder (`cda5dfc`) built both levels
  in 2 h 47 min 32 s and failed at the partition's sign-off (slew and
  hold). The ECO stage is fixed (`a81266d`) and passes on that partition,
  but `make signoff` has not been run again from empty at that commit, so
  no passing time exists.
- Builds do not repeat: `optimize_mirroring` gives a different result from
  one run to the next on the same input (five runs of the partition's clock
  stage gave four databases, also with address randomisation off and with
  one thread). Run E and run T13 were one draw; `make` rebuilds a close
  variant, not the same layout.
- Weaknesses: margins are thin (top hold +1.2 ps at TT on `tap_tms`,
  setup +5.3 ps at SS; clock slew 55.8 ps against 60 ps at TT; partition
  setup +2.0 ps and hold +1.4 ps, hold buffers 7.85% against 8%); the
  flow's own SDCs source `/opt/signoff/sdc.tcl` (`at_mean_arrival`; the
  hand-off SDCs resolve it to numbers); the scan capture procedure pulses only `clk_core`, so paths into `hclk`
  and `tck` registers are not captured (`doc/test.rst`); the `trst_n` case
  does not prove the instruction register's asynchronous reset, since
  Test-Logic-Reset reloads IDCODE on the next edge; the hand-off has one
  SPEF for every corner, since the kit has one set of extraction rules; the
  scan simulation bench parses an indented `#   ` line as a comment; the top's layer figures for the global-route estimate come from one
  routed run (T8) and are not refreshed by `make` (`make rc_correlation`);
  the register-file model's clock check sees only its own two clocks, so it
  misses a shift of both gates of a bank together; the top's DRC at
  sign-off samples 177 of 882 windows.

## Release 1.0

Release 1.0 is the block as built from commit `2005839`: the RTL frozen at
`24cdf9b`, the partition `tcc_port` from run E's routed block with its
views of `b623eb3`, and the top `tcc_top` from run T13 (layout of
`13e151e`, swap stage of `2005839`). Its records and these notes are in
the commit that follows that build (`runs/2026-12-24-top-run-t12.rst`,
`runs/signoff.csv`).

It contains, per level, `make handoff` (`build/handoff/LEVEL`): GDS,
abstract LEF, Liberty at the slow, typical and fast corners, the final
netlist, SPEF, one stand-alone SDC per mode and corner, the scan-chain
definitions and the TAP or test-port table ("Production test").

Sign-off verdicts as printed, on that build:

    signoff run signoff/tcc_top.toml --release
    SIGNOFF PASS tcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff run signoff/tcc_port.toml --release
    SIGNOFF PASS tcc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/tcc_port_mbist.toml --release
    SIGNOFF PASS tcc_port_mbist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and `signoff run signoff/tcc_top.toml --record` before them: SIGNOFF PASS
tcc_top: 29 passed. Own checks on the same netlists: `make check_flat`,
`make check_sim`, `make check_targets`, `make check_chains` and `make
check_handoff_sdc` pass.

Open rows: `scan_wirelength_share` in `signoff/pending` (the project's own
row; scan-only routed wire 4.04% and 9.98% against 3%, three attempts
weighed). Not done for this release: a passing `make signoff` from an
empty build folder (the one run, at `cda5dfc`, failed at the partition's
sign-off on another draw of the layout, since the build does not repeat);
the top ECO stage's routing. From `a81266d` on, the partition's ECO stage
differs from the one that made run E, so `make` does not rebuild the
release's partition. The weaknesses listed under "Open"
above apply to it.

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
| `make signoff` | both levels built, then `signoff run --record` on the partition, its parallel MBIST configuration and the top, and the top's drop in the parallel MBIST scenario (`SIGNOFF_CORES`, default 12); from empty, building took 2 h 47 min at `cda5dfc`, and that run stopped at the partition's sign-off |
| `make build/tcc_top/6_slew.odb` | the top's second global route: hold, then slew and setup, repaired again on the routes that detailed routing follows (the first, `6_global.odb`, repairs after the clock tree; the detail step, `6_route.odb`, routes globally a third time) |
| `make build/tcc_top/7_final.gds` | the top's final views and GDS from the swap stage (`build/tcc_top/6_swap.odb`), which balances the partition clock pins and mends the last hold misses of the routed top by threshold-voltage swaps, without routing; `TOP_FINAL_FROM=6_eco` takes the ECO stage instead, whose routing does not finish in a session, and `TOP_FINAL_FROM=6_route` the routed database as it is |
| `make rc_correlation` | the per-layer wire resistance and capacitance that the top's global-route estimates use (`flow/tcc_top/layer_rc.tcl`), from the routed top's DEF and extraction (`RC_NOTE` names the run) |
| `make tcc_port_back` | the partition from synthesis to its routed, extracted database and GDS (`build/tcc_port/7_final.*`) |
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
run. A clean clone of the release-notes commit `0b90365` with an empty HOME
ran `.ci/run` to `ci: 6 passed, 0 failed` in about 20 minutes, started
beside a sign-off run (alone, on `e8b1b4b`: 9 min 50 s). Later commits
change the README only.
