# fac_slice

`fac_slice` is the fail address compactor and bitmap merger of one test site
of a memory-test processor. It keeps a two-bit history of every address of a
64K-address test window in eight SRAM banks, merges up to two fails a cycle
from the compare logic, tags each fail new or recurring on the live stream
within seven cycles, and at the end of an insertion sweeps the window into
run-length records and a merged history for unload. It is built flat in IHP
SG13G2 at 120 MHz with 44,000 synthesized cells and 14 two-port SRAMs.

![Layout of run r17, routed and filled](runs/r17_final.png)

The design is **not signed off**. It is routed to GDS (runs r14 to r17),
and the whole `signoff run` gives SIGNOFF FAIL on run r17: setup in the
sweep engine (-0.679 ns), hold at one memory's BIST data pins, slew and
capacitance on the same long nets, clock insertion delay and skew, the
`scan_enable` window at the slow corner and the shift simulation are open,
as listed below and in `signoff/pending`. The RTL is frozen at commit
69beb31.

## Targets and results

Figures come from the bench on this commit or from the run named. Run r17
is the flow of commit 6a0e14d (the sweep control gathered in band CD before
a second placement, and sign-off's capacitance scaling in the flow's
estimates) from the synthesized netlist to GDS, with no repair after
routing, then the whole `signoff run` and the project's checks; the flow
as committed reproduces it. Run r16 is r15's routed database taken through
the repair round after routing, whose route broke routing rules (the cause
is found and fixed in `flow/eco.tcl`; the round is off). Figures marked as
estimates rest on placement or global-routing parasitics.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Sparse sweep, records only | at most 528 cycles | 523 | bench `test=workload` |
| Live latency without contention | at most 7 cycles | 7 | bench `test=workload` |
| Lane stall at two fails a cycle | 0 | 0 | bench `test=workload` |
| Bench runs on the RTL | all pass | 12 of 12 (16 items) | signoff bench, run r17 |
| Bench runs on the final netlist | all pass | pass | signoff gatesim, run r17 |
| Mutants, all modules and control | 85% and 70% | 93.3% (28 of 30), 100% | signoff mutants, run r17 |
| Coverage, lines and branches | 90% | 99.8%, 99.3% | signoff coverage, run r17 |
| Equivalence, RTL to final netlist | proved | pass | signoff equiv, run r17 |
| Setup, func and bist, slow | 0 | r17: -0.679 ns, 39 endpoints (-0.218 ns at global routing, estimate); r16: -1.903 ns; r15: -3.739 ns | signoff slack |
| Hold, func and bist | 0 | r17: -0.050 ns slow, -0.018 ns fast, 8 endpoints at the rec3 memory's BIST data pins; r16: -0.063 ns fast | signoff slack |
| Setup and hold, shift | 0 | r17: met; r16: hold -0.018 ns fast | signoff slack |
| Slew, capacitance, fanout | kit limits | r17: 32 and 35 pins over at the slow corner, fanout met; r16: 42 and 34 | signoff electrical |
| Detailed routing, antennas | clean | r17: 0 and 0; r16: 19,668 minimum area faults and 2 antenna nets | signoff routing and antenna |
| LVS and DRC | clean | r17: both clean; r16: DRC failed on the repair round's route | signoff lvs and drc |
| Starting utilization | 52% | 51.67% | run r17 |
| Aspect ratio | at most 1.5 | 1.139 | run r17 |
| Cells | about 30,000, ceiling 60,000 | 44,293 synthesized | plan, Size |
| Shift chains | 16, four per group, within 2% | 16 of 489 or 490 registers (0.2%) | run r17 |
| Stagger, neighbouring group edges | at least 2 ns at each corner | r17: 2.406 ns fast (group 2 to 3), 3.934 ns slow (group 1 to 2), met; r16: 1.772 ns fast | `make stagger-routed` |
| Insertion delay, functional, slow | at most 3.0 ns | r17: 4.100 ns, open; r16: 4.095 ns | `make check-clock-tree` |
| Skew over registers and memory clock pins | at most 0.6 ns | r17: 1.055 ns, open; r16: 1.031 ns | `make check-clock-tree` |
| Port skew, clock slew | 0.5 ns, 150 ps | r17: met | signoff clocks |
| Hold buffers | under 10% of cell area | 1.53% | run r17 |
| Static IR drop per rail, shift and records-only sweep | 2% at 1.25 times the power | shift 14.40 mV (1.20%), VDD; records-only sweep 15.72 mV (1.31%), VDD; typical corner, extracted | `make check-ir`, run r17 |
| Static IR drop, sweep with unload | 1.6% at the simulated power | pass | signoff ir, run r17 |
| `scan_enable` window at the pin | met at both corners | r17: fast met; slow setup -0.062 ns at group 0, hold met; shift to capture transition met at both corners; r16: slow -0.632 ns | `make check-scan-enable` |
| Shift simulation with delays | pass at both corners | r17: fails at both corners (slow: group 3 edges 22.6 to 23.3 ns after the rising edge, past the window's 22.0 ns opening; fast: one case where the simulation orders data and clock otherwise than the wire delays); r16 failed slow | `make shift-sim` |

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
  extraction: setup at global routing -0.218 ns with no overflow (r15:
  -2.283 ns), detailed routing clean in 24 minutes, sign-off setup
  -0.679 ns (r15: -3.739 ns), run r17.
- Routing to GDS with no routing fault and no antenna net, LVS clean, hold
  buffers, static drop, the stagger at both corners and the BIST on the
  final netlist passing, and whole sign-off runs recorded (runs r14 to
  r17).
- Clock gate enables cut in shift with a check that every gate is open or
  closed there, and the shift to capture transition with `scan_clk` held
  low for one period, met at both corners.
- The cause of the repair round's minimum area faults (run r16): an
  extraction in the routing session drops detailed routing's minimum area
  patches. `flow/eco.tcl` now extracts in a process of its own.

Open (each stands in `signoff/pending`):

- Setup in the sweep engine (-0.679 ns on r17, 39 endpoints between the
  sweep control's selection register and the extractors), hold at the rec3
  memory's BIST data pins (-0.050 ns slow, -0.018 ns fast), and the slew
  and capacitance misses on nets that detailed routing made longer than
  their global routes. The repair round after routing, run once with its
  fix on r17's routed database, met hold but left setup at -0.932 ns, since
  its second full route makes other nets long; it stays off.
- Insertion delay (4.10 ns) and skew (1.06 ns) over their limits; three
  attempts have missed.
- The `scan_enable` window: setup fails at the slow corner by 0.062 ns
  (run r17).
- The shift simulation (see the table): at the slow corner the group 3
  edge comes after the window's opening, which the tree alone cannot
  bring forward.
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
