# Sioule-TCC

Sioule-TCC is the TCP session conformance checker of a four-port 400GbE
protocol tester. Each port's partition, `tcc_port`, checks one parsed TCP
header a cycle against 16 maskable rules, with the state of 512 connections
in twelve register files, and passes it on with a verdict five cycles later.
The top, `tcc_top`, holds four copies of the partition, an AHB-Lite slave, an
error summary by rule and port, a 256-entry context log in two RAMs, and
production test: full scan, memory BIST on all 50 macros and an IEEE 1149.1
TAP. It is built in ASAP7 at a 900 MHz core clock.

<img src="doc/images/tcc_top_route.png" alt="tcc_top after detailed routing, run T20 (release 1.2)" width="160">

`doc/plan.rst` is the specification, with its floorplan, budgets and the
model-checking results. `doc/interface.rst` gives every port and register,
`doc/design_review.rst` the review of the plan, and `doc/integration.rst` the
notes for chip integration.

## Targets

Every target of the requirements against its measured figure, with the run
that gave it. Both levels are release 1.2, as `make signoff` built them
from an empty build folder at `a950e1f`: the partition is run M (its
layout of `da4367a`, repeated byte for byte) and the top run T20 (on run
M's views).

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 596 Mpps | 900 Mpps at both levels | sign-off bench, runs M and T20 |
| latency | at most 10 cycles | 5 at both levels | as above |
| March C- on every macro | at most 4,000 cycles | 1,282 (partition), 2,673 for all 50 through the TAP (top) | as above |
| partition setup, every mode, SS | at least 0 | +6.6 ps | sign-off of run M |
| partition hold, every mode | at least 0 | +0.6 ps (TT), +1.1 ps (FF), +2.6 ps (SS) | as above |
| partition clock slew, TT | at most 60 ps | 38.4 ps (`u_queue.entry_q[779]`) | as above |
| partition IR drop, fed at the top's M7 crossings | at most 0.5% | traffic 0.286% VDD, 0.279% VSS (66.6 mW); parallel MBIST 0.347% VDD, 0.367% VSS (74.0 mW) | `signoff/tcc_port.toml` and `signoff/tcc_port_mbist.toml` on run M |
| top setup, every mode, SS | at least 0 | +15.6 ps | sign-off of run T20 |
| top hold, every mode | at least 0 | +5.9 ps (FF), +10.6 ps (SS), +15.4 ps (TT) | as above |
| top slew at every pin, SS | at most 320 ps | 312.1 ps (`place6619/A`) | as above |
| top clock slew, TT | at most 60 ps | 41.8 ps (`u_tap.state_q[1]`) | as above |
| top IR drop, traffic | at most 1.9% | 0.63% VDD, 0.96% VSS (296.2 mW) | as above |
| top IR drop, parallel MBIST | at most 1.9% | 0.64% VDD, 0.88% VSS (317.9 mW) | `signoff run signoff/tcc_top_mbist.toml --only power,ir` on run T20 |
| top power, traffic | | 296.2 mW | sign-off of run T20 |
| utilization at synthesis | 53% partition, 52% top strip | 54.33% partition (**missed**, pending row `tcc_port.utilization`); 51.98% top strip | `make check_targets` on runs M and T20 |
| SLVT share | at most 32% | 13.51% partition; 6.97% top | as above |
| hold buffers | under 8% partition, 10% top | 7.27% partition; 6.86% top | as above |
| scan chains | 8 per level, within 2% | 571 to 572 flops, 0.18% (partition); 1,099 each, 0.00% (top) | as above |
| scan share of signal wirelength | under 3% | scan-only routed wire 3.86% partition, 10.21% top (**missed**, pending row `scan_wirelength_share`) | as above; attempts in `runs/2026-12-24-scan-ends-study.rst` and `runs/2026-12-24-top-scan-order-study.rst` |
| clock arrivals at registers | within 5% of the period of the mean | partition -41.6 to +31.2 ps SS, -34.3 to +40.7 ps FF; top `clk_core` -19.9 to +33.7 ps SS, -16.2 to +30.2 ps FF (sign-off `port_skew` in `capture` 33.7 ps SS, 27.8 ps TT, 30.2 ps FF); log macros' clock pins -30.5 to -27.5 ps SS, -16.5 to -16.4 ps FF | as above, extracted |
| partition clock pins at the top | within 10 ps | 2.4 ps apart at SS, 5.0 ps at FF | as above |
| top detailed routing time | about one hour | 1 h 0 min 45 s at 14 threads, 0 violations (runs T18 and T19, beside other work: 1 h 19 min 25 s and 1 h 25 min 21 s) | run T20 |
| coverage | 90% lines and branches | 100% and 100% at both levels | sign-off of runs M and T20 |
| mutants | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 at both levels | as above |

The sign-off figures of both levels (power, slack, areas) are in
`runs/signoff.csv`, written by the sign-off runs named in "Status".

## Status

Release 1.2 is signed off at both levels: the partition as run M and the
top as run T20. `make -j 3 signoff` ran from an empty build folder to its
end in 3 h 07 min, in a clone of this repository outside the project's
folder whose checkout was moved from `db15b45` to `a950e1f` as the
partition's detailed routing began (the commits between change only the
netlist reset check and the top's global-route and final stages, which had
not started). All four steps passed: `signoff/tcc_port.toml` and
`signoff/tcc_port_mbist.toml` SIGNOFF PASS with 27 checks each,
`signoff/tcc_top.toml` SIGNOFF PASS with 28, and the top's drop in the
parallel MBIST scenario (`--only power,ir`). The one check fewer than in
the project's folder is `lock`, which finds no lock from that folder;
`signoff lock` in the project's folder gives LOCK PASS on the same
committed limits. The partition's final views repeated run M's byte for
byte (netlist, DEF, LEF, timing views; SPEFs but for their date line); the top differs
from run T19 in a few cells (its placement database differs in bytes).
That folder then became the project checkout's build folder, where
`make signoff` at `a950e1f` found every stage up to date and ran the four
steps again with `lock`: SIGNOFF PASS with 28, 28 and 29 checks and the
MBIST drop passed, with the same figures. Records:
`runs/2026-12-27-release-1.2-rebuild.rst` (the rebuild, run T20, and the
two mends that came with it), `runs/2026-12-27-partition-run-m.rst`
(partition), `runs/2026-12-27-top-run-t19.rst` (top, runs T18 and T19),
`runs/2026-12-26-mbist-stop-mend.rst` (the RTL mend and its tests),
`runs/runs.csv`, `runs/signoff.csv`.

