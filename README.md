# Sioule-TCC

Sioule-TCC is the TCP session conformance checker of a four-port 400GbE
protocol tester. Each port's partition, `tcc_port`, checks one parsed TCP
header a cycle against 16 maskable rules, with the state of 512 connections
in twelve register files, and passes it on with a verdict five cycles later.
The top, `tcc_top`, holds four copies of the partition, an AHB-Lite slave, an
error summary by rule and port, a 256-entry context log in two RAMs, and
production test: full scan, memory BIST on all 50 macros and an IEEE 1149.1
TAP. It is built in ASAP7 at a 900 MHz core clock.

<img src="doc/images/tcc_top_route.png" alt="tcc_top after detailed routing, run T17 (release 1.1)" width="160">

`doc/plan.rst` is the specification, with its floorplan, budgets and the
model-checking results. `doc/interface.rst` gives every port and register,
`doc/design_review.rst` the review of the plan, and `doc/integration.rst` the
notes for chip integration.

## Targets

Every target of the requirements against its measured figure, with the run
and commit that gave it. The partition is run J and the top run T17, both
built from release 1.1's RTL ("Release 1.1"); of release 1.2's RTL in this
tree the partition is signed off (run M) and the top is not built yet
("Status").

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 596 Mpps | 900 Mpps at both levels | sign-off bench, partition run J (`2f84c01`) and top run T17 (`9f03bb6`) |
| latency | at most 10 cycles | 5 at both levels | as above |
| March C- on every macro | at most 4,000 cycles | 1,282 (partition), 2,673 for all 50 through the TAP (top bench, `9f03bb6`) | as above |
| partition setup, every mode, SS | at least 0 | +1.3 ps | partition sign-off of run J, commit `8d97a94`, `runs/signoff.csv` |
| partition hold, every mode, FF | at least 0 | +0.07 ps | as above |
| partition clock slew, TT | at most 60 ps | 59.8 ps (`prev_desc_q[3]`) | as above |
| partition IR drop, fed at the top's M7 crossings | at most 0.5% | traffic 0.279% VDD, 0.254% VSS (66.5 mW); parallel MBIST 0.347% VDD, 0.338% VSS (73.7 mW) | `signoff/tcc_port.toml` and `signoff/tcc_port_mbist.toml` on run J |
| top setup, every mode, SS | at least 0 | +3.2 ps | sign-off of run T17, `9f03bb6` (SIGNOFF PASS), `runs/signoff.csv` |
| top hold, every mode | at least 0 | +2.1 ps (FF) | as above |
| top slew at every pin, SS | at most 320 ps | 277.8 ps (`u_tap.instruction_q[3]` RESETN) | as above |
| top clock slew, TT | at most 60 ps | 50.9 ps (`u_tap.u_sync_done.meta_q`) | as above |
| top IR drop, traffic | at most 1.9% | 0.64% VDD, 0.96% VSS (296.6 mW) | as above |
| top IR drop, parallel MBIST | at most 1.9% | 0.63% VDD, 0.88% VSS (317.6 mW) | `signoff run signoff/tcc_top_mbist.toml --only power,ir` on run T17 |
| top power, traffic | | 296.6 mW | sign-off of run T17, `9f03bb6` (SIGNOFF PASS), `runs/signoff.csv` |
| utilization at synthesis | 53% partition, 52% top strip | 54.32% partition (pending row `tcc_port.utilization`); 51.63% top strip | `make check_targets`, run J and run T17 |
| SLVT share | at most 32% | 16.12% partition; 7.33% top | as above |
| hold buffers | under 8% partition, 10% top | 6.28% partition; 14.60% top, **missed** (pending row `tcc_top.hold_buffer_share`) | as above |
| scan chains | 8 per level, within 2% | 571 to 572 flops, 0.18% (partition); 1,099 each, 0.00% (top) | as above |
| scan share of signal wirelength | under 3% | scan-only routed wire 3.68% partition, 10.03% top (both pending) | as above; attempts in `runs/2026-12-24-scan-ends-study.rst` and `runs/2026-12-24-top-scan-order-study.rst` |
| clock arrivals at registers | within 5% of the period of the mean | partition -29.7 to +40.6 ps SS, -27.1 to +42.3 ps FF; top `clk_core` -35.1 to +31.9 ps SS, -13.5 to +42.3 ps FF (sign-off `port_skew` in `capture` 35.1 ps SS, 30.4 ps TT, 42.3 ps FF), log macros' clock pins -14.5 to +5.7 ps | as above, extracted |
| partition clock pins at the top | within 10 ps | 2.2 ps apart at SS, 1.8 ps at FF | as above |
| top detailed routing time | about one hour | 1 h 12 min 10 s at 14 threads, 0 violations | run T17 |
| coverage | 90% lines and branches | 100% and 100% at both levels | sign-off coverage on `2f84c01` (partition) and `9f03bb6` (top, run T17) |
| mutants | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 at both levels | as above |

