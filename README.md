# fac_slice

`fac_slice` is the fail address compactor and bitmap merger of one test site
of a memory-test processor. It keeps a two-bit history of every address of a
64K-address test window in eight SRAM banks, merges up to two fails a cycle
from the compare logic, tags each fail new or recurring on the live stream
within seven cycles, and at the end of an insertion sweeps the window into
run-length records and a merged history for unload. It is built flat in IHP
SG13G2 at 120 MHz with 37,335 synthesized cells, two run extractors and 14
two-port SRAMs.

![Layout of run r28, routed and filled](runs/r28_final.png)

Release 1.2, the RTL of release 1.1 laid out again with spare cells in the
base layers, is **signed off** at commit c4626ac by run r28: `make signoff
SIGNOFF_ARGS=--record` from a clean clone of that commit, placed beside a
copy of the locked limits, in one make call at eight threads, gave SIGNOFF
PASS (29 items passed, the lock check among them), and every check of the
project's own passed on the same database (runs/r28_release_1_2.rst). Its
final database has the checksum 659267387f36c0c9b8cd7ec4728d3244
(`6_final.odb`). `make views` on run r28's build passed (24 steps, about 7 min),
and the release bars (`signoff run signoff/fac_slice.toml --release`, on
the same build in the same clone, fast-forwarded to commit 82673f6, which
adds only documents and records) gave SIGNOFF PASS with 30 items, the record
of runs/signoff.csv compared among them.

Release 1.1 (commit 523ca18, run r22, no spare cells) was signed off before
it, with its release bars passed. Release 1.0 (commit e36a41f, run r21) was
not signed off: its clock tree missed 3.0 ns and 0.6 ns. Runs r23 to r26 on
the spare-cell layout did not sign off (capacitance pins left by the repair
rounds, then a third repair round that broke setup and routing); commits
f6572b5 and 5cf8830 made the later repair rounds mend only what their own
extraction shows, and run r28 carries them. Run r27, the same command on
commit 5cf8830, was stopped in its first repair round because of stale
pending rows.

Release 1.2 builds from the base variant of the flow (`make finish`), whose
four units that release 1.3 changed are kept as release 1.2 has them in
`rtl/release_1_2`; `make change` checks the base against
`flow/release_1_2.md5` (`make base-checksum`) before it starts, so a base
that differs from run r28's is never changed. Release 1.2 itself, with its own
records, is rebuilt by `make signoff` on commit c4626ac (branch
`release-1.2`), as run r28 did.

Release 1.3 adds bit `[2]` of `live_ctrl` (`suppress_new`) by a metal-only
change on release 1.2's layout (`make change`, plan, Metal-only change). The
specification, review, RTL, model, cases and bench are done, and the RTL is
frozen again with it. The change **does not close on metal alone**.

