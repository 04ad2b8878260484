# fac_slice

`fac_slice` is the fail address compactor and bitmap merger of one test site
of a memory-test processor. It keeps a two-bit history of every address of a
64K-address test window in eight SRAM banks, merges up to two fails a cycle
from the compare logic, tags each fail new or recurring on the live stream
within seven cycles, and at the end of an insertion sweeps the window into
run-length records and a merged history for unload. It is built flat in IHP
SG13G2 at 120 MHz with 44,000 synthesized cells and 14 two-port SRAMs.

![Layout of run r15, routed and filled](runs/r15_final.png)

The design is **not signed off**. It is routed to GDS (runs r14 and r15),
and the whole `signoff run` gives SIGNOFF FAIL: setup in the sweep engine,
design rules on the same nets, clock insertion delay and skew, and the
`scan_enable` window and shift simulation are open, as listed below and in
`signoff/pending`. The RTL is frozen at commit 69beb31.

## Targets and results

Figures come from the bench on this commit or from the run named. Run r15 is
the layout of commit 3be8366 (flow), with the repair round after routing
switched off as `flow/config.mk` now has it (see the record) on the frozen RTL,
with the whole `signoff run` and the project's checks on it. Run r14 is the
layout of commit 37a8b2c. Figures marked as estimates rest on placement or
global-routing parasitics.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Sparse sweep, records only | at most 528 cycles | 523 | bench `test=workload` |
| Live latency without contention | at most 7 cycles | 7 | bench `test=workload` |
| Lane stall at two fails a cycle | 0 | 0 | bench `test=workload` |
| Bench runs on the RTL | all pass | 12 of 12 (16 items) | signoff bench, run r14 |
| Bench runs on the final netlist | all pass | pass | signoff gatesim, run r15 |
| Mutants, all modules and control | 85% and 70% | 93.3% (28 of 30), 100% | signoff mutants, run r14 |
| Coverage, lines and branches | 90% | 99.8%, 99.3% | signoff coverage, run r14 |
| Equivalence, RTL to final netlist | proved | pass (4 of 28,386 points by 20,000 random cycles) | signoff rtl and equiv, run r14 |
| Setup, func and bist, slow | 0 | -3.739 ns, 227 endpoints in the sweep engine (r14: -2.852) | signoff slack, run r15 |
| Hold, func and bist | 0 | -0.106 ns fast (39 endpoints), -0.069 ns slow at a memory data pin | signoff slack, run r15 |
| Setup and hold, shift | 0 | -3.559 ns and -5.222 ns, both into clock gate enables, which scan_enable holds open in shift | signoff slack, run r15 |
| Slew, capacitance, fanout | kit limits | 107 and 138 pins over, fanout met, slow | signoff electrical, run r15 |
| Detailed routing, antennas, LVS | clean | 0 faults, 0 antenna nets, LVS clean | run r15 |
| DRC | clean | clean | signoff drc, run r15 |
| Starting utilization | 52% | 51.67% | run r15 |
| Aspect ratio | at most 1.5 | 1.139 | run r15 |
| Cells | about 30,000, ceiling 60,000 | 44,293 synthesized | plan, Size |
| Shift chains | 16, four per group, within 2% | 16 of 489 or 490 registers (0.2%) | run r15 |
| Stagger, neighbouring group edges | at least 2 ns at each corner | 2.253 ns fast, 3.959 ns slow | run r15 |
| Insertion delay, functional, slow | at most 3.0 ns | 4.403 ns, open (r14: 4.400) | run r15 |
| Skew over registers and memory clock pins | at most 0.6 ns | 1.242 ns, open (r14: 1.494) | run r15 |
| Port skew, clock slew | 0.5 ns, 150 ps | 0.686 ns at `read_beat[0]`, clock slew met | signoff clocks, run r15 |
| Hold buffers | under 10% of cell area | 1.52% | run r15 |
| Static IR drop per rail, shift and records-only sweep | 2% at 1.25 times the power | shift 22.10 mV (1.84%), VDD; records-only sweep 16.63 mV (1.39%), VDD; typical corner, extracted | `make check-ir`, run r15 |
| Static IR drop, sweep with unload | 1.6% at the simulated power | pass | signoff ir, run r15 |
| `scan_enable` window at the pin | met at both corners | hold met (+0.381 ns slow); setup -1.979 ns slow, -0.314 ns fast; shift to capture transition -6.609 ns slow, open | `make check-scan-enable`, run r15 |
| Shift simulation with delays | pass at both corners | fails at both corners (late `scan_enable` at slow, one chain hop race at fast), open | `make shift-sim`, run r15 |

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
- Routing to GDS with no routing fault and no antenna net, LVS clean, hold
  buffers, stagger, static drop and the BIST on the final netlist passing,
  and whole sign-off runs recorded (runs r14 and r15).

Open (each stands in `signoff/pending`):

- Setup in the sweep engine and the slew and capacitance misses on the
  same nets (run r15). The repair round before the fill (`flow/eco.tcl`)
  now times the routed design on its own extraction, scaled as sign-off
  scales it, repairs, and routes the whole design again. On run r16 it took
  setup from -3.739 to -0.969 ns in its own view (an estimate on global
  routes for the changed nets) and the new route reached 0 faults; its
  antenna rounds, the sign-off run and the checks on that layout are not in
  this commit yet (record `runs/r16_routed_repair.rst`).
- Insertion delay (4.40 ns) and skew (1.24 ns) over their limits; three
  attempts have missed.
- The `scan_enable` window: hold is met since run r15, setup fails at the
  slow corner on r15's unrepaired tree. The shift to capture transition
  failed by 6.6 ns on r15; the interface now keeps `scan_clk` low for one
  period between the last shift and the capture (review finding 13), and
  the check and the shift simulation follow it.
- The shift simulation fails on run r15 at both corners (late
  `scan_enable` at the slow corner, one chain hop race at the fast corner).
- The shift misses of r15 ran into clock gate enables, which are not
  captured in shift; the constraints cut them since commit 7892fc3, with a
  check that every gate is open or closed in shift.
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
