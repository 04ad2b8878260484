# fac_slice

`fac_slice` is the fail address compactor and bitmap merger of one test site
of a memory-test processor. It keeps a two-bit history of every address of a
64K-address test window in eight SRAM banks, merges up to two fails a cycle
from the compare logic, tags each fail new or recurring on the live stream
within seven cycles, and at the end of an insertion sweeps the window into
run-length records and a merged history for unload. It is built flat in IHP
SG13G2 at 120 MHz with 44,000 synthesized cells and 14 two-port SRAMs.

![Layout of run r16, routed and filled](runs/r16_final.png)

The design is **not signed off**. It is routed to GDS (runs r14 to r16),
and the whole `signoff run` gives SIGNOFF FAIL: setup in the sweep engine,
design rules on the same nets, clock insertion delay and skew, the
`scan_enable` window at the slow corner and the shift simulation are open,
and run r16's second route broke routing rules, as listed below and in
`signoff/pending`. The RTL is frozen at commit 69beb31.

## Targets and results

Figures come from the bench on this commit or from the run named. Run r16
is r15's routed database taken through the repair round of `flow/eco.tcl`
(commit 9c85746): repair on the routed extraction and a second full route,
then the whole `signoff run` and the project's checks. The round is
switched off again in `flow/config.mk` because its route broke routing
rules, so the flow as committed reproduces the layout of run r15 (commit
3be8366 up to the fill, no repair after routing). Figures marked as
estimates rest on placement or global-routing parasitics.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Sparse sweep, records only | at most 528 cycles | 523 | bench `test=workload` |
| Live latency without contention | at most 7 cycles | 7 | bench `test=workload` |
| Lane stall at two fails a cycle | 0 | 0 | bench `test=workload` |
| Bench runs on the RTL | all pass | 12 of 12 (16 items) | signoff bench, run r16 |
| Bench runs on the final netlist | all pass | pass | signoff gatesim, run r16 |
| Mutants, all modules and control | 85% and 70% | 93.3% (28 of 30), 100% | signoff mutants, CI on commit 9c85746 |
| Coverage, lines and branches | 90% | 99.8%, 99.3% | signoff coverage, run r16 |
| Equivalence, RTL to final netlist | proved | pass | signoff equiv, run r16 |
| Setup, func and bist, slow | 0 | r16: -1.903 ns, 109 endpoints; r15: -3.739 ns, 227 endpoints | signoff slack |
| Hold, func and bist | 0 | r16: -0.063 ns fast, 1 endpoint at a memory address pin; r15: -0.106 ns fast, 39 endpoints | signoff slack |
| Setup and hold, shift | 0 | r16: setup met, hold -0.018 ns fast at two chain hops; r15: -3.559 and -5.222 ns into clock gate enables, now cut in shift | signoff slack |
| Slew, capacitance, fanout | kit limits | r16: 42 and 34 pins over, fanout met; r15: 107 and 138 pins | signoff electrical |
| Detailed routing, antennas | clean | r16: 19,668 routing faults (minimum area) and 2 antenna nets; r15: 0 and 0 | signoff routing and antenna |
| LVS and DRC | clean | r16: LVS clean, DRC fails (51,443 minimum area faults on Metal2 to Metal4, 5 width and space faults); r15: both clean | signoff lvs and drc |
| Starting utilization | 52% | 51.67% | run r16 |
| Aspect ratio | at most 1.5 | 1.139 | run r16 |
| Cells | about 30,000, ceiling 60,000 | 44,293 synthesized | plan, Size |
| Shift chains | 16, four per group, within 2% | 16 of 489 or 490 registers (0.2%) | run r16 |
| Stagger, neighbouring group edges | at least 2 ns at each corner | r16: 1.772 ns fast (group 2 to 3), open; r15: 2.253 ns fast | `make stagger-routed` |
| Insertion delay, functional, slow | at most 3.0 ns | r16: 4.095 ns, open; r15: 4.403 ns | `make check-clock-tree` |
| Skew over registers and memory clock pins | at most 0.6 ns | r16: 1.031 ns, open; r15: 1.242 ns | `make check-clock-tree` |
| Port skew, clock slew | 0.5 ns, 150 ps | r16: met; r15: 0.686 ns at `read_beat[0]` | signoff clocks |
| Hold buffers | under 10% of cell area | 2.42% | run r16 |
| Static IR drop per rail, shift and records-only sweep | 2% at 1.25 times the power | shift 19.75 mV (1.65%), VDD; records-only sweep 16.00 mV (1.33%), VDD; typical corner, extracted | `make check-ir`, run r16 |
| Static IR drop, sweep with unload | 1.6% at the simulated power | pass | signoff ir, run r16 |
| `scan_enable` window at the pin | met at both corners | r16: fast met; slow setup -0.632 ns, hold met; shift to capture transition met at both corners with the pause of review finding 13 | `make check-scan-enable` |
| Shift simulation with delays | pass at both corners | r16: fast passes; slow fails (one extra group 1 edge from the late select latch 1, and group 3 edges up to 23.8 ns after the rising edge, past the window's 22.0 ns opening); r15 failed at both | `make shift-sim` |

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
- Routing to GDS with no routing fault and no antenna net from the route
  stage, LVS clean, hold buffers, static drop and the BIST on the final
  netlist passing, and whole sign-off runs recorded (runs r14 to r16).
- A repair round on the routed design's own extraction (`flow/eco.tcl`),
  which reproduces sign-off's timing exactly and on run r16 took setup
  from -3.739 to -1.903 ns; it is switched off until its route is clean.
- Clock gate enables cut in shift with a check that every gate is open or
  closed there, and the shift to capture transition with `scan_clk` held
  low for one period, met at both corners.

Open (each stands in `signoff/pending`):

- Setup in the sweep engine (-1.903 ns on r16) and the slew and
  capacitance misses on the same nets. The sweep control's vector
  registers and their logic lie far apart, so repair's splits are routed
  long again.
- The repair round's second route: minimum area faults that detailed
  routing did not report (19,668 in the routing check, 51,443 in the
  kit's DRC deck) and 2 antenna nets (run r16). Not yet diagnosed; the
  round is off.
- Insertion delay (4.10 ns) and skew (1.03 ns) over their limits; three
  attempts have missed.
- Stagger at the fast corner, group 2 to 3, 1.772 ns on r16's second
  route (2.253 ns on r15).
- The `scan_enable` window: setup fails at the slow corner (-0.632 ns on
  r16).
- The shift simulation (see the table).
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
