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
| `make tcc_port_back` | the partition from synthesis to its routed, extracted database and GDS (`build/tcc_port/7_final.*`) |
| `make abstract` | the partition's abstract LEF and its slow, typical and fast timing views, one corner a session, from the routed block (`PORT_VIEW_STAGE=3_place` takes the placement instead) |
| `make tcc_port`, `make tcc_top` | synthesis, floorplan with its power grid, placement and a static IR estimate |
| `make scan`, `make check_scan` | the partition's eight scan chains and the chain file (`build/tcc_port/scan_chains.txt`), with its check |
| `make check_sim`, `make check_sim_faults` | scan shift through every chain of the final netlists, MBIST through the TAP on the top's netlist, the Icarus four-state reset check; the fault targets show each failing on a broken copy |
| `make check_flat`, `make check_flat_fault` | flat timing in `sta` of both levels' final netlists and SPEF, every mode at the slow and fast corners |
| `make check_targets`, `make check_targets_fault` | the targets that `signoff` does not measure, against `signoff/pending` |
| `make model`, `make model-faults` | the Murphi models, and their deliberately broken variants (not in CI) |

A stage is redone when the content of its inputs changes, not their dates.
A clean clone of commit `56a6883` with an empty HOME ran `.ci/run` in
19 minutes to `ci: 6 passed, 0 failed`.

## Status

The partition `tcc_port` is routed and signs off. The top `tcc_top` is not
routed on the current RTL, and nothing at the top is signed off. The RTL is
frozen at `24cdf9b` (`doc/plan.rst`, "RTL freeze").

<img src="doc/images/tcc_port_route.png" alt="tcc_port after routing" width="600">

Closed:

- `tcc_port` from placement to GDS: scan, clock tree, global and detailed
  routing, an ECO stage on the routed block, fill, SPEF, GDS and timing views
  written one corner a session. `signoff run signoff/tcc_port.toml --record`
  on commit `e3ddd7f` gives **SIGNOFF PASS** (28 checks, `runs/signoff.csv`,
  `runs/2026-12-21-partition-route.rst`). Scan shift through all eight
  chains of its final netlist passes (`make check_scan_sim_port`).
- The update loop: with the macro array 24 um from the west edge and the
  loop's cells in a region east of it, the global-route miss of 268 ps is
  gone.
- Benches: 100% of lines and branches at both levels; mutants 30 of 30 and
  20 of 20 in the partition, 29 of 30 and 20 of 20 at the top
  (`runs/2026-12-21-mutants.rst`). Two RTL faults found by new tests were
  fixed before the freeze: the log MBIST engine compared its old run's read
  after a restart, and the TDO enable had no reset.
- Own checks written and each seen to fail on a bad input: scan shift, MBIST
  through the TAP, the four-state reset check, flat timing, the targets
  table, the partition's and the top's scan-chain checks.

Open:

- The top's back end (run T3, commit `aa3ec01`, record
  `runs/2026-12-22-top-route.rst`). Scan: eight chains of 1,091 to 1,092
  flops, each clock gate's flops together; chip-level scan shift through
  the stitched top passes. Clock tree: hold +8.7 ps SS and +3.3 ps FF, setup
  -0.4 ps SS, hold buffers 4.64% of cell area. Detailed routing finished in
  4 h 35 min at eight threads with 0 violations and 0 antenna violations.
  Extraction of the routed top (commit `0848db9`, after renaming 135 clock
  nets that shared their cell's name and lost their parasitics in the SPEF
  reader) reads setup +11.3 ps SS, hold +7.5 ps SS and -4.0 ps FF (TNS
  -12.2 ps). The ECO stage that repairs that hold, and the final stage, GDS,
  the top's sign-off in every mode, flat timing and the own checks on the
  top's final netlist, had not finished when this README was written; see
  the closing state below.
- `signoff/pending`: scan wires are 4.66% of the partition's signal
  wirelength (routed) and 9.50% of the top's (after stitching, run T3),
  against 3%; the top's clk_core arrivals spread -38.3 to +83.7 ps SS from
  the mean against 55.6 ps (channel registers, run T3 after the clock tree).
- The top's clock: the partition clock pins spread 11.8 ps on the router's
  estimate after detailed routing (target 10 ps, not yet read on the
  extracted top); `tck` leaves run 310 to 557 ps SS. The top's ECO script
  repeats much of the partition's (`flow/tcc_top/eco.tcl`,
  `flow/tcc_port/eco.tcl`). A scan order that penalises links between clock
  gates (trial, not in the flow) gave a scan share of 6.80% at 6.44% hold
  buffers, against 9.50% and 4.64% now.
- Top mutant 16 survives; simulation shows no output difference in any run
  (`runs/2026-12-21-mutants.rst`).
- Weaknesses: the SDCs source `/opt/signoff/sdc.tcl` (`at_mean_arrival`),
  which a receiving team also needs; partition setup and hold at sign-off
  have only 2.0 ps and 1.4 ps of margin, where flat timing is expected to
  read hold a few ps worse; the partition's hold buffers are 7.85% of cell
  area against 8%.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 596 Mpps | 900 Mpps at both levels | `signoff run --only bench`, each level |
| latency | at most 10 cycles | 5 at both levels | as above |
| March C- on every macro | at most 4,000 cycles | 1,282 (partition), 2,673 for all 50 through the TAP | as above |
| partition setup, every mode, SS | at least 0 | +2.0 ps | partition sign-off, `runs/signoff.csv` |
| partition hold, every mode, FF | at least 0 | +1.4 ps | as above |
| utilization at synthesis | 53% partition, 52% top strip | 53.2%, 51.7% | `make check_targets` (partition); top synthesis of the frozen RTL |
| SLVT share | at most 32% | 12.45% (partition, routed) | `make check_targets` |
| hold buffers | under 8% partition, 10% top | 7.85% (partition, routed) | as above |
| scan chains | 8 per level, within 2% | 571 to 572 flops, 0.18% (partition) | as above |
| scan share of signal wirelength | under 3% | 4.66% (partition, pending) | as above |
| clock arrivals at registers | within 5% of the period of the mean | -18.0 to +44.4 ps, insertion 248.6 ps SS (partition) | as above |
| register-file clock pins | 55 ps of hold at every corner | -17.9 to +18.3 ps from the mean (partition) | as above |
| coverage | 90% lines and branches | 100% and 100% at both levels | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 | partition 30 of 30 and 20 of 20, top 29 of 30 and 20 of 20 | `signoff run --only mutants` |

The partition's workload power at sign-off is 65.6 mW. The top's setup, hold,
IR drop, DRC and LVS have no figure yet.
