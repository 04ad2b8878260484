Runs r30 and r31: release 1.4, the current RTL laid out again
==============================================================

Release 1.4 is the RTL of release 1.3 (``suppress_new``) with the lane
control and dispatch mend, laid out from scratch with release 1.2's
floorplan, spare clusters and flow. The scan modes now time the functional
inputs. Run r30 was ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone of commit 3aa6951, beside a copy of the locked limits, in one make
call at eight threads, started at 06:10:21 UTC on 26 December. It was
stopped at 08:32 in the third repair round, because the rounds were moving
away from closure. Run r31 is the same clone moved to commit 7f1d8cc, which
changes only ``flow/eco.tcl`` among the flow's inputs, so make reran the
flow from the repair stage (``5_3_fillcell``) on run r30's detailed route,
started at 08:32:35 UTC.

Stages to detailed routing
--------------------------

Synthesis gave 38,282 cells (37,335 in release 1.2; the status queue and
the second decoder account for the difference). The starting utilization is
52.39% (``make check-floorplan`` on the trial build of the same RTL, within
52 +/- 0.5%). Global placement to detailed routing took 73 minutes::

   Global route slow setup: worst slack -0.448 ns, -1.16 ns over 9 endpoints
   Global route slow hold: worst slack 0.07 ns, 0.00 ns over 0 endpoints
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 43:30.73 (detailed routing)

The worst paths at global routing run from the step head words of
``sweep_ctrl`` (``g_head[1].u_word/word[*]``) to ``vec_pair[7:9]``, through
about 28 cells, most of them ``xnor2_1`` and ``xor2_1``, for which the kit
has no larger size. No path through the changed dispatch, control or status
logic is among them.

Repair rounds
-------------

.. list-table:: Setup (slow) and hold (fast) on each round's own extraction
   :header-rows: 1
   :widths: 22 26 26 26

   * - Extraction
     - Run r30 (commit 3aa6951)
     - Run r31 (commit 7f1d8cc)
     - Trial t1 (commit de640a8)
   * - Detailed route
     - -0.976 ns (15 endpoints), -0.334 ns
     - same database
     - same database
   * - After round 1
     - -0.807 ns (4), -0.028 ns
     - -0.462 ns (3), -0.060 ns
     - -0.462 ns (3), -0.060 ns
   * - After round 2
     - -1.351 ns (30), -0.307 ns
     - -0.774 ns (3), -0.275 ns
     - -0.323 ns (2), -0.268 ns
   * - After round 3
     - stopped
     - -1.073 ns (4), +0.094 ns
     - -0.249 ns (2), -0.032 ns

Run r30. The design repair of the first two rounds, with ``buf_1`` and
``buf_2`` barred, took ``sg13g2_dlygate4sd3_1`` as its buffer and built
fanout trees of it (16 in round 1). On the second round's extraction the
worst path ran from ``lane0/count[1]`` through dispatch and control into
``live/status_field_queue[51]`` and passed four such delay cells of
0.83 ns each (``fanout42316`` to ``fanout42319``)::

     2    0.045    0.261    0.828    8.368 v fanout42319/X (sg13g2_dlygate4sd3_1)
     3    0.227    0.092    0.243    8.611 v wire42320/X (sg13g2_buf_16)
     4    0.023    0.159    0.921    9.532 v fanout42318/X (sg13g2_dlygate4sd3_1)
     8    0.030    0.190    0.841   10.373 v fanout42317/X (sg13g2_dlygate4sd3_1)
     8    0.025    0.163    0.835   11.209 v fanout42316/X (sg13g2_dlygate4sd3_1)
                                    -1.351   slack (VIOLATED)

The first round's setup repair had also laid a chain of 12 ``buf_1``
rebuffers (``rebuffer41491`` to ``rebuffer41503``, all within 50 um) on
the ``vec_pair[8]`` path. Commit 7f1d8cc bars the delay cells from design
and setup repair, and ``buf_1`` from setup repair. Hold repair keeps them.

Run r31. No delay cell entered a fanout tree, and the status queue paths
left the failing list, but the second and third rounds' setup repair again
laid chains of ``buf_2`` rebuffers on the same three ``vec_pair`` paths
(``rebuffer42203`` to ``rebuffer42213`` in round 2, ``rebuffer42355`` to
``rebuffer42359`` in round 3), legalized up to 75 um from where repair put
them in rows 73% to 82% full. Each chain stage costs 0.10 to 0.12 ns once
routed, and the clock reaches the capturing ``vec_pair`` flops 0.32 ns
before the launching head word, so the paths moved from -0.462 ns to
-1.073 ns over the rounds.

Commit de640a8 takes the chained repeaters out of each round's failing
setup paths before repair (a buffer fed by a buffer, driving one pin,
within 30 um of both neighbours) and runs setup repair from the second
round on without buffering. On run r31's second-round database and
extraction the step took out 6 repeaters. Trial t1 ran that commit's
repair stage on run r30's detailed route.

Sign-off of run r31
-------------------

::

   PASS  lock, design, size, structure, bench (16 of 16), antenna, placement,
         crossings, equiv (6 of 6), grid, coverage, macros, electrical (37 of
         37), corners, power, exceptions, clocks, gatesim (24 of 24), sdc,
         constrained, routing, ir, rtl, mutants, lvs, drc (3 of 3), goals
   FAIL  slack       76 of 78  setup -1.0733 ns, func and bist, slow corner,
                               sweep/ctrl/g_head[1].u_word/word[2] to
                               sweep/ctrl/vec_pair[8]; 4 of 9996 endpoints
                               miss, by 2.428 ns in all
   FAIL  parasitics  0 of 3    spare_sweep_ctrl_11_tielo0_net has no or
                               partial parasitics at every corner
   N/A   frozen, rebuilt, levels, faults; record written to runs/signoff.csv
   SIGNOFF FAIL fac_slice (not signed off): 27 passed; failed: parasitics, slack