<img src="doc/images/tcc_port_route.png" alt="tcc_port after routing, run M (release 1.2)" width="480">

Own checks on the final netlists of runs M and T20, in the rebuilt build folder:

- `make check_targets`: both levels pass, with the two misses of
  `signoff/pending` (below). The top's hold buffers are 6.86% of its cell
  area (6,946 cells, 412.2 um2), so the row `tcc_top.hold_buffer_share`
  is gone; `clk_core` registers -19.9 to +33.7 ps from the mean at SS and
  -16.2 to +30.2 ps at FF, log macros' clock pins -30.5 to -27.5 ps at SS
  and -16.5 to -16.4 ps at FF, partition clock pins 2.4 ps apart at SS and
  5.0 ps at FF.
- `make check_flat` (every mode at SS and FF across both levels): setup
  +14.8 ps at SS, hold +2.7 ps at SS and +1.1 ps at FF.
- `make check_sim`: scan through every chain of both levels with three
  captures (13,644 shift cycles at the top), MBIST through the TAP in 2,664
  cycles from three start phases, and the four-state reset check on the
  RTL and on the netlists pass. In the netlist run the reset of one
  register, `u_ahb_slave.start_q`, is taken from a proof: synthesis folds
  `hresetn` into its hold mux, and its D input reads the flop's own output
  twice, so it is 0 under reset for either value while four-state
  simulation reads X, and without the proof `ahb_hreadyout` and `ahb_hresp`
  read X after the bench's first core-register read. Yosys's `sat` proves
  on the top's netlist that D is 0 whenever `hresetn` is low, for every
  value of every flop, latch, memory and partition output, before the
  bench drives it (`tb/gate/reset_x_resolve.txt` gives the reason).
- `make check_chains`, `make check_rdc` (96 flops read one flop that
  `hresetn` resets, none two) and `make check_scan_enable` (every load of
  both levels timed for setup in shift and capture; in capture the top's
  552 loads at `hclk` and `tck` registers have no hold check, since those
  clocks do not pulse there) pass.