- Closing run r29 (runs/r29_release_1_3.rst) ran `make signoff
  SIGNOFF_ARGS=--record` from a clean clone of commit a748de3, beside a copy
  of the locked limits, in one make call at eight threads, 3 h 38 min. It
  rebuilt release 1.2 bit for bit (every stage database equal to run r28's,
  base checksum passed), then made the change with that commit's stage
  (trial m5's).
  - Sign-off gave SIGNOFF OPEN with 26 checks passed, frozen, equivalence
    with the new RTL and DRC among them. Open: setup -2.165 ns at the slow
    corner, one Metal2 short (an LVS fault too) and one antenna net on
    Metal4.
  - The GDS comparison passed: only Metal1 to Metal5 and Via1 to Via4
    differ, and no cell moved.
  - `make views ROUTED_STAGE=` passed all 24 steps. The release bars
    (`signoff run --release`) gave SIGNOFF FAIL with 27 passed, the record
    among them. Failed: slack, antenna, routing and LVS.
  - Every check of the project's own passed but the shift simulation, which
    could not annotate three spare NOR2s used as inverters. Both inputs of
    each sit on one net, which Icarus Verilog cannot annotate. The check's
    netlist now gives a repeated input a wire of its own. Rerun with that
    fix on run r29's database after the run, outside make, it passed at
    both corners.
- After run r29, the stage on main changed, in trials on run r28's
  database (runs/m1_metal_change.rst, trials m6 to m9):
  - A held spare tie net that shorts a changed net is laid again.
  - Long changed nets get spare `buf_2` repeaters.
  - The stage counts only each routing pass's own markers, since the
    router repeats the earlier reports' markers.
  - Trial m7 ran this stage before the marker count was fixed. Routing,
    LVS, DRC, frozen, equivalence, the BIST on the final netlist and the
    GDS comparison pass. Setup misses by 0.288 ns on 15 endpoints. Every one
    of those paths runs through the release 1.2 cell `live/_1621_` and four
    spare cells: two 1x gates and two `buf_2` repeaters. Two changed nets
    are over the antenna ratio on Metal4.
  - Trial m8 (gates placed by each input net's nearest point) was worse,
    -0.562 ns, and was reverted.
  - Trial m9 ran main's current stage (commit 930e088) on the same
    database. Its final database is the same file as trial m7's, so trial
    m7's sign-off figures hold for it. No closing run of this stage has been
    made.
- Setup has missed in six trials (m2 to m5, m7, m8) and in run r29. What the next spare
  placement needs (spares near the live path, 2x and 4x drives, antenna
  diodes) is in the run record.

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

### Release 1.2, run r28

| Target | Limit | Run r28 (release 1.1, run r22) | Source |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | PASS, 29 items (PASS, 28 items) | signoff |
| Setup, every mode and corner | 0 | +0.234 ns (+0.060 ns) | signoff slack |
| Hold, every mode and corner | 0 | +0.029 ns, capture, fast (+0.068 ns) | signoff slack |
| Slew, capacitance, fanout | kit and memory limits | 0 pins over (0) | signoff electrical |
| Insertion delay, skew | 3.0 ns, 0.6 ns | 2.684 ns, 0.586 ns (2.784, 0.553) | `make check-clock-tree` |
| Largest tree spread before the balance | none (issue item) | 0.222 ns leaf, 0.156 ns gate (0.43 ns gate) | `make clock-segments` on the first round's extraction |
| Stagger | at least 2 ns at each corner | 2.431 ns fast, group 0 to 1 (2.397 ns) | `make stagger-routed` |
| Chains | within 2% | 483 to 484, 0.21% (same) | `make check-chains` |
| Hold buffers | under 10% | 1.86% (2.13%) | `make check-hold-area` |
| Static drop, records-only sweep | 2% at 1.25 times the power | 15.00 mV, 1.39%, VDD (14.73 mV, 1.36%) | `make check-ir` |
| `scan_enable` window, shift simulation | met, pass at both corners | met, pass | `make check-scan-enable`, `make shift-sim` |
| BIST on the final netlist, four-state reset | pass | pass; items without a sample not applicable | signoff gatesim, `make xcheck-final` |
| Die area, starting utilization | 6,340,000 um2, 52% | 6,173,641 um2, 52.04% (same) | `make check-floorplan` |
| Placer's worst slack | moves with placement | -1.996 to -2.066 ns (-24.5 ns, fixed) | flow log, GPL-0106 |
| Largest repair legalization move | none (issue item) | round 1: 195.8 um, round 2: 12.8 um (round 1: 300.1 um) | flow log |
| Spare cells | 1% to 2% of cell area, a cluster near every register | 87 clusters, 1,480 cells, 1.70%, farthest register 200.5 um | `make spare-report` |

### Release 1.3 metal-only change: closing run r29 and trial m7

Run r29 is the closing run (commit a748de3, trial m5's stage, database equal
to trial m5's). Trial m7 ran the later stage (commit 90b313e) on run r28's
database. It is a trial and not a closing run.

| Target | Limit | Run r29 | Trial m7 | Source |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | OPEN, 26 passed; open: slack, antenna, routing, lvs | FAIL, 26 passed; routing and lvs failed only as pending rows with nothing under them (since removed), record against release 1.2's figures; open: slack, antenna | signoff |
| Release 1.2 rebuilt | base checksum | pass, every stage equal to run r28's | (run r28's database) | `make base-checksum` |
| Hand-off views, release bars | pass | views pass (24 steps); release bars FAIL, 27 passed, failed: slack, antenna, routing, lvs | not run | `make views`, `signoff run --release` |
| Base layers unchanged | frozen placement, base layers, ports, pins, outline | pass, 8 of 8 | pass, 8 of 8 | signoff frozen |
| GDS by layer | only metal and via layers differ | pass: Metal1 to Metal5, Via1 to Via4, 0 cells moved | pass, the same nine layers | `make gds-compare` |
| Equivalence with the new RTL | proved | pass, 6 of 6 | pass, 6 of 6 | signoff equiv |
| Setup, every mode and corner | 0 | -2.165 ns, 54 endpoints | -0.288 ns, 15 endpoints | signoff slack |
| Hold, every mode and corner | 0 | +0.043 ns | +0.043 ns | signoff slack |
| Antenna | clean | 1 net, live/_0378_ on Metal4 | 2 nets, live/_0382_ and eco_spare_live_4_buf0_x on Metal4 | signoff antenna |
| Routing, LVS | clean | 1 Metal2 short (eco_live__0393 with spare_bank6_1_tielo0_net), also in LVS | clean, clean | signoff routing, lvs |
| DRC, capacitance, parasitics, BIST on the final netlist | pass | pass | pass | signoff drc, electrical, parasitics, gatesim |
| Shift simulation | pass at both corners | fail: 3 joined-input cells not annotated (the check's fault); with the fix, rerun after the run: pass at both corners | not run | `make shift-sim` |
| Other own checks (chains, hold area, reset, drop, tree, stagger, `scan_enable`) | as release 1.2 | pass: chains 483 to 486, hold buffers 1.86%, drop 15.00 mV, insertion 2.665 ns, skew 0.581 ns, stagger 2.433 ns fast | not run | `make signoff` |
| Spares used | | 9 flops, 19 gates | 9 flops, 19 gates, 12 buffers | planner report |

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
  release 1.2 bit for bit, then the change. Frozen, equivalence with the new
  RTL, DRC and the GDS comparison by layer pass on it, and so do the views.
  Its sign-off stays open (below).

Open (releases 1.1 and 1.2 are signed off; `signoff/pending` lists the
bench finding below and the open items of release 1.3 with their figures):

- Release 1.3 (`suppress_new`, metal only): the closing run r29 (commit
  a748de3) is not signed off (setup -2.165 ns, one short, one antenna net).
  The later stage of trial m7 leaves setup -0.288 ns through far 1x spares
  and two antenna nets on Metal4 (rows in `signoff/pending`), and has no
  closing run yet. The spare clusters hold no antenna diode and one flop
  each.
- Bench finding (`make bench-findings`, in `signoff/pending`): after a bank
  conflict leaves lane 1 one fail behind, a same-edge pair on one word on
  the next edge leaves in two tag words, where the interface gives one. The
  dispatch logic is release 1.2's. Not fixed.
- Release 1.2's repair legalization still moves buffers that repair put on
  a memory up to 195.8 um and buffers in full rows up to 77.9 um in the
  first round (run r28); timing and capacitance are met after the round's
  own routing, so it cost no margin there.

- One surviving mutant (bulk_tx `bist_mode`) cannot be seen at a port under
  legal stimulus (plan, Verification) and has no test; the mutants check
  passes with it (96.7%).
- The synthesized design is 1.25 times the planned size (plan, Size).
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
the sign-off runs do not hold, and the four groups of lane control and
dispatch cases (`stalled_status`, `control_latency`, `other_bank`,
`split_pairs`), which the sign-off runs `live_stall`, `commands` and `march`
also hold.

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
`live_valid` at the slow corner).

Other targets: `make place` (through detailed placement), `make model`,
`make cases` (regenerates `tests/cases`), `make signoff` (the whole run,
2 h 20 min to 2 h 55 min at eight threads from an empty build in runs r20
to r22, 3 h 48 min for release 1.2's layout in run r28 with other work
beside it; on this branch it also makes and signs off the change).
