# fac_slice

`fac_slice` is the fail address compactor and bitmap merger of one test site
of a memory-test processor. It keeps a two-bit history of every address of a
64K-address test window in eight SRAM banks, merges up to two fails a cycle
from the compare logic, tags each fail new or recurring on the live stream
within seven cycles, and at the end of an insertion sweeps the window into
run-length records and a merged history for unload. It is built flat in IHP
SG13G2 at 120 MHz with 44,000 synthesized cells and 14 two-port SRAMs.

![Layout of run r18, routed and filled](runs/r18_final.png)

The design is **not signed off**. It is routed to GDS (runs r14 to r18),
and the whole `signoff run` gives SIGNOFF FAIL on run r18: setup in the
sweep engine (-0.280 ns over 12 endpoints), slew and capacitance on long
extractor nets and memory outputs, one antenna net, and the clock tree's
insertion delay and skew are open, as listed below and in
`signoff/pending`. Hold, the `scan_enable` window and the shift simulation
now pass. The RTL is frozen at commit 69beb31.

## Targets and results

Figures come from the bench on this commit or from the run named. Run r18
is run r17's routed database (the flow of commit 6a0e14d from the
synthesized netlist) taken through the repair round after routing of commit
f80298b, which the flow as committed now runs before the fill, then the
fill, the GDS, the whole `signoff run` and the project's checks (commit
f80298b's flow, checks of commit 6d09f91); `make` reproduces it. Run r17 is
the same flow without the repair round. Figures marked as estimates rest on
placement or global-routing parasitics.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Sparse sweep, records only | at most 528 cycles | 523 | bench `test=workload` |
| Live latency without contention | at most 7 cycles | 7 | bench `test=workload` |
| Lane stall at two fails a cycle | 0 | 0 | bench `test=workload` |
| Bench runs on the RTL | all pass | 12 of 12 (16 items) | signoff bench, run r18 |
| Bench runs on the final netlist | all pass | pass | signoff gatesim, run r18 |
| Mutants, all modules and control | 85% and 70% | 93.3% (28 of 30), 100% | signoff mutants, run r18 |
| Coverage, lines and branches | 90% | 99.8%, 99.3% | signoff coverage, run r18 |
| Equivalence, RTL to final netlist | proved | pass | signoff equiv, run r18 |
| Setup, func and bist, slow | 0 | r18: -0.280 ns, 12 endpoints; r17: -0.679 ns, 39 endpoints (-0.218 ns at global routing, estimate); r15: -3.739 ns | signoff slack |
| Hold, func and bist | 0 | r18: met at every corner; r17: -0.050 ns slow, -0.018 ns fast at the rec3 memory's BIST data pins | signoff slack |
| Setup and hold, shift and capture | 0 | r18 and r17: met | signoff slack |
| Slew, capacitance, fanout | kit limits | r18: 19 and 10 pins over at the slow corner, fanout met; r17: 32 and 35 | signoff electrical |
| Detailed routing, antennas | clean | r18: 0 faults, 1 antenna net (ratio 217 against 200); r17: 0 and 0 | signoff routing and antenna |
| LVS and DRC | clean | r18: both clean; r17: both clean | signoff lvs and drc |
| Starting utilization | 52% | 51.67% | `make check-floorplan`, run r18 |
| Aspect ratio | at most 1.5 | 1.139 | `make check-floorplan`, run r18 |
| Cells | about 30,000, ceiling 60,000 | 44,293 synthesized | plan, Size |
| Shift chains | 16, four per group, within 2% | 16 of 489 or 490 registers (0.2%) | `make check-chains`, run r18 |
| Stagger, neighbouring group edges | at least 2 ns at each corner | r18: 2.403 ns fast (group 2 to 3), 3.960 ns slow (group 1 to 2), met; r17: 2.406 ns fast | `make stagger-routed` |
| Insertion delay, functional, slow | at most 3.0 ns | r18: 4.134 ns, open; r17: 4.100 ns | `make check-clock-tree` |
| Skew over registers and memory clock pins | at most 0.6 ns | r18: 1.105 ns, open; r17: 1.055 ns | `make check-clock-tree` |
| Port skew, clock slew | 0.5 ns, 150 ps | r18: met | signoff clocks |
| Hold buffers | under 10% of cell area | r18: 2.16%; r17: 1.53% | `make check-hold-area` |
| Static IR drop per rail, shift and records-only sweep | 2% at 1.25 times the power | r18: shift 14.21 mV (1.18%), VDD; records-only sweep 15.70 mV (1.31%), VDD; typical corner, extracted | `make check-ir` |
| Static IR drop, sweep with unload | 1.6% at the simulated power | r18: pass | signoff ir |
| `scan_enable` window at the pin | met at both corners | r18: met (slow setup +0.230 ns at group 0, hold +0.462 ns at group 3; fast setup +0.568 ns), shift to capture transition met at both corners; r17: slow setup -0.062 ns | `make check-scan-enable` |
| Shift simulation with delays | pass at both corners | r18: passes at both corners (fall of `scan_enable` in the held-low period, commit 6d09f91); r17: failed at both corners | `make shift-sim` |

