Run r23: spare cells, clock clusters within memory-row bands, the placer's timing view
======================================================================================

This run is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 67fc38b, placed beside a copy of the locked limits so that the lock
check ran, in one make call at eight threads (``NUM_CORES = 8``), with no
other make call in the clone while it ran. It started at 20:06 UTC with an
empty build folder and ended at 22:34 UTC (2 h 28 min).

The run did **not** sign off release 1.2. Sign-off gave SIGNOFF FAIL with 28
items passed and one failed (electrical: three drivers over their
capacitance limit), and one check of the project's own failed (the shift
simulation, on the annotation of the spare cells). Both causes are in the
flow and the check, not in the spare cells' logic, and both are fixed in
later commits, but no closing run has been made on those commits yet.
``make views`` and ``signoff run --release`` were not run on this build.

What changed since run r22
--------------------------

- **Spare cells** (``flow/spare_cells.tcl``, run at the end of scan
  insertion after global placement). 87 clusters of 17 cells (13 spares and
  4 tie cells), 1,479 cells, 17,837 um2 or 1.71% of the standard-cell area
  of the final database. 28 clusters are shared out among 21 regions by
  register count and 59 are added until every register is within 200 um;
  on the final database the farthest register is 200.5 um from a cluster
  (``sweep/rec/g_collar[1].collar/dout_b[0]``). The plan's Floorplan section
  gives the mix, the reach and the names.
- **Clock clusters within memory-row bands** (``flow/cts.tcl``). Leaf
  clusters and clock gate copies are formed within the bands between the
  memory rows (centres 639, 1,447 and 2,135 um), so no tree has sinks on
  both sides of a row. The tree has 51 gate copies (run r22: 35).
- **The placer's timing view** (``flow/gpl_pre.tcl``). The 16 scan ports
  and ``lane0_data[29]``, ``lane1_data[29]`` lose their delays for global
  placement only, because before stitching they connect to nothing and
  timed at minus their arrival.
- **ECO legalization** (``flow/eco.tcl``). The round removes the channel
  blockages before it legalizes and reports where far moves started.
- **Checks and reports.** The chain check names the spare flops as out of
  the chains on purpose; the clock tree, segment, memory timing and
  ``scan_enable`` checks leave out the unclocked spare flops and count
  them; the four-state reset check also runs on the final netlist and
  reports items without a sample as not applicable; the flow scripts'
  run history moved to the flow history document.

Results against run r22
-----------------------

=====================================================  ==================  ==================
Figure                                                 Run r22             Run r23
=====================================================  ==================  ==================
Sign-off verdict                                       PASS, 28 items      FAIL (electrical)
Setup, every mode and corner                           +0.060 ns           +0.134 ns
Hold, every mode and corner                            +0.068 ns           +0.066 ns
Capacitance pins over, slow corner                     0                   3
Insertion delay (sign-off extraction)                  2.784 ns            2.679 ns
Skew over registers and memory clock pins              0.553 ns            0.566 ns
Largest tree spread before the balance                 0.43 ns (gate)      0.226 ns (leaf)
Pads taken out by the balance (first round)            28 of 27 trees      21 of 21 trees
Closest stagger gap                                    2.397 ns fast       2.443 ns fast
Chains                                                 483 to 484          483 to 484
Hold buffers                                           2.13%               1.86%
Static drop, records-only sweep, worst rail            14.73 mV (1.36%)    15.01 mV (1.39%)
Placer's worst slack at its four timing updates        -24.5 ns, fixed     -1.996 to -2.066 ns
Largest ECO legalization move, first round             300.1 um            190.0 um
Standard-cell area                                     1,024,131 um2       1,051,289 um2
Placed cells                                           59,380              61,598
=====================================================  ==================  ==================

Every other check of the project's own passed on run r23's database: the
floorplan with the die area goal, the chains, the hold area, the four-state
reset on the RTL, the synthesized and the final netlist, the static drop of
the three workloads, the BIST on the final netlist, the clock tree, the
stagger and the ``scan_enable`` window. Sign-off's structure, equivalence,
RTL, LVS, DRC, routing, antenna, slack, clocks and constrained checks
passed with the spares in.

Electrical: the repair rounds stopped too early
-----------------------------------------------

The first repair round met setup and hold on its extraction and the round
loop stopped, as it does when timing is met, with three drivers over their
capacitance limit::

   ECO round 1 after design rules slow: slew 137, capacitance 3, fanout 14
   ECO: setup and hold met with no antenna net after round 1, no further round

Sign-off failed on the same three pins (``fanout40927/X`` 372.9 fF and
``place35958/X`` 336.1 fF against 300 fF, ``fanout40936/X`` 616.3 fF against
600 fF, slow corner). In run r22 the first round left setup unmet, so the
second round ran and repaired the capacitance. The loop now goes on while
a capacitance limit is broken (commit 22278d9). A repair of run r23's route
with that rule, in a work folder of its own at eight threads, repeated the
first round exactly (the same legalization moves and figures), then ran a
second round, whose repair left no capacitance miss on its estimates::

   ECO round 2 before design rules slow: slew 137, capacitance 3, fanout 14
   ECO round 2 repaired design rules slow: slew 50, capacitance 0, fanout 1

