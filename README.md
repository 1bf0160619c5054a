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
| `make check_sim`, `make check_sim_faults` | scan shift through every chain of the final netlists, MBIST through the TAP on the top's netlist, the Icarus four-state reset check; the fault targets show each failing on a broken copy |
| `make check_flat`, `make check_flat_fault` | flat timing in `sta` of both levels' final netlists and SPEF, every mode at the slow and fast corners |
| `make check_targets`, `make check_targets_fault` | the targets that `signoff` does not measure, against `signoff/pending` |
| `make model`, `make model-faults` | the Murphi models, and their deliberately broken variants (not in CI) |

A stage is redone when the content of its inputs changes, not their dates.
A clean clone of commit `56a6883` with an empty HOME ran `.ci/run` in
19 minutes to `ci: 6 passed, 0 failed`.

## Status

Both levels are routed, with GDS, and both have had a whole sign-off run.
The partition `tcc_port` signs off. The top `tcc_top` does not: its run
fails seven checks (below), and issue 3's first full pass is otherwise done. The RTL is frozen at `24cdf9b` (`doc/plan.rst`,
"RTL freeze"). Figures are from run T4, made by `make` on commit `582002e`
in a build folder that started empty (`runs/2026-12-22-rebuild-top-signoff.rst`).

<img src="doc/images/tcc_port_route.png" alt="tcc_port after routing" width="600">
<img src="doc/images/tcc_top_route.png" alt="tcc_top after detailed routing, run T4" width="200">

Closed:

- `tcc_port` from synthesis to GDS, rebuilt from the committed files:
  `signoff run signoff/tcc_port.toml --record` gives **SIGNOFF PASS**
  (28 checks), with the same figures as commit `e3ddd7f` (setup +2.0 ps,
  hold +1.4 ps, 65.6 mW, `runs/signoff.csv`). Scan shift through its eight
  chains passes on the final netlist (`make check_scan_sim_port`).
- `tcc_top` from synthesis to GDS (run T4): eight chains of 1,091 to 1,092
  flops, clock tree, global route with 0 overflow, detailed routing with 0
  violations and 0 antenna violations (2 h 49 min at fourteen threads),
  extraction, final views and GDS. The final views come from the routed
  database without the ECO stage (`make TOP_FINAL_FROM=6_route`).
- Benches: 100% of lines and branches at both levels; mutants 30 of 30 and
  20 of 20 in the partition, 29 of 30 and 20 of 20 at the top
  (`runs/2026-12-21-mutants.rst`).
- Own checks written and each seen to fail on a bad input: scan shift, MBIST
  through the TAP, the four-state reset check, flat timing, the targets
  table, the partition's and the top's scan-chain checks.

Open, from the top's sign-off run on run T4 (`signoff run
signoff/tcc_top.toml --record`, report in `build/signoff/tcc_top`):

| check | result on run T4 | what fails |
|---|---|---|
| lock, placement, size, design, grid, equiv, coverage, rtl, macros, bench, gatesim, power, parasitics, corners, lvs, routing, exceptions, sdc, mutants, drc, levels, goals | pass (22) | |
| structure | fail | 8 AHB inputs that the slave ignores were not listed; `signoff/tcc_top.toml` now lists them, and `signoff run --only structure` on the same netlist passes (commit `c742873`) |
| crossings | fail | 24 links a mode from one partition's `scan_out` to the next one's `scan_in` are taken for asynchronous crossings, because the partition's timing view has no arc to `scan_out`: its chains end on a lockup latch, which `write_timing_model` leaves out |
| slack | fail | hold -4.0 ps at FF in func, mbist and jtag (8 endpoints, log macro write data, which the ECO stage repairs); capture setup -70.2 ps SS from `rst_core_n` into `u_port3`; capture and shift hold -77.1 ps from `rst_core_n` to the reset synchronizer |
| electrical | fail | 38 pins over the 320 ps slew limit at SS (worst 381.9 ps), which the ECO stage's slew buffers address |
| clocks | fail | one clock pin, `scan_lockup_6_0/CLK`, at 72.9 ps slew against 60 ps at TT |
| constrained | fail | 32 endpoints a mode unconstrained: partition `scan_in` pins and the scan inputs of flops that follow a partition's `scan_out`, from the same missing arc |
| ir | fail | static drop 2.14% on VDD and 2.61% on VSS against 1.9%, worst over `u_port3` and `u_port1` |

Open, from the own checks on run T4:

- Flat timing (`make check_flat`, both final netlists with their SPEF)
  passes func, mbist and jtag at SS. At FF, func, mbist and jtag miss hold by
  4.0 ps (as in sign-off). Shift and capture miss hold by 67.8 to 99.9 ps
  from `rst_core_n` to the reset synchronizers, and capture misses setup by
  101.0 ps SS from `rst_core_n` into `u_port3`, which is 31 ps worse than
  sign-off reads through the partition's view.
- `make check_sim` passes on run T4's final netlists: scan shift through
  every chain of both levels, MBIST through the TAP from three starts, and
  the four-state reset check on the RTL and the netlist.
- `make check_targets` passes against `signoff/pending`.
- `signoff/pending`: scan wires are 4.66% of the partition's signal
  wirelength and 10.15% of the top's, against 3%; the four partition clock
  pins are 12.9 ps apart at SS against 10 ps. The top's clk_core arrivals
  at its registers, read on the extracted top, now lie within the 5% window
  (-54.8 to +29.8 ps SS), so that pending row is gone.
- The ECO stage on the routed top (`flow/tcc_top/eco.tcl`) has not run to
  its end on run T4: it plans 28 cells (11 hold and 17 slew buffers) and
  202 rerouted nets, the same as on run T3, and its detailed routing takes
  the router's first pass over the whole die again. `make` runs it by
  default.
- Top mutant 16 survives (a register-file clock gate's clock inverted; in
  run T4's draw the read gate of bank 0 in `u_port0`). A check on the macro
  clock pins catches the earlier draw of it but has to bind into the
  design, which sign-off refuses (`runs/2026-12-21-mutants.rst`, fourth
  run).
- Weaknesses: the SDCs source `/opt/signoff/sdc.tcl` (`at_mean_arrival`),
  which a receiving team also needs; partition setup and hold at sign-off
  have only 2.0 ps and 1.4 ps of margin; the partition's hold buffers are
  7.85% of cell area against 8%; the top's ECO script repeats much of the
  partition's; `tck` registers are reached at 277 to 492 ps SS (extracted), inside their window but widely spread; the top's detailed
  routing spends most of its time in spacing costs of the straps above M6
  over the partitions.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 596 Mpps | 900 Mpps at both levels | sign-off bench, each level, run T4 |
| latency | at most 10 cycles | 5 at both levels | as above |
| March C- on every macro | at most 4,000 cycles | 1,282 (partition), 2,673 for all 50 through the TAP | as above |
| partition setup, every mode, SS | at least 0 | +2.0 ps | partition sign-off, `runs/signoff.csv` |
| partition hold, every mode, FF | at least 0 | +1.4 ps | as above |
| top setup, every mode, SS | at least 0 | -70.2 ps (capture), +11.3 ps func | top sign-off, run T4 |
| top hold, every mode | at least 0 | -77.1 ps (capture and shift), -4.0 ps func FF | as above |
| top IR drop | at most 1.9% | 2.14% VDD, 2.61% VSS | as above |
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