## Status

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`) and review
  table (`doc/design_review.rst`), with the second review's cases.
- Protocol models (`make model`, outside CI), with every counterexample a
  case of the bench.
- The whole RTL at full size, frozen at commit 69beb31, with the reference
  model, the generated cases and the testbench, passing with mutants and
  coverage in CI.
- Scan chains and shift groups stitched by placement with lockup latches,
  the chain and group description written by the flow, the project's own
  clock tree with the group roots held and the far clock nets split.
- The sweep control's pipeline gathered in band CD before a second global
  placement, and the flow's estimates scaled as sign-off scales its
  extraction (run r17: setup at global routing -0.218 ns, no overflow).
- The repair round after routing (`flow/eco.tcl`, on in the flow): the
  changed nets routed globally, every other net kept on its own global
  route, and the whole design routed again in detail; on run r18 setup
  -0.679 to -0.280 ns, hold met at every corner, routing and DRC clean.
- Routing to GDS, LVS and DRC clean, hold buffers, static drop, the stagger
  at both corners and the BIST on the final netlist passing, and whole
  sign-off runs recorded (runs r14 to r18).
- The `scan_enable` window: the fall from shift to capture lies in the
  period in which `scan_clk` is held low (commit 6d09f91); timed at both
  corners and met on run r18, with the shift to capture transition.
- The shift simulation with delays passes at both corners on run r18, with
  transport delays that keep data and clock in their wire-delay order.

Open (each stands in `signoff/pending`):

- Setup in the sweep engine: -0.280 ns over 12 endpoints between the sweep
  control's selection register and the extractors (run r18), on nets that
  the repair round's second route made longer than its estimates.
- Slew and capacitance: 19 and 10 pins at the slow corner (long extractor
  nets, memory outputs over 64 fF), run r18.
- One antenna net (ratio 217.08 against 200) left by the repair round's
  second route, run r18.
- Insertion delay (4.13 ns) and skew (1.11 ns) over their limits; three
  attempts have missed.
- Two surviving mutants (bulk_tx bist_mode, sweep_ctrl vec_piece) cannot be
  seen at a port under legal stimulus (plan, Verification) and have no test.
- The synthesized design is 1.4 times the planned size (plan, Size).

## Documents

| Document | Contents |
| --- | --- |
| `doc/plan.rst` | The design: bitmap, units, pipelines, floorplan, clocks, budgets, verification, size |
| `doc/interface.rst` | Ports, lane words, registers, live stream, records, reset, where requests meet |
| `doc/design_review.rst` | Faults found in the plan, their fixes and the tests that cover them |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform,
Verilator, Icarus Verilog, KLayout, Python 3 and, outside CI, Rumur (Debian package
`rumur`) for `make model`. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Test

    make test

This runs `signoff run signoff/fac_slice.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement, `signoff run --early` on the placed
database, the floorplan, chain, stagger and four-state reset checks, and the
self-test of each check of the project's own on a bad input. CI runs it
through `.ci/run`.

Other targets: `make place` (through detailed placement), `make model`,
`make cases` (regenerates `tests/cases`), `make signoff` (the whole run).
