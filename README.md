# fac_slice

`fac_slice` is the fail address compactor and bitmap merger of one test site
of a memory-test processor. It keeps a two-bit history of every address of a
64K-address test window in eight SRAM banks, merges up to two fails a cycle
from the compare logic, tags each fail new or recurring on the live stream
within seven cycles, and at the end of an insertion sweeps the window into
run-length records and a merged history for unload. It is built flat in IHP
SG13G2 at 120 MHz with 37,335 synthesized cells, two run extractors and 14
two-port SRAMs.

![Layout of run r22, routed and filled](runs/r22_final.png)

The design is **signed off** at commit 523ca18 by run r22: `make signoff
SIGNOFF_ARGS=--record` from a clean clone of that commit, in one make call
at eight threads, gave SIGNOFF PASS (28 items passed), and every check of the
project's own passed on the same database (runs/r22_clock_balance.rst).
`signoff/pending` is empty. The release bars (`signoff run
signoff/fac_slice.toml --release`, on run r22's build in the same clone,
fast-forwarded to commit 5d15a43, which adds only documents and records)
also gave SIGNOFF PASS, with 29 items, the record of runs/signoff.csv
among them. This is release 1.1: the design of commit 523ca18 as run r22
built it. Release 1.0 (commit e36a41f, run r21) was not signed off: its
clock tree missed 3.0 ns and 0.6 ns.

