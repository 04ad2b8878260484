# fac_slice

`fac_slice` is the fail address compactor and bitmap merger of one test site
of a memory-test processor. It keeps a two-bit history of every address of a
64K-address test window in eight SRAM banks, merges up to two fails a cycle
from the compare logic, tags each fail new or recurring on the live stream
within seven cycles, and at the end of an insertion sweeps the window into
run-length records and a merged history for unload. It is built flat in IHP
SG13G2 at 120 MHz with 38,325 synthesized cells, two run extractors and 14
two-port SRAMs.

![Layout of run r33, routed and filled](runs/r33_final.png)

Release 1.5 is the current RTL and the release to integrate. It is release
1.4 with one more dispatch mend: a fail, and lane 0's word other than a
fail, pass a word other than a fail of the same age in the other lane's
second entry, since that word takes effect after them (interface, Order of
lane words). The run-end counts of the sweep's class stage are built from
full adders, with the same function, so that the step paths meet the clock.
Release 1.4 brought release 1.3's `suppress_new` bit of `live_ctrl`, status
words that wait in the live stream instead of holding commands back, words
other than fails on both lanes taking effect in one cycle, fails passing the
other lane's entry on another bank, same-edge pairs on one word in one tag
word, and scan modes that time the functional inputs, so the chip need not
hold them low.

Release 1.5 is **signed off** by run r33 (runs/r33_release_1_5.rst):
`make signoff SIGNOFF_ARGS=--record` from a clean clone of commit 37f0f67
beside a copy of the locked limits, at eight threads. The clone moved to
commit 3b045b7 (an empty `signoff/pending`) and to commit 9b4464b (the
four-state reset check unrolls loops that Icarus cannot compile) before its
sign-off results, and neither touched an input of the flow.

- Sign-off gave SIGNOFF PASS with 29 checks passed (frozen, rebuilt,
  levels, faults and record not applicable), setup +0.071 ns and hold
  +0.058 ns over every mode and corner.
- Every check of the project's own that `make signoff` runs passed.
- `make views ROUTED_STAGE=` built every view and read each back (24 of 24
  steps), and the release bars (`signoff run --release`) gave SIGNOFF PASS
  with 30 passed, the record among them.

Release 1.4 (runs r30 and r31) was not signed off: it missed setup by
1.073 ns in the sweep's class stage. Release 1.3 (the `suppress_new` bit by
a metal-only change on release 1.2's layout) did not close on metal alone
(run r29, runs/r29_release_1_3.rst); its stage is outside the build
(below). Release 1.2 (commit c4626ac, run r28) and release 1.1 (commit
523ca18, run r22) are signed off. Both have the lane control and dispatch
faults that releases 1.4 and 1.5 mend, their scan modes need every
functional input held low, and release 1.2 ignores bit `[2]` of `live_ctrl`.

## Targets and results

Figures come from run r33 (release 1.5, runs/r33_release_1_5.rst): `make
signoff SIGNOFF_ARGS=--record` in a clean clone of commit 37f0f67 at eight
threads, 12:37 UTC on 26 December to the end of the flow at 15:24, and its
sign-off at commit 9b4464b from 15:42 to 16:41 on the same flow results.
Figures marked as estimates rest on placement or global-routing parasitics.

| Target | Limit | Run r33 (release 1.5) | Run r28 (release 1.2) | Source |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | PASS, 29 passed | PASS, 29 passed | signoff |
| Sparse sweep, records only | at most 528 cycles | 523 | 523 | bench `test=workload` |
| Live latency without contention | at most 7 cycles | 7, and 7 for the 329 tags held to the bound in `commands` | 7 | bench |
| Lane stall at two fails a cycle | 0 | 0 | 0 | bench `test=workload` |
| Bench runs on the RTL and on the final netlist | all pass | 16 of 16, 24 of 24 | 16 of 16, 24 of 24 | signoff bench, gatesim |
| Mutants, all modules and control | 85% and 70% | 96.7%, 100% | 96.7%, 100% | signoff mutants |
| Coverage, lines and branches | 90% | 99.8%, 99.4% | 99.8%, 99.3% | signoff coverage |
| Equivalence, RTL to final netlist | proved | pass | pass | signoff equiv |
| Setup, every mode and corner | 0 | +0.071 ns | +0.234 ns | signoff slack |
| Hold, every mode and corner | 0 | +0.058 ns | +0.029 ns | signoff slack |
| Slew, capacitance, fanout | kit and memory limits | 0 pins over | 0 | signoff electrical |
| Parasitics | every loaded net extracted | pass | pass | signoff parasitics |
| Routing, antennas, LVS, DRC | clean | clean | clean | signoff |
| Die area, starting utilization | 6,340,000 um2, 52% | 6,173,641 um2, 52.42% | 6,173,641 um2, 52.04% | `make check-floorplan` |
| Cells | about 30,000, ceiling 60,000 | 38,325 synthesized | 37,335 | plan, Size |
| Shift chains | 16, within 2% | 495 to 496 registers, 0.20% | 483 to 484, 0.21% | `make check-chains` |
| Stagger, neighbouring group edges | at least 2 ns at each corner | 2.468 ns fast (group 0 to 1) | 2.431 ns | `make stagger-routed` |
| Insertion delay, skew | 3.0 ns, 0.6 ns | 2.765 ns, 0.558 ns | 2.684 ns, 0.586 ns | `make check-clock-tree` |
| Hold buffers | under 10% of cell area | 1.74% | 1.86% | `make check-hold-area` |
| Static drop at 1.25 times the power, worst rail | 2% | records-only sweep 15.31 mV (1.42%), sweep with unload 10.01 mV (0.93%), shift 7.41 mV (0.69%) | 15.00 mV (1.39%) | `make check-ir` |
| `scan_enable` window, shift simulation, four-state reset | met, pass | met, pass at both corners, pass | same | `make check-scan-enable`, `make shift-sim`, `make xcheck-final` |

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
- Release 1.2 (spare cells in the base layers): 87 clusters, 1,480 cells,
  1.70% of the standard-cell area, signed off by run r28 with its views and
  release bars, with the seven items of its job closed or listed in the run
  record (runs/r28_release_1_2.rst): tree spread 0.222 ns, setup +0.234 ns
  with 0.178 ns of skew against the worst path, the placer's slack moving
  with placement, the four-state reset on the final netlist; the repair
  legalization's far moves stay open (below).