- Hand-off: `make handoff check_handoff_sdc` for the partition (run M) and
  the top (run T20): every mode and corner of the hand-off SDCs within 0.1
  ps of the flow's SDCs (the top's within 0.0005 ps), LEF, Liberty and GDS
  read back. `make check_scan_sim_port` passes on run M's hand-off chain
  definitions.

Open:

- `signoff/pending` holds two misses of the project's own targets: the
  partition's utilization at synthesis is 54.33% against 53% within 1
  point, since the mend of release 1.1 added logic and the outline is
  frozen; scan-only routed wire is 3.86% of the partition's signal wire
  and 10.21% of the top's against 3%.
- Margins are thin: the partition's hold is +0.6 ps at TT, and sign-off
  read its setup 3.0 ps worse than the swap stage (+6.6 against +9.6 ps at
  SS). `sta` on the hand-off SDCs reads the partition's `mbist` setup at SS
  as +3.6 ps where sign-off reads +6.6 ps; the difference was not traced.
- The partition's ECO stage routes its changes in one session and retries
  there after DRT-1231, which has not converged on any run; each pin that
  stopped it is routed afresh from the start (seven pins). A change of the
  ECO's inputs can meet a new one, which costs a run of the stage.
- The partition's final stage reads the functional SDC before its own
  extraction, so the hold line of its report counts from a register picked
  without wires: run M's report reads -6.4 ps at FF where sign-off reads
  +1.1 ps. The stage's databases and views do not depend on it.
- The top's ECO stage (`flow/tcc_top/eco.tcl`) is outside the build, since
  its routing did not finish in a session on runs T7 and T8 (`80cef44`,
  `c6f1fa9`); the top's final views come from the swap stage. It has not
  been run on release 1.1 or 1.2.
- The four-state netlist reset check takes the resets it lists in
  `tb/gate/reset_x_resolve.txt` from proofs. Another synthesis can give
  the same pessimism at another register; the check then reads X and fails
  until that register is traced and listed with its proof.
- The MBIST stop test at the top fails on `tcc_test_ctrl.sv` of release 1.1
  but not on `tcc_log_bist.sv` alone, whose early DONE then carries the last
  compare's result, which the top allows. No test fails on that engine's
  half of the mend alone.
- Builds do not repeat exactly at the top. From an empty build folder the
  partition's final views repeated run M's byte for byte, but the top's placement database
  differed from run T19's in its bytes, and the layout that followed (run
  T20) differs in a few cells: hold repair 4,992 and 444 cells against
  4,994 and 441, setup the same, hold +5.9 against +5.3 ps at FF. The
  cause was not traced.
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

## Release 1.2

Release 1.2 mends the MBIST stop of release 1.1 and lays out both levels
again. Change of the RTL, with its tests, each failing on release 1.1 and
passing on 1.2:

- MBIST stop. A clear of `bist_mode` (partition) or MODE (top) in the last
  cycles of a run raised DONE without the run's last compares. The engines
  no longer compare a read issued while the mode is 0, and the top loads the
  results from a start until DONE rises (`0ad50d9`). Tests: the partition
  bench's `mbist` run holds `bist_mode` 1,270 to 1,295 cycles after a start
  (`88a64b2`); the top bench's `tap` run carries a log macro coupling fault
  that only March C-'s last read finds and clears MODE at each core-cycle
  offset across the end of the run (`cb34aca`).

Changes of the flow, each with the check that failed before it:

- The stages after the clock tree read the estimate or the extraction
  before the SDC, so that the port budgets count from a register picked on
  the wires that the stage times, and each logs that register (`f261634`;
  sign-off's hold at `scan_in[3]` on partition run L).
- The partition's global-route stage gives each register whose clock pin
  reads over 55 ps at SS on its last routes a leaf of its own, driven from
  its leaf's input net and placed at those registers (`cdc0cb6`; sign-off's
  clock slew at `prev_desc_q[72]` on run L). The partition's clock stage
  judges its tree on a global route of its own and keeps late leaves' paths
  while the rest of the tree waits (`32e5dc3`; sign-off's port skew on run
  K). The ECO stage routes four more pins afresh (`7dae862`, `9ede711`,
  `da4367a`).