The sign-off figures of both levels (power, slack, areas) are in
`runs/signoff.csv`.

## Status

Release 1.1 is the last build signed off at both levels, and the targets
table gives its figures. The partition is run J: `signoff run
signoff/tcc_port.toml --record -j 4` and `signoff run
signoff/tcc_port_mbist.toml --record -j 4` both gave SIGNOFF PASS, 28
checks each (layout of `8d97a94`, sign-off configuration of `2f84c01`). The
top is run T17 on run J's views (clock stage of `86f3461`, swap stage of
`9f03bb6`): `signoff run signoff/tcc_top.toml --record -j 12` at `9f03bb6`
gave SIGNOFF PASS, 29 checks. Records: `runs/2026-12-25-mend-build.rst`
(partition), `runs/2026-12-26-top-run-t17.rst` (top), `runs/runs.csv`,
`runs/signoff.csv`.

Release 1.2 is in progress. Its RTL (the MBIST stop mend, `0ad50d9`) is
in this tree at both levels, so `make` no longer rebuilds release 1.1.
The partition is laid out on it as run M (layout of `da4367a`):
`signoff run signoff/tcc_port.toml --record -j 6` and `signoff run
signoff/tcc_port_mbist.toml --record -j 6` both give SIGNOFF PASS, 28
checks each. The top has not been rebuilt on it yet (run T18), so `make
signoff` has not been run to its end on release 1.2. Record:
`runs/2026-12-27-partition-run-m.rst` (run M), `runs/2026-12-26-mbist-stop-mend.rst`
(the RTL mend and its tests).

<img src="doc/images/tcc_port_route.png" alt="tcc_port after routing, run M (release 1.2)" width="480">

Closed in release 1.2 so far:

- `tcc_port`, run M: SIGNOFF PASS in traffic and in parallel MBIST. Setup
  +6.6 ps at SS, hold +2.6 ps at SS, +0.6 ps at TT and +1.1 ps at FF in
  every mode, clock slew 38.4 ps at TT, registers within 41.6 ps (SS), 33.9
  ps (TT) and 40.7 ps (FF) of the mean against 55.6 ps, drop 0.286% VDD and
  0.279% VSS at 66.6 mW in traffic and 0.347% and 0.367% at 74.0 mW in
  parallel MBIST, against 0.5%. Hold buffers 7.27% of cell area (ECO stage).
- The stages after the clock tree read the estimate or the extraction before
  the SDC, so the port budgets count from a register picked on the wires
  that the stage times (`f261634`); each logs that register and its
  distance from the mean (run M's ECO: 0.3 ps at SS, 0.2 ps at FF).
- The partition's global-route stage ends by giving each register whose
  clock pin reads over 55 ps at SS on its last routes a leaf of its own,
  driven from its leaf's input net and placed at those registers
  (`cdc0cb6`). The register files block M1 to M4, and a leaf net that
  reaches registers on a macro's far side goes round its end on M2 and M3.
  Run M: 2 leaves, 9 registers.
- MBIST stop. A clear of `bist_mode` (partition) or MODE (top) in the last
  cycles of a run raised DONE without the run's last compares. The engines
  no longer compare a read issued while the mode is 0, and the top loads the
  results from a start until DONE rises (`0ad50d9`). Tests, each failing on
  release 1.1 and passing on the mend: the partition bench's `mbist` run
  holds `bist_mode` 1,270 to 1,295 cycles after a start (`88a64b2`); the
  top bench's `tap` run carries a log macro coupling fault that only March
  C-'s last read finds and clears MODE at each core-cycle offset across the
  end of the run (`cb34aca`). Coverage 100% of lines and branches and
  mutants 30 of 30 and 20 of 20 at both levels.
- Cause of run T17's hold buffers (14.60% against 10%): its clock stage hung
  the log macros on its own new leaf delay buffers, and the first global
  route put them 37 ps after the registers' mean at FF, so 6,575 hold
  chains went into the write-data muxes of the macros' `wd_in` pins (about
  700 on run T16). Mend: the macros hang on a tree builder buffer through a
  repeater of their own, with delay buffers to their lead (`1381c47`), and
  the global-route setup repair takes out no buffer, which had stopped a
  session on RSZ-0074 (`3c4c30f`). Scratch runs through the second global
  route on the mended RTL's placement read 7.34%; the routed figure waits
  for run T18.
- The partition's clock stage judges its tree on a global route and keeps
  late leaves' paths while the rest of the tree waits (`32e5dc3`).