Release 1.2, the same RTL laid out again with spare cells in the base
layers, is **not signed off yet**. Its closing runs r23 (commit 67fc38b) and
r24 (commit 8f1e877), each `make signoff SIGNOFF_ARGS=--record` from a clean
clone beside the locked limits in one make call, gave SIGNOFF FAIL with 28
items passed and electrical failed: three drivers over their capacitance
limit in run r23, two in run r24 (`fanout40927/X` 317.3 fF and a collar
flop's Q 304.1 fF, against 300 fF). Every check of the project's own passed
in run r24. The net of `fanout40927/X` runs 584 um to an antenna diode that
repair had left behind when it split the net, and run r24 holds 16 such
diodes beyond 100 um. Commit bf48576 (branch `release-1.2`) gave repair 25%
of capacitance margin and a third round. Its closing run r25 left one
driver over (a register's Q, 316.9 fF), a spare tie net with partial
parasitics and a clock gating check 0.152 ns short after its third round, so
release 1.2 is still not signed off. Removing the stray
diodes before repair (commit d08d1f4) crashed antenna repair in a trial and
was reverted (runs/r24_release_1_2.rst, runs/r25_release_1_2.rst). The
repair rounds then learned to buffer every driver over 85% of its
capacitance limit on the round's own extraction and to give the pins that an
open tie net's extraction leaves apart a tie cell of their own. Closing run
r26 (commit 3bf8a0a, same setup) had 2 pins over and no open net after its
second round, but that round's setup repair took the flow's setup to -0.133
ns, and the third round's global route overflowed on one net, so detailed
routing stopped with DRT-0352 and the run ended without a sign-off verdict
(runs/r26_release_1_2.rst). Commit f6572b5 repairs setup after the first
round only where the extraction misses it; no closing run has carried it,
and in a trial of the repair stage alone its third round still broke setup
(-0.585 ns on the clock gating check of run r25) through a buffer that design
repair added on estimates in that round.
Release 1.2 builds from the base variant of the flow (`make finish`), whose
four changed units are kept in `rtl/release_1_2`.

Release 1.3 adds bit `[2]` of `live_ctrl` (`suppress_new`) by a metal-only
change on release 1.2's layout (`make change`, plan, Metal-only change). The
specification, review, RTL, model, cases and bench are done, and the RTL is
frozen again with it. The change **does not close on metal alone yet**. On
run r24's database (trial m2) the frozen check, equivalence with the new
RTL and the GDS comparison by layer pass, and no unchanged net is laid
again, but three changed nets break the antenna rule, the router leaves 11
shorts at five spare pins, and setup misses by 1.687 ns through spare gates
in four clusters (runs/m1_metal_change.rst). Trial m3, with each group of
new gates kept in the nearest clusters, missed setup by 1.201 ns. `make signoff` on this commit
builds release 1.2's layout, then the change, and signs off the change; until
release 1.2's checksum is committed it stops before the change, at `make
base-checksum`.

## Targets and results

Figures come from run r22 unless another run is named. Run r22's commit
differs from the commits after it only in documents and records. Figures
marked as estimates rest on placement or global-routing parasitics.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Sparse sweep, records only | at most 528 cycles | 523 | bench `test=workload` |
| Sweep at 1% random fail density | none (expected figure) | about 595 cycles | reference model, 200 windows |
| Live latency without contention | at most 7 cycles | 7 | bench `test=workload` |
| Lane stall at two fails a cycle | 0 | 0 | bench `test=workload` |
| Bench runs on the RTL | all pass | 16 of 16 items | signoff bench |
| Bench runs on the final netlist | all pass | 24 of 24 items | signoff gatesim |
| Mutants, all modules and control | 85% and 70% | 96.7% (29 of 30), 100% | signoff mutants |
| Coverage, lines and branches | 90% | 99.8%, 99.3% | signoff coverage |
| Equivalence, RTL to final netlist | proved | pass | signoff equiv |
| Setup, every mode and corner | 0 | +0.060 ns (r21: +0.228 ns, r19: -0.025 ns) | signoff slack |
| Hold, every mode and corner | 0 | +0.068 ns | signoff slack |
| Slew, capacitance, fanout | kit and memory limits, every corner | 0 pins over (r19: 23 slew and 9 capacitance pins at the slow corner) | signoff electrical |
| Detailed routing, antennas | clean | 0 faults, 0 antenna nets | signoff routing and antenna |
| LVS and DRC | clean | both clean (DRC 862 rules, 0 markers) | signoff lvs and drc |
| Die area | at most 6,340,000 um2 | 6,173,641 um2 (2,677.44 x 2,305.80 um) | `make check-floorplan` |
| Starting utilization | 52% | 52.04% | `make check-floorplan` |
| Aspect ratio | at most 1.5 | 1.170 | `make check-floorplan` |
| Cells | about 30,000, ceiling 60,000 | 37,335 synthesized | plan, Size |
| Shift chains | 16, four per group, within 2% | 16 of 483 or 484 registers (0.21%) | `make check-chains` |
| Stagger, neighbouring group edges | at least 2 ns at each corner | 2.397 ns fast (group 0 to 1), 4.569 ns slow (group 3 to 0) | `make stagger-routed` |
| Insertion delay, functional, slow | at most 3.0 ns | 2.784 ns (r21: 3.034 ns, r19: 4.151 ns) | `make check-clock-tree` |
| Skew over registers and memory clock pins | at most 0.6 ns | 0.553 ns (r21: 0.802 ns, r19: 1.094 ns) | `make check-clock-tree` |
| Port skew, clock slew | 0.5 ns, 150 ps | met | signoff clocks |
| Hold buffers | under 10% of cell area | 2.13% | `make check-hold-area` |
| Static IR drop per rail, shift and both sweeps | 2% at 1.25 times the power | slow corner, kit grid resistance at 125 C: records-only sweep 14.73 mV (1.36%), sweep with unload 9.70 mV (0.90%), shift 7.75 mV (0.72%), worst rail of each | `make check-ir` |
| Static IR drop, sweep with unload | 1.6% at the simulated power | 0.55% (VDD) | signoff ir |
| `scan_enable` window at the pin | met at both corners | met | `make check-scan-enable` |
| Shift simulation with delays | pass at both corners | pass | `make shift-sim` |
| Four-state reset, RTL, synthesized and final netlist | no unknown control output, no unknown data word with its valid high | pass, final netlist of run r22 included (`rec_data` and `bulk_out_data` take no sample) | `make xcheck`, `make xcheck-netlist`, `make xcheck-final` |

### Release 1.2 candidate, run r24

| Target | Limit | Run r24 (r23) | Source |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | FAIL: electrical, 2 capacitance pins over at the slow corner, 28 items passed (r23: 3 pins) | signoff |
| Setup, every mode and corner | 0 | +0.248 ns (+0.134 ns) | signoff slack |
| Hold, every mode and corner | 0 | +0.081 ns (+0.066 ns) | signoff slack |
| Insertion delay, skew | 3.0 ns, 0.6 ns | 2.675 ns, 0.580 ns (2.679, 0.566) | `make check-clock-tree` |
| Stagger | at least 2 ns | 2.443 ns fast, group 0 to 1 | `make stagger-routed` |
| Chains | within 2% | 483 to 484 (0.21%) | `make check-chains` |
| Hold buffers | under 10% | 1.91% (1.86%) | `make check-hold-area` |
| Static drop, records-only sweep | 2% | 15.00 mV (1.39%, VDD) | `make check-ir` |
| Shift simulation | pass at both corners | pass (r23: FAIL on the SDF of open spare outputs) | `make shift-sim` |
| Four-state reset, final netlist | pass | pass (`rec_data` and `bulk_out_data` take no sample) | `make xcheck-final` |
| Spare cells | 1% to 2% of cell area, a cluster near every register | 87 clusters, 1,479 cells, 1.71%, farthest register 200.5 um (r23) | `make spare-report` |

### Release 1.3 metal-only change, trial m2 on run r24's database

| Target | Limit | Trial m2 | Source |
| --- | --- | --- | --- |
| Base layers unchanged | frozen placement, base layers, ports, pins, outline | pass, 8 of 8 | signoff frozen |
| GDS by layer | only metal and via layers differ | pass: Metal1 to Metal5 and Via1 to Via4 | `make gds-compare` |
| Equivalence with the new RTL | proved | pass, 6 of 6 | signoff equiv |
| Antenna | clean | 3 changed nets over | signoff antenna |
| Routing | clean | 11 shorts at five spare pins | signoff routing |
| Setup | 0 | -1.687 ns, 33 endpoints | signoff slack |
| Spares used | | 9 flops, 19 gates; chains 483 to 486 | `make spare-report`, planner report |

## Status

Closed:

- Specification, plan and review table, the protocol models, and the RTL
  at full size, frozen again at commit 37e422a with two run extractors
  (the sizing rule's count), with the reference model, the generated cases
  and the testbench passing with mutants and coverage.
- The outline derived again at 52% for two extractors, within the die area
  goal, and held there by the floorplan check.
- The clock tree: insertion delay 2.784 ns and skew 0.553 ns on the
  sign-off extraction (run r22). Run r20 put the tree's clock nets on Metal4
  and Metal5 under a double width and spacing rule, with two-buffer trunks
  and 16x drivers after the group muxes and clock gates (4.151 and 1.094 ns
  to 3.034 and 0.802 ns); run r22 balances the tree again on the routed
  extraction in the first repair round, taking pads out of the trees that
  end above the skew bound.
- The stagger of the shift edges at both corners. The check had counted
  antenna diodes on the clock nets as clock pins, which gave run r21's
  1.999 ns; without them the closest gap is 2.397 ns (run r22).
- Setup and hold in every mode at every corner on the sign-off extraction,
  after two repair rounds (run r22: +0.060 ns and +0.068 ns).
- Slew, capacitance and fanout at every corner, against the kit's and the
  memories' own limits: memory pins buffered at the pin, each tied input
  on its own tie cell, and constant-driver nets repaired by name.
- Routing, antennas, DRC and LVS clean, the BIST on the final netlist, the
  shift simulation at both corners, the `scan_enable` window, the hold
  buffers, the chains and the four-state reset check.
- Static drop of both heavy workloads (shift with random scan data, and the
  sweep running beside bitmap unload) and of the records-only sweep, with
  reports and drop maps (`make check-ir`).
- The hand-off views (`make views`), each read back by the tool that uses
  it, and the integration guide (`doc/integration.rst`).
- The settings stamps of `flow/config.mk` no longer race between make calls.

Open (release 1.1 is signed off; `signoff/pending` lists the bench finding
below and the open items of releases 1.2 and 1.3 with their figures):

- Release 1.2 (spare cells): closing runs r23, r24 and r25 failed
  sign-off's electrical check on capacitance pins (3, 2 and 1), run r25 also
  its parasitics check on one spare tie net and setup by 0.152 ns. Run r26
  (buffers on the extraction, tie split) stopped in its third repair round
  with DRT-0352 after setup repair in the second round had broken setup
  (-0.133 ns on the flow's extraction); commit f6572b5 answers the second
  of these, not the overflow. `signoff/pending` lists each item with its
  figure. `make views` and `signoff run --release` have not been run on a
  release 1.2 build.
- Release 1.3 (`suppress_new`, metal only): antenna, spare-pin shorts and
  setup through scattered spares keep it from closing on metal alone (trials
  m2 and m3, rows in `signoff/pending`). The spare clusters hold no antenna
  diode, while release 1.2 relies on 1,049, and one flop each. No closing
  run has been made, since release 1.2 is not signed off, and `make change`
  stops at `make base-checksum` until it is (design review row 15).
- Bench finding (`make bench-findings`, in `signoff/pending`): after a bank
  conflict leaves lane 1 one fail behind, a same-edge pair on one word on
  the next edge leaves in two tag words, where the interface gives one. The
  dispatch logic is release 1.2's. Not fixed.
- ECO legalization still moves repair buffers that land on a memory up to
  190 um in the first round and buffers in full rows up to 78 um (runs r23
  and r24); the channel blockages, the cause of run r22's 300 um moves, are
  removed before legalizing.
- Repair legalization moved a buffer that repair put on a memory 274.5 um in
  run r24's second round.

- One surviving mutant (bulk_tx `bist_mode`) cannot be seen at a port under
  legal stimulus (plan, Verification) and has no test; the mutants check
  passes with it (96.7%).
- The synthesized design is 1.25 times the planned size (plan, Size).
- The clock balance runs in the first repair round only. With clusters kept
  within memory-row bands the largest tree spread before the balance fell
  from 0.43 ns (run r22) to 0.226 ns (run r23), and the skew is set by the
  balance's bound over the earliest memory pin, not by a tree.

## Documents

| Document | Contents |
| --- | --- |
| `doc/plan.rst` | The design: bitmap, units, pipelines, floorplan, clocks, budgets, verification, size |
| `doc/interface.rst` | Ports, lane words, registers, live stream, records, reset, where requests meet |
| `doc/integration.rst` | Outline, pins, layers, supplies and taps, clocks, port budgets, modes, scan, BIST and hand-off views for the chip |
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

`make spare-report` lists every spare cell cluster with its place and cells
and counts them by kind, on the placed database by default (`SPARE_ODB=`
names another). `make xcheck-final` runs the four-state reset check on the
final netlist.

`make change` builds release 1.2's layout (the base variant, from
`rtl/release_1_2` and the unchanged units), checks that its final database
has the checksum of release 1.2's signed-off database (`make base-checksum`,
against `flow/release_1_2.md5`, which is not written until release 1.2 signs
off, so the target stops there for now), synthesizes the current RTL in
the `release_1_3` variant and makes the metal-only change on release 1.2's
final database, then its final report and GDS. `make gds-compare
GDS_REF=... GDS_NEW=...` compares two GDS files layer by layer and fails on
any difference outside the metal and via layers or any moved, added or
removed instance; `make gds-compare-selftest GDS_REF=...` shows it failing
on a moved cell. `make change-image` draws the changed nets.
`make base-checksum-selftest` shows that check failing on a changed and on
a missing file, and `make spef-open-selftest` shows the repair rounds' scan
for open nets in an extraction failing on a split net and a truncated file.
`make spare-cover-selftest` shows the metal-only change's scan for spare
outputs under held Metal2 wires failing on a missing database and on one
without spares, and its planner refusing an unfinished list (all three in
`make test`). `make suppress-mutants` runs the 52 mutants of the `suppress_new` logic
through every bench run, and `make bench-findings` runs the two cases of the
open bench finding (it fails while the finding is open).

`make clock-segments` breaks the functional clock tree into its segments at
the slow corner, with the delay of each and the wire and layers of its nets,
on the final database by default; `CLOCK_ODB=` names another database and
`CLOCK_ESTIMATE=placement` or `global_routing` replaces the SPEF with the
flow's estimates. `make memory-timing` reports setup and hold into and out of
the memories at both corners and how far the memory clock pins can move.
Neither target builds anything.

## Hand-off views

    make views

This builds the views in which the block is handed to the chip, all from the
final database, in `build/views` (none of them is committed), and reads each
one back with the tool that will use it: the GDS with the filler cells, the
abstract LEF, the netlists for simulation and for LVS, Liberty models of func
and shift at the slow and fast corners, the SPEF files of the sign-off run,
the constraints of every mode, the scan description and the results of `make
check-ir`. Run `make signoff` first, because the SPEF files are its own
extraction. A view that cannot be built or read back prints a FAIL line, and
the target fails. `build/views/README.txt` lists the files with the result of
each read-back, and `build/views/lib/model_check.rpt` holds the models' arcs
against the block. `make views-selftest` shows the target failing on a
missing SPEF and on a truncated abstract.

On run r22's database (`make views` in run r22's clone, after `make
signoff` had ended) every view built and read back in 5 min 20 s at two
threads. The models agree with the block within 0.043 ns (clock to output of
`live_valid` at the slow corner, `build/views/lib/model_check.rpt`).

Other targets: `make place` (through detailed placement), `make model`,
`make cases` (regenerates `tests/cases`), `make signoff` (the whole run,
2 h 20 min to 2 h 55 min at eight threads from an empty build; runs r20
to r22).
