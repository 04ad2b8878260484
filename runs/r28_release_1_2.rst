Run r28: release 1.2
====================

This run is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit c4626ac (branch ``release-1.2``), placed beside a copy of the locked
limits so that the lock check ran, in one make call at eight threads
(``NUM_CORES = 8``), with no other make call in the clone while it ran. It
started at 14:19:14 UTC on 25 December with an empty build folder, on a
machine that had been replaced since run r27, and ended at 18:07:31 UTC
(3 h 48 min; the machine also ran a local CI run, a layout picture and, from 17:05, a trial of the release 1.3 change at four threads beside it).

The run **signed off release 1.2**: ``SIGNOFF PASS fac_slice: 29 passed``
(not applicable: frozen, rebuilt, levels, faults, record), the lock check
among the passed items, and every check of the project's own that ``make
signoff`` runs passed on the same database: the floorplan, the chains, the
hold area, the four-state reset on the RTL, the synthesized and the final
netlist, the static drop, the BIST on the final netlist, the shift
simulation, the clock tree, the stagger and the ``scan_enable`` window. The
checksum of its final database is ``659267387f36c0c9b8cd7ec4728d3244``
(``6_final.odb``), which ``flow/release_1_2.md5`` holds on the branch that
builds release 1.3. ``make views`` and ``signoff run --release`` on this build
passed (below).

Run r27
-------

Run r27 was the same command on commit 5cf8830, started at 12:46:07 UTC on
25 December. Its detailed route was the same database as runs r24, r25 and
the trials below (``5_2_route.odb`` with the same checksum), and it was
stopped in its first repair round, because the pending rows it carried
(electrical, parasitics and slack of run r25) would have failed sign-off
under a verdict with nothing failing under them: sign-off fails a pending
row under which nothing fails. Commit c4626ac takes those rows out. Its logs
were lost with the machine; no figure of it is used below.

What changed since run r26
--------------------------

Only the repair rounds after routing (``flow/eco.tcl``):

- Commit f6572b5: from the second round on, setup repair runs only where the
  round's extraction misses setup.