- CI: `.ci/run` on a clean clone of `cdc0cb6` with an empty HOME gave `ci:
  6 passed, 0 failed`; the commits after it change the ECO stage's pin list
  and the records.

Release 1.1, closed:

- `tcc_port`, run J: SIGNOFF PASS in traffic and in parallel MBIST, setup
  +1.3 ps at SS, hold +0.07 ps at FF, clock slew 59.8 ps at TT, drop fed at
  the top's M7 crossings 0.279% VDD and 0.254% VSS (66.5 mW) in traffic and
  0.347% and 0.338% (73.7 mW) in parallel MBIST, against 0.5%.
- `tcc_top`, run T17: SIGNOFF PASS. `clk_core` at the registers in
  `capture` within 35.1 ps of the mean at SS, 30.4 ps at TT and 42.3 ps at
  FF (55.6 ps allowed; run T16 read 125.9 ps), slack 90 of 90 with setup
  +3.2 ps at SS and hold +2.1 ps at FF, clock slew 50.9 ps at TT, IR 0.64%
  VDD and 0.96% VSS at 296.6 mW, DRC, LVS, gate-level simulation of the
  synthesized and final netlists, bench, coverage, mutants, crossings,
  equivalence. Parallel MBIST drop on the same views: 0.63% VDD, 0.88%
  VSS at 317.6 mW. Detailed routing: 0 violations in 1 h 12 min 10 s at 14 threads, from
  global routes with no overflow.
- The top's clock stage now balances leaves within each branch and against
  the registers' mean at both corners, keeps the paths of late leaves while
  the rest of the tree waits one buffer, and stops when a register lies
  outside the window on its estimate (`88b2ed0`, `86f3461`). The swap stage
  mends setup with SLVT twins before its hold swaps (`9f03bb6`).
- Own checks on run T17's final netlists: `make check_flat` (every mode,
  setup +3.2 ps at SS, hold +0.1 ps at FF), `make check_sim` (scan
  through every chain at both levels, three captures, MBIST through the TAP
  in 2,664 cycles from three start phases, reset X on RTL and netlist),
  `make check_chains`, `make check_rdc` (97 flops read one flop that `hresetn` resets, none
  two), `make check_scan_enable` (both levels, shift and capture, every
  load timed; the top's capture setup +4,876 ps), and `make check_targets`
  (three misses, all in `signoff/pending`, listed below).
- Hand-off: `make handoff check_handoff_sdc` for the top (run T17) and for
  the partition (run J): every mode and corner of the hand-off SDCs within
  0.1 ps of the flow's SDCs (the top's within 0.0005 ps; its LEF and
  Liberty read back). `make check_scan_sim_port` on run J's hand-off chain
  definitions.
- The top bench's two surviving control mutants (the log's clear window,
  the slave's write-data hold) are caught (`055d0f6`): 30 of 30 and 20 of
  20 at both levels.

Open:

- Release 1.2: the top on the mended RTL and run M's partition views (run
  T18) is not built, so the top of release 1.2 is not signed off, `make
  signoff` has not reached its end on it, and no own check, hand-off or
  parallel MBIST drop exists for it. Next: `make tcc_top_back` from the
  top's floorplan, then the top's sign-off, the own checks, and the
  README's targets, status and release notes brought to the new build.
- The top's hold buffers stay at release 1.1's 14.60% of cell area against
  10% (pending row `tcc_top.hold_buffer_share`) until run T18 measures the
  mend. Run T18's front end on run M's views (commit `5d6ff9e`, up to
  its second global route, not routed) reads 6.47% after the first and
  6.63% after the second global route, with setup +4.6 ps at SS and hold
  +1.6 ps at FF there; the log macros stand 63 and 84 ps ahead of the mean
  at SS.
- The partition's ECO stage routes its changes in one session and retries
  there after DRT-1231, which has not converged on any run; each pin that
  stopped it is routed afresh from the start (seven pins so far; run M's
  ECO met one, its scratch run another). A change of the ECO's inputs can
  meet a new one, which costs a run of the stage.
- The partition's final stage reads the functional SDC before its own
  extraction, so the hold line of its report counts from a register picked
  without wires: run M's report reads -6.4 ps at FF where sign-off reads
  +1.1 ps. The stage's databases and views do not depend on it.
- The MBIST stop test at the top fails on `tcc_test_ctrl.sv` of release 1.1
  but not on `tcc_log_bist.sv` alone, whose early DONE then carries the last
  compare's result, which the top allows. No test fails on that engine's
  half of the mend alone.