- Release 1.3's specification, RTL, model, cases and bench, and its
  metal-only flow. Run r29 (commit a748de3) built it from committed files:
  release 1.2 bit for bit, then the change. It did not close on metal alone
  and is superseded by release 1.4.
- Release 1.4's RTL: the four faults of lane control and dispatch found by
  the bench (LOAD and SWEEP behind STATUS words waiting on a held live
  stream, words other than fails costing the fails behind them cycles, a
  fail waiting for the other lane's entry on another bank, same-edge pairs
  on one word split) are mended. Each has cases in the sign-off bench runs
  `live_stall`, `commands` and `march` and a finding run of its own in `make
  bench-findings`, which failed on the RTL before the mend and pass on it.
  The two `pair_backlog` cases of the earlier bench finding pass too. The
  mutant that the sign-off mutants check left in the status queue's room
  test has a case in `suppress`.
- The scan modes time the 134 functional inputs against the group edges
  (1 ns outside the block, as the functional outputs), with no constant on
  them.
- Release 1.4's layout from committed files (run r31) passed every check
  but setup (-1.073 ns) and one open spare tie net.
- Release 1.5's RTL: a fail, and lane 0's word other than a fail, no longer
  wait for a same-age word other than a fail in the other lane's second
  entry. The finding run `same_age_words` in `make bench-findings` and the
  same cases at the end of the sign-off run `commands` failed on the RTL
  before the mend (8 cycles against 7) and pass on it. The sweep's run-end
  counts are built from full adders, proved equal to the adds they replace.
- Release 1.5's layout from committed files (run r33): SIGNOFF PASS, setup
  +0.071 ns and hold +0.058 ns, and every check of the project's own that
  `make signoff` runs. The repair rounds take chained repeaters out of
  failing setup paths and add no buffer in setup repair after round 1, and a
  round with no repair follows the last one when nets are left open.

Open:

- The repair legalization still moves buffers far in full rows (run r33:
  211.3 um in round 1).
- The RTL four-state reset check compiles a copy of `sweep_ctrl` with the
  full-adder loops unrolled, because Icarus rejects a select of a
  loop-indexed element of a packed array as an assignment target. The copy
  was proved equal to the source once (yosys equivalence, 10,294 cells),
  and no check proves it on every run.
- One surviving mutant (bulk_tx `bist_mode`) cannot be seen at a port under
  legal stimulus (plan, Verification) and has no test; the mutants check
  passes with it (96.7%).
- The synthesized design is 1.28 times the planned size (plan, Size).
- The clock balance runs in the first repair round only. With clusters kept
  within memory-row bands the largest tree spread before the balance fell
  from 0.43 ns (run r22) to 0.222 ns (run r28), and the skew is set by the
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

`make spef-open-selftest` shows the repair rounds' scan for open nets in an
extraction failing on a split net and a truncated file (in `make test`).
`make suppress-mutants` runs the 52 mutants of the `suppress_new` logic
through every bench run. `make bench-findings` (in `make test`) runs the
cases of bench findings one run each: the two `pair_backlog` cases, which
the sign-off runs do not hold, and the five groups of lane control and
dispatch cases (`stalled_status`, `control_latency`, `other_bank`,
`split_pairs`, `same_age_words`), which the sign-off runs `live_stall`,
`commands` and `march` also hold.

Release 1.3's metal-only change is outside the build and CI. Its scripts
stay in the tree: `flow/metal_change.tcl`, `flow/netlist_dump.tcl`,
`scripts/eco_diff.py`, `scripts/spare_cover.py`, `scripts/change_image.tcl`
and `scripts/gds_layer_compare.py`, with release 1.2's four changed units in
`rtl/release_1_2`, release 1.2's checksums in `flow/release_1_2.md5` and the
self-test inputs in `tests/cases`. They run at commit f82830f, where `make
signoff` builds release 1.2, checks its checksum and makes the change (run
r29).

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
On run r28's database (release 1.2, `make views` in run r28's clone after
its `make signoff`) every view built and read back, 24 steps in about 7 min;
the models agree with the block within 0.048 ns (clock to output of
`live_valid` at the slow corner). On run r33's database (release 1.5, `make
views ROUTED_STAGE=` in run r33's clone after its `make signoff`) every view
built and read back, 24 steps in about 9 min; the models agree with the
block within 0.046 ns (clock to output of `rec_valid` at the slow corner).

Other targets: `make place` (through detailed placement), `make model`,
`make cases` (regenerates `tests/cases`), `make signoff` (the whole run,
2 h 20 min to 2 h 55 min at eight threads from an empty build in runs r20
to r22, 3 h 48 min for release 1.2's layout in run r28, and for release 1.5
2 h 47 min through the flow, 61 min of it detailed routing and 68 min two
repair rounds, then 59 min of sign-off and checks in run r33).