- Commit 5cf8830: from the second round on, hold repair likewise runs only
  where the extraction misses hold (the smaller of the fast and slow
  corner's slack), design repair runs before timing repair in the first
  round only, and the repair and legalization after timing repair run only
  in the first round or where timing repair ran. ``sg13g2_buf_1`` and
  ``sg13g2_buf_2`` are barred from design repair in every round. A later
  round thus buffers the drivers near their capacitance limit on its
  extraction and splits open tie nets, and adds nothing sized on
  placement estimates unless its extraction misses timing.

Trials of the repair stage before the run
-----------------------------------------

Each trial ran only the repair stage (``make do-5_3_fillcell`` in a work
folder of its own, eight threads) on a copy of run r25's results up to
detailed routing. Their logs were lost with the machine; the figures below
were copied from them into the release 1.2 pending row and the commit
messages when they ran.

Trial e3 (commit f6572b5 with ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred
from design repair, not committed)::

   round 1: 44 drivers near their limit buffered; routed with 0 violations;
            after: setup met (0.000 ns on a latch path), hold +0.020 ns fast,
            capacitance 1 (fanout40970/X 0.347 pF of 0.300), slew 90 pins,
            1 open tie net; largest legalization moves 195.8 um (wire41035,
            from a memory) and 1.7 um
   round 2 (design and hold repair as before): design repair 42 buffers and
            31 resized, hold repair 35 buffers, setup -0.089 ns on the
            estimates; stopped

Trial e4 (commit 5cf8830, its second round alone, from trial e3's
first-round database through a trial-only switch)::

   round 2: 3 drivers buffered (fanout40970/X, fanout40984/X 0.265 pF,
            place33110/X 0.259 pF), no design or timing repair, open tie net
            split (spare_sweep_rec_6_tielo4), 8 nets changed, largest
            legalization moves 12.8 um and 7.6 um; after: setup met, hold
            +0.023 ns fast and +0.220 ns slow, capacitance 0, slew 89,
            fanout 17, antenna nets 0, open nets 0, 0 routing violations;
            the loop stopped after round 2

Repair rounds of the run
------------------------

From the run's log (``ECO round`` lines; timing on the flow's constraints on
each round's own extraction)::

   round 1 before: setup -1.034 ns (12 endpoints), hold -0.286 ns fast,
                   capacitance 8 pins, 44 drivers over 85% of their limit
   round 1: 44 capacitance buffers; clock balance 21 pads out of 21 trees
            (bound 2.672 ns over the earliest memory clock pin, 2.122 ns);
            legalization: largest move 195.8 um (wire41035), 203 of 900
            free cells more than 20 um, of those 31 from a memory or its
            halo (largest 195.8 um) and 172 in standard cell rows (largest
            77.9 um); second legalization 1.7 um
   round 1 after:  setup met (0.000 ns), hold +0.020 ns fast, capacitance 1
                   (fanout40970/X 0.347 pF of 0.300), 1 net open
                   (spare_sweep_rec_6_tielo1_net), 0 antenna nets, 0 routing
                   violations
   round 2: 3 capacitance buffers (fanout40970/X, fanout40984/X 0.265 pF,
            sweep/g_extract[0].extract/place33110/X 0.259 pF); no design,
            setup or hold repair (both met on the extraction); the open tie
            net split onto the new tie cell spare_sweep_rec_6_tielo4;
            largest moves 12.8 um and 7.6 um
   round 2 after:  setup met, hold +0.024 ns fast and +0.184 ns slow,
                   capacitance 0, 0 nets open, 0 antenna nets, 0 routing
                   violations; the loop stops

The first round is trial e3's round and the second trial e4's, with the
same buffers and moves; the second round's figures after routing differ in
the last digits (hold +0.024 against +0.023 ns fast), since the run routed
the round from its own database.

Results against run r22
-----------------------

Sign-off figures are from ``build/signoff/full`` of this run, the project's
own from the same ``make signoff`` call.

=====================================================  ==================  ==================
Figure                                                 Run r22 (rel. 1.1)  Run r28 (rel. 1.2)
=====================================================  ==================  ==================
Sign-off verdict                                       PASS, 28 items      PASS, 29 items
Setup, every mode and corner                           +0.060 ns           +0.234 ns
Hold, every mode and corner                            +0.068 ns           +0.029 ns
Capacitance, slew and fanout pins over                 0                   0
Insertion delay (sign-off extraction, slow)            2.784 ns            2.684 ns
Skew over registers and memory clock pins              0.553 ns            0.586 ns
Largest tree spread before the balance                 0.43 ns (gate)      0.222 ns (leaf), 0.156 ns (gate)
Pads taken out by the balance (first round)            28 of 27 trees      21 of 21 trees
Closest stagger gap                                    2.397 ns fast       2.431 ns fast (group 0 to 1)
Chains                                                 483 to 484          483 to 484 (0.21%)
Hold buffers                                           2.13%               1.86%
Static drop, records-only sweep, worst rail            14.73 mV (1.36%)    15.00 mV (1.39%, VDD)
Placer's worst slack at its four timing updates        -24.5 ns, fixed     -1.996 to -2.066 ns
Largest ECO legalization move, round 1 / round 2       300.1 um / -         195.8 um / 12.8 um
Standard-cell area (sign-off figure)                   1,024,130 um2       1,053,900 um2
Spare cells                                            none                87 clusters, 1,480 cells, 1.70%
=====================================================  ==================  ==================

The other drops of run r28 at 1.25 times the power, slow corner: sweep with
unload 10.01 mV (0.93%, VDD), shift 9.77 mV (0.90%, VDD). The slow corner's
stagger gaps are 4.619 ns and more. The die (2,677.44 x 2,305.80 um,
6,173,641 um2) and the starting utilization (52.04%) are release 1.1's.

The seven items of the release 1.2 job
--------------------------------------

1. **Skew.** The clock clusters kept within memory-row bands (run r23) hold:
   before the balance, on the first round's extraction of the routed
   database, the largest spread of any tree is 0.222 ns for a leaf buffer and
   0.156 ns for a gate copy, against 0.43 ns in run r22 (``make
   clock-segments`` on this run's ``5_2_route.odb`` with its first-round
   ``5_3_eco.spef``, in a work folder of its own; insertion 2.716 ns and
   skew 0.640 ns before the balance). After the balance the sign-off
   extraction gives 2.684 ns and 0.586 ns. The skew is set by the balance's
   bound over the earliest memory clock pin (2.122 ns + 0.55 ns), not by a
   tree's spread.
2. **Setup.** The worst path is now ``sweep/ctrl/sel_offset[31]`` to
   extractor 0's ``run_class[0]``, +0.234 ns (func and bist, slow corner):
   launched at 2.426 ns under the gate copy
   ``sweep/ctrl/u_offset_gate/u_cell_part2``, captured at 2.248 ns under
   ``sweep/g_extract[0].extract/u_gate/u_cell``, so 0.178 ns of skew stands
   against it (run r22's worst: 0.345 ns). Run r21's margin (+0.228 ns) is
   reached with the tree within its limits.
3. **Repair legalization.** Open in part. Run r22's 300 um moves came from
   the channel blockages, which the round now removes before it legalizes.
   The largest move of each round is 195.8 um and 1.7 um in round 1 and
   12.8 um and 7.6 um in round 2. The far moves left in round 1 start on
   memories (31 cells, largest 195.8 um: repair puts buffers on the Steiner
   points of nets that cross a memory row) and in full rows (172 cells,
   largest 77.9 um). Neither is fixed: the first needs repair to keep
   buffers off the memories, the second free room in the rows beside the
   memory pins. Setup and hold are met after the round's own routing and
   extraction, so these moves cost no margin in this run.
4. **Balance in the second round.** Not needed: item 1's figures show that
   no tree spreads beyond the bound after the first round's balance, and the
   skew is set by the bound, so the balance stays in the first round only.
   The estimator's refusal (``EST-0104``) of a balance in the second round
   was not pursued further for that reason, and its cause is not known.
5. **Placement's timing view.** The placer's worst slack now moves with the
   placement (``GPL-0106``: -1.996, -1.973, -2.047, -2.066 ns), since the
   scan ports and the two unconnected lane data bits lose their delays for
   global placement only (run r23).
6. **Four-state reset on the final netlist.** ``make xcheck-final`` ran on
   this run's final netlist and passed; items that take no sample are
   reported not applicable with their reason (for example ``rec_data: no
   sample, rec_valid is held low in bist_mode``), not as passes.
7. **Script comments.** The run history lives in runs/flow_history.rst;
   the flow scripts keep only what an engineer would not expect (run r23's
   commit).

Worst paths
-----------

From sign-off's slack check (``build/signoff/full/report.json``)::

   setup/func/slow_1p08V_125C    +0.234 ns  sweep/ctrl/sel_offset[31]$_DFF_P_/Q to
                                            sweep/g_extract[0].extract/run_class[0]$_DFF_P_/D
   setup/func/typ_1p20V_25C      +1.733 ns  rec_ready to sweep/rec/rec_data[95]$_DFF_P_/D
   setup/shift/slow_1p08V_125C   +3.090 ns  scan_chain6_lockup1/Q to sweep/ctrl/g_head[3].u_word/word[31]/SCD
   hold/capture/fast_1p32V_m40C  +0.029 ns  live/live1_collar/bist_a_data_even/Q to
                                            live/live1_collar/expect_a2[0]$_DFF_P_/D
   hold/func/fast_1p32V_m40C     +0.047 ns  live/live1_collar/bist_b_addr[1]/Q to
                                            live/live1/u_macro/B_BIST_ADDR[1]

Layout
------

.. image:: r28_final.png
   :alt: Run r28's final database, routed and filled

``make layout-image`` on the run's ``6_final.odb``, in a work folder of its
own.

Views and release bars
----------------------

In the run's clone, after the run: ``make views`` (18:09 to 18:17 UTC, 24
steps, each view read back by the tool that uses it) gave ``views: PASS``.
The clone was then fast-forwarded to commit 82673f6, which adds this record,
the README, the integration guide, runs/signoff.csv as the run wrote it and
the pending list without the release 1.2 flow row, and ``signoff run
signoff/fac_slice.toml --release --out build/signoff/release -j 8`` on the
same build gave ``SIGNOFF PASS fac_slice: 30 passed; not applicable:
frozen, rebuilt, levels, faults``, with the record compared (23 of 23
figures) and the lock check among the passed items. This is release 1.2.

Not run or not checked
----------------------

- The run was not repeated; its stages up to detailed routing give the same
  database as runs r24, r25 and r27 (``5_2_route.odb``
  ``da8a6c785141359747a3ff3b7216fd14``).
- The typical corner is timed by sign-off and not held to a bar of its own
  beyond sign-off's.