Its detailed route, extraction and sign-off had not finished when this
record was written, so the routed result is not known.

Shift simulation: open outputs in the SDF
-----------------------------------------

The shift simulation failed at both corners on 1,131 SDF annotation errors,
one for each spare cell, because Icarus cannot match a path to an output
with no connection::

   FAIL  slow: annotation: 1131 SDF errors and 0 warnings
   FAIL  fast: annotation: 1131 SDF errors and 0 warnings

Every other item of the simulation passed. Such a path drives nothing, so
the script now leaves paths to open outputs out of the SDF and logs their
count (commit 0b65590). The fixed script was run again on run r23's
database and sign-off extraction outside the make call, from commit
0b65590 (``python3 scripts/shift_sim.py`` with run r23's ``6_final.odb``,
``6_final.spef`` and chain description): it left 2,523 paths out, had no
SDF error, and passed at both corners (scan_out compares 1,524 to 1,525
per chain)::

   SDF messages: 0 errors, 0 warnings; 0 check limits missing in the SDF
   PASS  slow
   PASS  fast

Clock tree
----------

Before the balance, on the first round's extraction of the routed
database, the largest spread of any tree is 0.153 ns for a clock gate and
0.226 ns for a leaf buffer (``make clock-segments`` on ``5_2_route.odb``
with ``5_3_eco.spef``), against 0.43 ns for the gate copy
``u_offset_gate/u_cell_group1_part2`` that crossed memory row C in run r22.
The registers then spanned 2.351 to 2.721 ns and the memory clock pins
2.068 to 2.399 ns. The balance of the first round took out one pad from
each of 21 trees above its bound of 2.672 ns::

   ECO clock balance: 114 register trees, earliest memory clock pin 2.122 ns, bound 2.672 ns
   ECO clock balance: 21 pads taken out, 21 nets to route again, 0 trees left above the bound

On the sign-off extraction the registers span 2.312 to 2.679 ns and the
memory pins 2.114 to 2.449 ns, so the skew is 0.566 ns. The skew is still
set by the balance's bound over the earliest memory pin, not by a tree's
spread, so the first round suffices for the tree and the second round's
balance (refused by the estimator in run r21's trial, ``EST-0104``) was not
needed. The memory pins now sit earlier than in run r22 (2.114 against
2.231 ns), which is why the skew did not fall with the spread.

The band rule also left one register alone in a band for
``sweep/ctrl/g_slot[0].u_gate/u_cell`` and ``g_slot[1]``: each is a tree of
one register with five pads.

Setup
-----

The worst setup path of run r22 (``sweep/ctrl/sel_offset[46]`` to extractor
1, +0.060 ns with 0.345 ns of skew against it) is no longer the worst. Run
r23's worst functional path is the clock gating check from
``sweep/ctrl/out_valid`` to the enable of ``g_slot[0].u_gate/u_cell_group2``,
+0.134 ns, launched at 2.484 ns and checked at the gate's clock pin, which
stands above its tree. The margin of run r21 (+0.228 ns) was not reached.

ECO legalization
----------------

On run r22's route, a trial of the first round (work folder of its own)
found the five largest moves starting in the sweep channel at the height
of memory row B, from 1,706 to 1,794 um in x, where no cell stood: the
detailed placer treats the channel's 30% blockage as a full blockage. With
the channel blockages removed before legalizing, run r23's first round
reported::

   ECO legalization: largest move 190.0 um (wire40999), 201 of 893 free cells moved more than 20 um
   ECO legalization: far moves from a memory or its halo 41, a full blockage 0, a partial blockage 0, standard cell rows 160; largest memory 190.0 um, cells 77.9 um
   ECO legalization: largest move 1.7 um (sweep/ctrl/wire41816), 0 of 1 free cells moved more than 20 um

The remaining far moves start on memories, where repair put buffers on the
Steiner points of nets that cross a memory row (largest 190.0 um), and in
full rows (largest 77.9 um, rows within 20 um of the start covered
completely). Neither is fixed: the first needs repair to keep buffers off
the memories, the second free room in the rows beside the memory pins.

Global placement
----------------

The placer's worst slack at its four timing updates now moves with the
placement::

   [INFO GPL-0106] Timing-driven: worst slack -1.995632e-09
   [INFO GPL-0106] Timing-driven: worst slack -1.9727953e-09
   [INFO GPL-0106] Timing-driven: worst slack -2.0469741e-09
   [INFO GPL-0106] Timing-driven: worst slack -2.0660131e-09

Layout
------

.. image:: r23_final.png

Not run or not checked
----------------------

``make views`` and ``signoff run --release`` were not run, because the run
failed sign-off. The lock check passed in this run (the clone stood beside a
copy of the locked limits). The record check was not compared
(``--record``), and runs/signoff.csv keeps run r22's figures, since release
1.1 is still the signed-off release.