Hold is +0.081 ns. Shift and capture, in which the functional inputs are
now timed against the group 0 edge, meet setup and hold at both corners.
The worst path on the third round's own extraction (the repair stage's report, the same -1.073 ns as sign-off)::

   sweep/ctrl/_05636_/Y (sg13g2_xnor2_1)         0.304
   sweep/ctrl/rebuffer42359/X (sg13g2_buf_2)     0.223
   sweep/ctrl/rebuffer42358/X (sg13g2_buf_2)     0.113
   sweep/ctrl/rebuffer42357/X (sg13g2_buf_2)     0.109
   sweep/ctrl/rebuffer42356/X (sg13g2_buf_2)     0.106
   sweep/ctrl/rebuffer42355/X (sg13g2_buf_2)     0.104
   sweep/ctrl/rebuffer42345/X (sg13g2_buf_2)     0.106
   sweep/ctrl/rebuffer41492/X (sg13g2_buf_2)     0.122
   sweep/ctrl/rebuffer40263/X (sg13g2_buf_1)     0.122
   ...
   sweep/ctrl/vec_pair[8]$_DFF_P_/D                  -1.073 slack (VIOLATED)

The checks of the project's own in ``make signoff``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Floorplan, chains
     - pass; 16 chains of 495 to 496 registers (0.20%), 89 spare flops
       off the chains
   * - Hold area, four-state reset (RTL, synthesized, final)
     - pass; hold buffers 2.06% of the cell area
   * - Static drop at 1.25 times the power, slow corner
     - pass; records-only sweep 15.31 mV (1.42%, VDD), shift 11.51 mV
       (1.07%, VSS), sweep with unload 10.00 mV (0.93%, VDD)
   * - BIST on the final netlist, shift simulation at both corners
     - pass
   * - Clock tree, stagger, ``scan_enable`` window
     - pass; insertion 2.694 ns, skew 0.557 ns; D 7.039 to 7.375 ns slow,
       3.016 to 3.120 ns fast at the registers; closest gap 2.496 ns (fast,
       group 0 to 1)
   * - Spare report
     - pass; 89 clusters, 1,514 cells, none in use, 1.71% of the cell area,
       farthest register 198.2 um
   * - Spare report self-test
     - fail: its input builder needs a spare in use (FLW-0959). It belongs
       to the metal-only change and has left ``make signoff`` (commit
       c923dcb).

Views and release bars
----------------------

On run r31's build, after ``make signoff``:

- ``make views ROUTED_STAGE=`` built every view. 22 of 24 steps passed.
  The read-back of both SPEF files failed, because one driver
  (``spare_sweep_ctrl_11_tielo0_net``) is only partly annotated, the net
  that sign-off's parasitics check also fails.
- ``signoff run signoff/fac_slice.toml --release`` gave SIGNOFF FAIL with
  28 passed, the record among them. Failed: parasitics and slack.

``runs/signoff.csv`` holds run r31's figures, written by ``--record``
(setup -1.073 ns, hold +0.081 ns, 38,268 synthesized cells, 38,555 timed
endpoints, power 81.896 mW).

What the runs show, and what they do not
----------------------------------------

- Shown: the current RTL, with the lane control and dispatch mend and the
  scan-mode input timing, lays out from committed files through routing,
  LVS, DRC, antennas, equivalence, the bench on the final netlist and every
  check of the project's own, and shift and capture close with the
  functional inputs timed.
- Not shown: a signed-off release 1.4. Setup misses on four ``sweep_ctrl``
  paths, and one spare tie net is open. Trial t1's stage has no closing
  run. Its figures come from its own repair stage only (below).

Trial t1
--------

Trial t1 ran commit de640a8's repair stage and the stock finishing steps
(``make finish``) on a copy of run r30's results through detailed routing,
in a clone of its own at eight threads, 09:44 to 11:32 UTC. Sign-off was run
on its final database for slack, parasitics, electrical, routing and
antenna only::

   PASS  antenna      1 of 1
   PASS  parasitics   3 of 3
   PASS  electrical   37 of 37
   FAIL  slack        76 of 78  setup -0.24882 ns, func and bist, slow corner,
                                sweep/ctrl/g_head[1].u_word/word[2] to
                                sweep/ctrl/vec_pair[8]; 2 of 9996 endpoints
                                miss, by 0.3839 ns in all
   PASS  routing      6 of 6

No round laid a chain of repeaters that the step then took out (0 in each
round), since setup repair added no buffer after the first round. The
second round split the open tie net of the first round's extraction, and
the third round's extraction had no open net. Hold met at sign-off. DRC,
LVS, the bench on the final netlist and the checks of the project's own
were not run on trial t1. The remaining paths are the same
``vec_pair[8]`` and ``vec_pair[9]`` paths: about 28 cells, most of them
``xnor2_1`` and ``xor2_1`` (one size in the kit), with the capturing clock
0.32 ns before the launching one. Closing them needs the step logic of
``sweep_ctrl`` or the clock arrival at these flops changed, not another
repair round.
