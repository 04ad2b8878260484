Run r33: release 1.5, signed off
================================

Release 1.5 is release 1.4 with two changes of RTL: ``fail_dispatch`` lets
a fail, and lane 0's word other than a fail, pass a same-age word other
than a fail in the other lane's second entry, and ``sweep_ctrl`` builds the
run-end counts of its class stage from full adders. Run r33 was ``make
signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 37f0f67 beside
a copy of the locked limits, at eight threads, started at 12:37 UTC on
26 December. It is laid out from scratch with release 1.4's floorplan,
spare clusters and flow, and the repair stage adds a round with no repair
where the last round leaves nets open (commit 2449e75, not needed here).

The clone moved twice before its sign-off results, and neither move touched
an input of the flow:

- to commit 3b045b7 after the repair rounds met timing, which empties
  ``signoff/pending`` of its setup row;
- to commit 9b4464b, which changes the four-state reset check. The first
  pass of ``make signoff`` failed that check at compile and was stopped
  during DRC. ``make signoff SIGNOFF_ARGS=--record`` then ran again on the
  same flow results (only the GDS merge ran again), from 15:42 UTC.

Timing of the sweep paths
-------------------------

Run r31 missed setup by 1.073 ns on paths from the step head words to
``vec_pair[7:9]`` through about 28 cells, mostly ``xnor2_1`` and
``xor2_1``. The run-end counts were a serial chain of adds per group of
eight and the pair sums added two counts. Yosys merges a chain or a tree of
adds into one multiply-accumulate, so writing the adds in another order
changes nothing. The counts are now two layers of full adders per group,
and each pair sum adds the two groups' bits by weight, beside the counts.
Registers and function are unchanged: Yosys ``equiv_make``,
``equiv_simple`` and ``equiv_induct`` proved the old and new unit equal
(10,070 of 10,070 cells), and the same proof failed on a variant with one
``pair_now`` bit inverted. On the unit alone (slow corner, ideal clocks, no
wire):

=====================================  ==================  ==================
Slack of the path                      Before              After
=====================================  ==================  ==================
Head words to ``vec_pair``             4.023 ns, 24 cells  5.235 ns, 16 cells
Worst into ``vec_pair``                4.023 ns            4.987 ns
Worst of the unit                      3.979 ns            3.786 ns
=====================================  ==================  ==================

The unit's worst path is now from ``vec_pair`` and ``vec_split`` through
the rank stage into ``sel_offset``. It was the worst path at global
routing, and the repair rounds closed it.

Stages to detailed routing
--------------------------

Global routing gave setup -0.083 ns at the slow corner on 27 endpoints
(-0.50 ns in all), against -0.448 ns in run r30, with the worst path from
``vec_pair[0]`` to ``sel_offset[141]``::

   Global route slow setup: worst slack -0.083 ns, -0.50 ns over 27 endpoints
   Global route fast hold: worst slack 0.052 ns, 0.00 ns over 0 endpoints

Detailed routing took 61 minutes and ended with no violation.

Repair rounds
-------------

.. list-table:: Setup (slow) and hold (fast) on each round's own extraction
   :header-rows: 1
   :widths: 30 35 35

   * - Extraction
     - Run r33
     - Run r31 (release 1.4)
   * - Detailed route
     - -0.518 ns (22 endpoints), -0.321 ns
     - -0.976 ns (15), -0.334 ns
   * - After round 1
     - -0.082 ns (4), -0.071 ns
     - -0.462 ns (3), -0.060 ns
   * - After round 2
     - +0.071 ns, +0.058 ns
     - -0.774 ns (3), -0.275 ns
   * - After round 3
     - not run
     - -1.073 ns (4), +0.094 ns

After round 1 the four misses ran from ``vec_class[248]`` to
``step_order[375:383]`` through a chain of 33 single-load rebuffers
(``rebuffer40018`` to ``rebuffer40054``) that the repair at global routing
had laid. Round 2 took out 25 chained repeaters on the failing paths, set
no new buffer, and met setup and hold with no capacitance miss, antenna net
or open net, so no third round ran::

   ECO round 2: 25 chained repeaters within 30 um of their neighbours taken out of the failing setup paths
   ECO round 2 after setup slow: worst 0.000 ns, tns 0.000 ns, endpoints 0
   ECO round 2 after hold fast: worst 0.058 ns, tns 0.000 ns, endpoints 0
   ECO: setup and hold met with no capacitance miss, no antenna net and no open extraction after round 2, no further round

