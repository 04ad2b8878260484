Run r24: release 1.2 closing run, two capacitance pins short
============================================================

This run is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 8f1e877, placed beside a copy of the locked limits so that the lock
check ran, in one make call at eight threads, with no other make call in the
clone. It started at 23:52 UTC on 24 December with an empty build folder and
ended at 03:03 UTC (3 h 11 min, with other runs beside it on the machine).

The run did **not** sign off release 1.2. Sign-off gave SIGNOFF FAIL with 28
items passed and one failed: electrical, two drivers over their capacitance
limit at the slow corner in every mode. Every check of the project's own
passed. ``make views`` and ``signoff run --release`` were not run.

Cause
-----

Run r24 ran the second repair round that run r23 had skipped, since the
round loop now goes on while a capacitance limit is broken. On its
estimates the second round repaired all three of run r23's drivers
(``capacitance 0``), but after routing two were over again::

   ECO round 2 repaired design rules slow: slew 50, capacitance 0, fanout 1
   ECO round 2 after design rules slow: slew 55, capacitance 2, fanout 8
   ECO: 2 pins over their capacitance limit after the last round

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout40927/X 317.3 fF (at most 300),
     sweep/rec/g_collar[3].collar/dout_b[6]$_DFF_P_/Q 304.1 fF (at most 300)

Repair aims 10% under the limit on Steiner estimates (270 fF for
``fanout40927/X``), and the routed net came out 17% over that. Commit
bf48576 gives repair 25% of capacitance margin and allows a third round;
run r25 is its closing run. Run r25's first round then repaired exactly as
run r24's (the same counts before and after): the wider margin changed
nothing in that round.

The net of ``fanout40927/X`` (a buf_1) has two loads: ``fanout41831/A``,
11 um away, and the antenna diode ``ANTENNA_985``, 584 um away. The diode
was placed beside a gate of the net before repair split it with buffers,
and it stayed behind. Run r24's final database holds 16 diodes more than
100 um from every other pin of their net, up to 1,053 um, and 29 beyond
50 um. Commit d08d1f4 removed such diodes (beyond 50 um) before each
round's repair, for the round's antenna repair to place new ones. A trial of
it on run r24's route (its own work folder, six threads) then found 116
antenna violations after the first round's detailed routing, and antenna
repair crashed (signal 11, in ``RepairAntennas::setDiodeLoc`` on
``dbInst::getBBox``, most likely a destroyed diode still in its index).
Commit 64b7cc4 reverts it.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Run r22 (release 1.1)
     - Run r23
     - Run r24
   * - Sign-off
     - PASS, 28 items
     - FAIL: electrical (3 pins)
     - FAIL: electrical (2 pins)
   * - Setup, every mode and corner
     - +0.060 ns
     - +0.134 ns
     - +0.248 ns
   * - Hold, every mode and corner
     - +0.068 ns
     - +0.066 ns
     - +0.081 ns
   * - Insertion delay, skew (slow, sign-off extraction)
     - 2.784 ns, 0.553 ns
     - 2.679 ns, 0.566 ns
     - 2.675 ns, 0.580 ns
   * - Closest stagger gap
     - 2.397 ns fast
     - 2.443 ns fast
     - 2.443 ns fast (group 0 to 1)
   * - Chains
     - 483 to 484
     - 483 to 484
     - 483 to 484 (0.21%)
   * - Hold buffers
     - 2.13%
     - 1.86%
     - 1.91% (1,238 cells)
   * - Static drop, records-only sweep
     - 14.73 mV (1.36%)
     - 15.01 mV (1.39%)
     - 15.00 mV (1.39%, VDD)
   * - Largest ECO legalization move, round 1 and 2
     - 300.1 um
     - 190.0 um (round 1 only)
     - 190.0 um and 274.5 um
   * - Shift simulation
     - pass
     - FAIL (SDF of open spare outputs)
     - pass at both corners
   * - Die area
     - 6,173,641 um2
     - 6,173,641 um2
     - 6,173,641 um2

The worst setup path is now ``sweep/ctrl/g_head[3].u_word/word[0]`` to
``sweep/ctrl/vec_pair[18]`` at +0.248 ns, above run r21's +0.228 ns. The
placer's worst slack read -1.996, -1.973, -2.047 and -2.066 ns over its four
timing updates, as in run r23. The memory clock pins arrive 2.095 to 2.459
ns and the registers 2.313 to 2.675 ns. The second round's largest
legalization move was 274.5 um, of a buffer that repair put on a memory (7
such far moves), with 97 far moves in full rows up to 70.5 um.

.. image:: r24_final.png
   :alt: Layout of run r24, routed and filled