- Margins are thin: run M's hold at TT is +0.6 ps, and sign-off read its
  setup 3.0 ps worse than the swap stage (+6.6 against +9.6 ps at SS). In
  release 1.1, the top's setup is +3.2 ps at SS after three SLVT
  swaps on one log macro input, and hold +0.1 ps at FF in flat timing
  across both levels; the partition's setup +1.3 ps at SS, hold +0.07 ps at
  FF, clock slew 59.8 ps against 60 ps. Sign-off read run J's setup 5.1 ps
  worse than the swap stage's own timing, and `sta` on the hand-off SDCs
  reads -0.16 ps at SS in `mbist`; neither difference was traced.
- The `_37766_` branch (MBIST result registers across three channels and
  the strip) still extracts about 30 ps earlier than the clock stage's
  estimate at SS, now inside the window (-35.1 ps, run T17). On run T17
  the log macros' clock pins stand within 15 ps of the mean, not the 50 ps
  ahead that the clock stage aims for; `1381c47` changes how they are
  clocked, and the scratch runs put them 34 to 38 ps ahead at FF on the
  global routes.
- `signoff/pending`: the partition's utilization at synthesis is 54.32%
  against 53% within 1 point, since the mend added logic and the outline is
  frozen; scan-only routed wire is 3.68% of the partition's signal wire
  (run J) and 10.03% of the top's (run T17) against 3%.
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
  (it happened once, and LVS failed on a swapped cell until the GDS was
  streamed again).

## Release 1.1

Release 1.1 is the mend of release 1.0 that the defects below called for,
laid out once at both levels: the partition as run J and the top as run T17
(`runs/2026-12-25-mend-build.rst`, `runs/2026-12-26-top-run-t17.rst`).
The partition gives SIGNOFF PASS in both configurations and the top SIGNOFF
PASS.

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
  captures with DONE 1 carried changed results). Before the first run the
  fail and row bits hold whatever their flops start with, so `test=tap`
  checks DONE alone after reset (`15cb540`; the gate-level runs of
  sign-off found the earlier check too strict).
- The partition's drop is measured where the chip feeds it, at the 270 VDD
  and 304 VSS crossings of the top's M7 straps (`power.sources` in
  `signoff/tcc_port.common.toml`, written by `make crossing_sources`). The
  partition's M6 straps are 0.576 um wide instead of 0.288 um (`8309c97`):
  release 1.0's grid read 0.502% VDD in parallel MBIST at the crossings
  (run B, `runs/2026-12-25-partition-grid-study.rst`).
- `scan_en` is timed in `shift` and `capture` at both levels, and the gap
  between a change of `scan_en` and the next clock edge is in the test
  procedure and the chain definitions (`a0bc058`, `52cfffc`). In `capture`
  its paths into `hclk` and `tck` registers have the same nine core periods
  as those into `clk_core` registers, since no clock pulses sooner after a
  change (`15cb540`). Tests: `make
  check_scan_enable`, which fails on release 1.0's constraints with every
  load untimed, and the scan simulation's gap assertion, each with its
  fault target.

Flow changes of the same build: hold repair in the partition with the
kit's delay cells under a 30 ps setup limit at the clock stage, the reset's
capture budget and a 20 ps setup margin at the partition's global route, a
threshold-voltage swap stage after the partition's ECO, and the ECO puts
`scan_en`'s input buffer back where the repairs took it out (`8309c97`,
`db591ca`, `2f84c01`, `8d97a94`). At the top, the second and third
global-route sessions go on below 20 tracks of overflow, where the first
must leave none (`8d4639a`; run T17's sessions left none), the swap stage
gives the buffers of a hold miss's launch clock their RVT twins (`3ceccd9`)
and mends setup with SLVT twins first (`9f03bb6`), and the clock stage
holds every `clk_core` register within the sign-off window on its own
estimate (`88b2ed0`, `86f3461`; run T16 failed sign-off on that window).
`check_rdc` models
the scan flops as the multiplexer that their Liberty function equals, so
that a scan link with `scan_en` held at 0 no longer counts as a read
(`7a02a9c`). No ECO or metal-change script of release 1.0 is needed by this
layout; none was written for it.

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
| `make signoff` | both levels built, then `signoff run --record` on the partition, its parallel MBIST configuration and the top, and the top's drop in the parallel MBIST scenario (`SIGNOFF_CORES`, default 12); from empty, building took 2 h 47 min at `cda5dfc`, and that run stopped at the partition's sign-off; not run to its end on release 1.1 or 1.2 |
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
| `make check_rdc`, `make check_rdc_synth`, `make check_rdc_fault` | the reset-domain check of `hresetn`'s assertion on the top's final (or synthesis) netlist: a flop that `hresetn` does not reset must not read `hresetn`, nor two or more flops that it resets; scan flops are modelled as the multiplexer that their Liberty function equals, with `scan_en` held at 0 |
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
run. A clean clone of `66a2808` with an empty HOME ran `.ci/run` to `ci: 6
passed, 0 failed` in about 21 minutes. Later commits change the README and
the integration notes only.