The 0.000 ns is the scan-enable input's own bound into
``u_clock_ctrl/u_select_latch1``; the worst register path read +0.071 ns
(``vec_class[248]`` to ``vec_piece[1]``).

Sign-off
--------

Sign-off gave SIGNOFF PASS, 29 checks passed (frozen, rebuilt, levels,
faults and record not applicable). The worst slack over every mode and
corner, from the report of the sign-off run::

   setup/func/slow_1p08V_125C 0.07097 ns (at least 0), sweep/ctrl/vec_class[248]$_DFF_P_/Q to sweep/ctrl/vec_piece[1]$_DFFE_PP_/D
   setup/shift/slow_1p08V_125C 2.8654 ns (at least 0), scan_chain14_lockup1/Q to live/live1_collar/bist_a_wen$_DFF_PN0_/SCD
   hold/func/fast_1p32V_m40C 0.05782 ns (at least 0), live/status_field_queue[4]$_DFFE_PP_/Q to live/live1/u_macro/B_DIN[6]
   hold/shift/fast_1p32V_m40C 0.095865 ns (at least 0), bank7/read_slot[2]$_DFF_P_/Q to sweep/ctrl/g_head[4].u_word/word[10]$_DFF_P_/SCD

bist equals func, and capture meets setup by 4.177 ns. The repair
extraction's +0.071 ns equals sign-off's.

=====================================  =====================  =====================
Figure                                 Run r31 (release 1.4)  Run r33 (release 1.5)
=====================================  =====================  =====================
Sign-off                               FAIL, 27 passed        PASS, 29 passed
Setup, every mode and corner           -1.073 ns              +0.071 ns
Hold, every mode and corner            +0.081 ns              +0.058 ns
Cells, sign-off's count of synthesis   38,268                 38,325
Standard-cell area                     1,074,079 um2          1,073,419 um2
Wire length                            4.93 m                 5.06 m
Hold buffers                           2.06%                  1.74%
Insertion delay, skew                  2.694 ns, 0.557 ns     2.765 ns, 0.558 ns
Closest stagger gap, fast              2.496 ns               2.468 ns
Static drop, records-only sweep, VDD   15.31 mV               15.31 mV
Spare clusters, cells                  89, 1,514              85, 1,445
=====================================  =====================  =====================

Every check of the project's own that ``make signoff`` runs passed:
floorplan (52.42% at the start), chains (495 to 496 registers), hold area,
the four-state reset check on the RTL and on both netlists, drop, BIST on
the final netlist, shift simulation, spare report, clock tree, stagger and
the ``scan_enable`` window.

The first pass of ``make signoff`` failed the four-state reset check on the
RTL: Icarus stopped at compile on ``sweep_ctrl``'s full adders, since it
rejects a select of a loop-indexed element of a packed array as an
assignment target (``ends_carry[g][0]``). The RTL builds the same netlist
only as written (two rewrites for Icarus gave another synthesis netlist),
so the check now unrolls each constant-bound loop with such a target in a
copy of the file (``scripts/unroll_loops.py``). Yosys proved the unrolled
copy equal to the source (10,294 of 10,294 cells), the check passes, and
its self-test still fails on the planted faults.

Run r34, beside it
------------------

Run r34 laid out the same RTL with the rank stage's counts in carry-save
form as well (a branch commit, c7e2eaa, not on main), in case run r33's
rounds did not close. Its global routing gave -0.103 ns on three endpoints
and its detailed route -0.574 ns on 19. It was stopped in its first repair
round once run r33 had met timing.

Views and release bars
----------------------

``make views ROUTED_STAGE=`` in the clone after ``make signoff`` built every
view and read each back, 24 steps in about 9 minutes. The models agree with
the block within 0.046 ns (clock to output of ``rec_valid`` at the slow
corner). ``signoff run signoff/fac_slice.toml --release`` on the same build
gave SIGNOFF PASS with 30 passed (frozen, rebuilt, levels and faults not
applicable), the record among them. It notes that the kit's extra DRC
rules were not run, because the release has over 10,000 cells.

Not run or open
---------------

- Legalization in the repair rounds still moves cells far in full rows
  (round 1: 211.3 um for ``bank7/u_collar/wire41335``).
- The round with no repair after the last round (commit 2449e75) did not
  run here, so it has not yet run on any layout.
- The unrolled copy of ``sweep_ctrl`` that the reset check compiles was
  proved equal to the source once, by hand, and not on every run.
- The sign-off equivalence check rests 8 of 28,659 compare points
  (``live.status_field_queue`` bits) on 20,000 random cycles, not a proof.