- The top's clock stage hangs the log macros on a tree builder buffer
  through a repeater of their own, with delay buffers up to a lead over the
  registers' mean, and the global-route repair takes out no buffer
  (`1381c47`, `3c4c30f`; release 1.1's top had 14.60% hold buffers, `make
  check_targets`). The first global-route session then puts delay buffers
  ahead of each log macro's clock buffer so that the macro stands 40 ps
  ahead of the mean at SS on its routes (`a552302`; run T18 had the macros
  at -56.0 and -77.5 ps at SS, outside the 55.6 ps window, `make
  check_targets`). That session joins the new buffers' supply pins before
  it marks them dont_touch, since `global_connect` skips dont_touch cells,
  and the final stage stops if any supply pin is on no net (`a950e1f`;
  sign-off's grid and ir failed on run T19's final views before `0e8d42f`,
  which tied them in the final stage).
- The four-state reset check on the netlists takes the reset of
  `u_ahb_slave.start_q` from a proof (`7dd1082`; the check failed on
  release 1.2's netlists before it).

No ECO or metal-change script is applied to either layout. The top's ECO
stage stays in the tree outside the build ("Status").

## Release 1.1

Release 1.1 is the mend of release 1.0 that the defects below called for,
laid out once at both levels as partition run J and top run T17, both
signed off (`runs/2026-12-25-mend-build.rst`,
`runs/2026-12-26-top-run-t17.rst`). Changes from release 1.0, each with a
test in the project's own benches that fails on release 1.0 and passes on
1.1:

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
| `make signoff` | both levels built, then `signoff run --record` on the partition, its parallel MBIST configuration and the top, and the top's drop in the parallel MBIST scenario (`SIGNOFF_CORES`, default 12); run to its end at `e2a933c` (run T18) and at `a552302` (run T19, before the final stage's supply mend); not timed from an empty build folder on release 1.2 |
| `make build/tcc_top/6_slew.odb` | the top's second global route: hold, then slew and setup, repaired again on the routes that detailed routing follows (the first, `6_global.odb`, repairs after the clock tree; the detail step, `6_route.odb`, routes globally a third time) |
| `make build/tcc_top/7_final.gds` | the top's final views and GDS from the swap stage (`build/tcc_top/6_swap.odb`), which balances the partition clock pins and mends the last hold misses of the routed top by threshold-voltage swaps, without routing; `TOP_FINAL_FROM=6_eco` takes the ECO stage instead, whose routing does not finish in a session, and `TOP_FINAL_FROM=6_route` the routed database as it is |
| `make rc_correlation` | the per-layer wire resistance and capacitance that the top's global-route estimates use (`flow/tcc_top/layer_rc.tcl`), from the routed top's DEF and extraction (`RC_NOTE` names the run) |
| `make tcc_port_back` | the partition from synthesis to its routed, extracted database and GDS (`build/tcc_port/7_final.*`): after detailed routing, an ECO stage on the block's own extraction (`6_eco.odb`) and a swap stage (`6_swap.odb`) that mends the last setup, hold and clock-slew misses by threshold-voltage twins, without routing |
| `make abstract` | the partition's abstract LEF and its slow, typical and fast timing views, one corner a session, from the routed block (`PORT_VIEW_STAGE=3_place` takes the placement instead) |
| `make tcc_port`, `make tcc_top` | synthesis, floorplan with its power grid, placement and a static IR estimate |
| `make scan`, `make check_scan` | the partition's eight scan chains and the chain file (`build/tcc_port/scan_chains.txt`), with its check |
| `make check_sim`, `make check_sim_faults` | scan shift through every chain of the final netlists and, at the top, three captures by the test procedure with `rst_core_n` asserted steady at every partition pin; MBIST through the TAP on the top's netlist; the Icarus four-state reset check on the RTL and the netlists, the netlist run with the resets of `tb/gate/reset_x_resolve.txt` proven by Yosys's `sat`. The scan runs also hold every clock rise to the `scan_en` gap of the chain definitions. The fault targets show each failing on a broken copy, a moved reset, a clock rise inside the gap, a netlist flop that holds its start value, or a reset proof that asks for the opposite value |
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
run. A clean clone of `a552302` with an empty HOME ran `.ci/run` to `ci: 6
passed, 0 failed` in 45 minutes, beside a detailed route. The later
commits change the top's final stage, which CI does not run, and the
documents and records.
