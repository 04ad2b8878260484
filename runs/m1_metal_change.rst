Trial m1: the metal-only change of release 1.3 on run r23's database
====================================================================

Trial m1 applies the release 1.3 change (``live_ctrl`` bit ``suppress_new``)
to run r23's final database with ``flow/metal_change.tcl``, in a work folder
of its own, at six threads. Run r23 is the release 1.2 candidate that failed
sign-off on three capacitance pins, so those three pins fail here too. Run
r24 is release 1.2's closing run and was still running, so trial m1 stands
in for it. The stage's script was that of commit 37b8f40, and its planner
lacked the loop fix of that commit, which came after the sign-off run below.

Figures come from the planner's report (``6_0_metal_change.rpt``), the
stage's log, ``make gds-compare`` and a sign-off run of a copy of the
configuration with the trial's files and ``--only
equiv,frozen,structure,antenna,routing,slack,electrical,clocks``. DRC, LVS,
the drop, the views and the project's own checks were not run on the trial.

What the change uses
--------------------

The planner found 40 endpoints that differ (``tag_valid`` and tag word bits
of both lanes) and nine new registers, and left out five registers that the
new synthesis keeps and nothing reads (bit 29 of the lane heads, bit 30 of
the BIST operation), as the layout flow had. Two rectification points fix
every endpoint: ``live/present[0]`` and, for lane 1, ``live/_0383_`` (the
suppress_recurring term of ``present[1]``). The new logic, mapped by ABC onto
the spare kinds, took 15 gates in the run below and 19 after the loop fix.

.. list-table:: Spare flops for the new registers
   :header-rows: 1
   :widths: 40 30 30

   * - Register
     - Spare
     - From its anchor
   * - ``control/live_ctrl[2]``
     - ``spare_dispatch_1_flop0``
     - 52.6 um
   * - ``dispatch/dispatch_suppress_new[0]``, ``[1]``
     - ``spare_dispatch_0_flop0``, ``spare_bank6_0_flop0``
     - 245.5 um, 252.9 um
   * - ``live/carry_suppress_new[0]`` to ``[5]``
     - ``spare_live_5``, ``live_0``, ``lane0_0``, ``live_4``, ``lane1_0``,
       ``bank6_1`` (``flop0`` each)
     - 136.8 to 483.1 um

Each cluster has one flop, so the nine flops spread over nine clusters up to
483 um from the registers they continue. The chains grew to 483 to 486
registers (0.6%), and the stage changed 95 nets.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Trial m1
   * - ``make gds-compare``
     - PASS. 0 base layers differ, 0 instances moved, added or removed, 0
       cell definitions differ. Metal1 to Metal5 and Via1 to Via4 differ
       (XOR: Metal2 1,897.6 um2, Metal3 2,551.0 um2, Metal4 1,931.7 um2,
       Metal5 2,814.7 um2, Metal1 0.7 um2)
   * - Sign-off frozen
     - PASS, 8 of 8: placement, base layers, ports, pins, pin order,
       outline, TopMetal1 and TopMetal2 unchanged
   * - Sign-off equiv
     - FAIL, 33 registers (``tag_valid``, ``tag_word``). Sign-off structure
       found the cause, a combinational loop through ``live/_1628_``: the
       new logic read a net behind the rectification point
   * - Sign-off antenna
     - FAIL, 6 nets: ``live/_0378_`` (ratio 509.7), ``live/_0382_``
       (207.5), ``bank6/net36808`` (254.4) and three clock nets
   * - Sign-off routing
     - FAIL, 32 nets open (the five that the check names are clock nets)
       and 66 minimum-area faults, all on clock and scan clock trunks with
       the double-width rule that the change did not touch
   * - Setup, slow corner
     - -0.462 ns, 15 endpoints, ``bank1/tag_recurring[1]`` to
       ``live/tag_word[55]`` through the new lane 1 logic
   * - Hold, shift, fast corner
     - -0.006 ns, ``sweep/unload/g_held[1].data[46]`` to
       ``sweep/ctrl/vec_class[177]/SCD``
   * - Capacitance
     - the three pins of run r23

The worst path shows the cost of distance. The lane 1 term ``live/_1625_``
(and2_2) now also drives a spare O21AI in cluster ``bank6_1``, 368.8 fF and
1.383 ns, and that spare (o21ai_1) drives 62.3 fF back to the live path in
1.093 ns::

     4  368.8065    1.1729    1.3830    6.0422 ^ live/_1625_/X (sg13g2_and2_2)
     1   62.2730    0.7575    1.0929    7.1351 v spare_bank6_1_o21ai0/Y (sg13g2_o21ai_1)
     1   39.4558    0.6709    0.7561    7.8913 ^ live/_1627_/Y (sg13g2_nor4_2)
                                       -0.4619   slack (VIOLATED)

.. image:: m1_change.png
   :alt: Changed nets of trial m1 highlighted over the cells

Causes
------

- The loop: a net equal to the new logic's input in release 1.2 can lie
  behind the rectification point, where the change alters it. The planner
  now keeps out every net behind a point and simulates the changed netlist
  again before it writes the edits. On trial m1's dumps it then reports a
  match at all 20,199 endpoints with 19 spare gates, and a copy without the
  fix fails with a loop among 52 cells. Sign-off was not run again.
- Antennas: release 1.2 holds 1,049 antenna diodes that its flow placed,
  and the spare clusters have none. A long new wire to a distant spare
  reaches a gate on a lower layer before its driver joins it, and a diode
  would change the base layers.
- Unchanged nets: detailed routing in a session that reads routed wires
  lays some of them again. 466 unchanged nets got other wires, 369 of them
  clock nets with the double-width rule that only lost their taper marks,
  and 97 laid again. The minimum-area faults, the named opens and the three
  clock antenna nets are on such nets.
- Timing: spare gates and flops up to 483 um from the logic they join, with
  1x drives.

Attempts on the routing, each on trial m1's database:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Attempt
     - Result
   * - Changed nets routed freely up to Metal5
     - 0 routing faults, 8 antenna nets
   * - Global and detailed routing held to Metal2 and Metal3
     - detailed routing stalled at about 620 faults (shorts with the supply
       via stacks)
   * - ``repair_antennas -jumper_only`` after detailed routing
     - no jumper inserted (the routing source is detailed routing), and the
       next detailed routing stopped with DRT-1231
   * - Incremental global routing around the edits
     - a net that had only lost a pin got no guides (stopped by the stage)
   * - Upper layers at 0.9 adjustment for the changed nets
     - 0 routing faults, 6 antenna nets (kept in the flow)
   * - The six antenna nets routed again on Metal2 and Metal3 guides
     - about 500 faults after 12 passes, stopped

What the next base-layer build needs: an antenna diode in every spare
cluster (``sg13g2_antennanp``), two or three spare flops in the clusters of
the live path, dispatch and control, and a routing step that holds unchanged
nets (they count as obstructions, not as nets to lay again). No cell was
moved.

Trial m2: unchanged nets held, on run r24's database
----------------------------------------------------

Trial m2 runs the stage of commit de8debf on run r24's final database at
four threads. The planner keeps out nets behind the points, and the stage
takes the guides of every unchanged net, so that the router leaves their
wires alone, and routes only the 106 changed nets, twice, the second time
only the changed nets still in a violation. Planner: 2 points
(``live/present[0]`` and ``live/_0383_``), 19 spare gates and 9 spare
flops, the changed netlist matching the new one at every endpoint on its
vectors. Chains 483 to 486.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Trial m2
   * - ``make gds-compare``
     - PASS. 0 base layers, 0 instances moved, added or removed. XOR:
       Metal2 2,046.0 um2, Metal3 2,660.8 um2, Metal4 914.1 um2, Metal5
       484.8 um2, Metal1 0.4 um2
   * - Unchanged nets (DEF of both databases compared net by net)
     - 0 laid again. 407 clock nets with the double-width rule lost only
       their taper marks
   * - Sign-off frozen, equiv, structure
     - PASS, PASS (6 of 6 against the release 1.3 synthesis), PASS
   * - Sign-off antenna
     - FAIL, 3 changed nets: ``live/carry_info[61]`` (ratio 531.7),
       ``live/_0378_`` (331.4), ``live/_0382_`` (246.4)
   * - Sign-off routing
     - FAIL, 11 Metal2 shorts at five spare pins and the pin of a
       neighbour, the same five places in both passes
   * - Setup, slow corner
     - -1.687 ns, 33 endpoints, ``bank1/tag_repeat[0]`` to
       ``live/tag_word[27]``
   * - Capacitance
     - the two pins of run r24

The worst path passes four spare gates in four clusters, each a 1x cell
driving 80 to 170 fF of wire::

     1  172.1073    0.8959    0.9254    6.2647 v spare_sweep_ctrl_31_inv0/Y (sg13g2_inv_1)
     1   82.6560    1.1118    1.2790    7.5437 ^ spare_live_5_a21oi0/Y (sg13g2_a21oi_1)
     1  101.7504    1.0603    1.3182    8.8618 v spare_bank6_0_nand20/Y (sg13g2_nand2_1)
     2   31.8600    0.6069    0.8214    9.6833 ^ spare_live_0_a21oi0/Y (sg13g2_a21oi_1)
                                       -1.6867   slack (VIOLATED)

.. image:: m2_change.png
   :alt: Changed nets of trial m2 highlighted over the cells

Holding the unchanged nets removed the collateral opens, minimum-area faults
and clock antenna nets of trial m1. What is left is the spare plan: gates of
one cone are taken one cluster at a time by kind, so a cone spreads over
clusters, and the three antenna nets and the setup miss come from those
long wires. The next planner step is to place a whole cone in one cluster,
or to split it by cluster, and to keep spare pins that a held wire covers
out of the choice.

Trial m3: each cone kept in few clusters
----------------------------------------

Trial m3 repeats trial m2 on run r24's database with the planner of the
next commit, which places each connected group of new gates in the nearest
clusters that hold its kinds, with an inverter standing in as a NAND or NOR
with joined inputs where a cluster has none. The 19 gates went to three
clusters (``dispatch_1``, ``bank6_1``, ``bank6_0``) in place of six. Two
spare tie cells lost every load, and their nets were removed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Trial m2
     - Trial m3
   * - Sign-off frozen, equiv, structure, clocks
     - pass
     - pass
   * - Setup, slow corner
     - -1.687 ns, 33 endpoints, 37.92 ns in all
     - -1.201 ns, 55 endpoints, 31.50 ns in all
   * - Hold
     - met
     - +0.079 ns
   * - Antenna nets
     - 3
     - 5
   * - Routing faults of the change
     - 11 shorts at five spare pins
     - 14 shorts, at spare pins and one Metal3 crossing
   * - Unchanged nets laid again
     - 0
     - 0 (frozen check: 371 nets with other wires, the taper marks)

The worst path of trial m3 runs from ``live/carry_drop[2]`` to
``live/tag_word[27]``. Keeping a cone together shortened its longest wires
but not the way to and from the clusters. The change stays open on metal
alone: the spare clusters near the live path are 100 to 500 um from the
logic that the new term joins, each holds one flop and one inverter, and
none holds an antenna diode.

Trial m4: covered spare outputs left out, layer jumpers
-------------------------------------------------------

Trial m4 runs the stage on run r24's database at four threads with two
changes. First, the stage lists every spare whose output pin lies under a
Metal2 wire or via of a held net (``scripts/spare_cover.py``), and the
planner leaves those spares out. In a reproduction of trial m3 every
short at a spare was at such an output. An output was never routed in
release 1.2, so the router was free to run a Metal2 wire along the only
track over it, and the held wire leaves no room for a via. Spare inputs are not counted,
because each keeps the access that its tie net used. On run r24's database
387 of the 1,479 spares are left out.

Second, after detailed routing the stage repairs the changed nets' antenna
violations with layer jumpers. ``repair_antennas -jumper_only`` inserts
jumpers only into global routes and does nothing while any net of the block
holds detailed wires. On the routed change it reported 5 violations and
changed nothing: no jumper, no instance, the same guides on the same 102
nets. The stage therefore detaches the wires of every net that is not in a
violation, routes the block globally, runs ``repair_antennas -jumper_only
-iterations 1``, clears the guides of every other net, attaches the wires
again and routes only the violating nets on their new guides. The repair
works on the whole block (289 violations on the global routes, 204 jumpers
on 174 nets), but only the violating changed nets keep its guides, and the
stage stops if the instance count changes.

The planner placed the 19 gates in five clusters (``dispatch_0``,
``bank6_0``, ``bank6_1``, ``live_5``, ``sweep_ctrl_31``) and the nine flops
252.9 to 588.4 um from their anchors (483.1 um at most in trial m3), and 104
nets changed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Trial m3
     - Trial m4
   * - Setup, slow corner
     - -1.201 ns, 55 endpoints
     - -1.249 ns, 33 endpoints, -24.62 ns in all
   * - Hold
     - +0.079 ns
     - +0.087 ns (fast corner)
   * - Antenna nets
     - 5
     - 5 after detailed routing, 3 after the jumpers
   * - Routing faults of the change
     - 14 shorts, at spare pins and one Metal3 crossing
     - 2 shorts, at ``control/_648_`` and ``control/_649_``, no spare pin
   * - Unchanged nets laid again
     - 0
     - not compared

The trial m4 figures come from the stage's log and reports and from an
OpenSTA run in OpenROAD on the trial's ``6_final.odb`` with the flow's own
extraction (``6_final.spef``) and the flow's constraints, with propagated
clocks. The trial m3 figures come from sign-off. Sign-off, ``make
gds-compare`` and the net-by-net comparison of the unchanged nets were not
run on trial m4, so the frozen, equivalence and GDS checks are unchecked
here.

Shorts. The reproduction of trial m3, in the same work folder, left 20
violations on 11 changed nets after its first pass: 16 shorts with held
wires at eight spare outputs, one short between two changed nets beside a
spare, the two shorts below and one spacing fault. Trial m4's first pass left two, and the
second pass and the jumper pass left the same two::

    Short  net:control/_318_  net:eco_patch_38  (176.06, 773.54) on Metal2
    Short  net:control/_103_  net:control/net32433  (174.62, 773.12) on Metal3

Both lie at ``control/_648_`` and ``control/_649_``, release 1.2 cells whose
neighbouring pins sit under held wires. ``control/_103_`` only gains a load
in the change, but its whole wire is laid again, and routing it again from
new guides did not clear the crossing.

Antennas. The three nets left over the ratio (``live/_0378_``,
``live/_0382_``, ``live/net40439``) all fail on Metal4, at cumulative
ratios of 435.0, 503.7 and 677.9 against 200. A jumper for a Metal4 fault
goes on Metal6 (TopMetal1), above the change's top routing layer (Metal5), so
the installed repair cannot serve these three. The other two
(``live/carry_valid[4]``, ``eco_live_present_0``) were repaired.

Setup. The worst path passes four spare gates in three clusters, each a 1x
cell, and the last of them drives 125 fF in 1.671 ns::

     5  0.217  0.154  0.257   5.270 ^ live/wire40440/X (sg13g2_buf_8)
     1  0.091  0.855  0.899   6.169 v spare_bank6_1_nand21/Y (sg13g2_nand2_1)
     1  0.004  0.176  0.293   6.462 ^ spare_live_5_a21oi0/Y (sg13g2_a21oi_1)
     1  0.084  0.859  0.721   7.183 v spare_live_5_nand21/Y (sg13g2_nand2_1)
     2  0.125  1.644  1.671   8.855 ^ spare_bank6_0_a21oi0/Y (sg13g2_a21oi_1)
                                     -1.249   slack (VIOLATED)

The four spares take 3.58 ns. Leaving the covered spares out moved gates to
farther clusters, so the worst slack did not improve on trial m3 though
fewer endpoints fail. A spare ``buf_2`` as a repeater on the 125 fF net of
``spare_bank6_0_a21oi0`` is the next measure to try. It was not tried in
this trial.

What still fails: 3 changed nets over the antenna ratio on Metal4, 2
shorts at release 1.2 cells of ``control``, and setup by 1.249 ns at the
slow corner on the flow's extraction. No cell moved and no instance was
added.

Trial m5: the stage on release 1.2's signed-off database
--------------------------------------------------------

Trial m5 runs the stage of trial m4 (commits 078f183 and 54cb7b2, on main
at 0d9fda2) on run r28's final database, the signed-off release 1.2, in a
work folder of its own at four threads: the release 1.3 synthesis (``make
-C $FLOW_HOME ... FLOW_VARIANT=release_1_3 synth``), the stage
(``flow/metal_change.tcl``), ``do-6_report`` and ``do-gds``, 17:05 to 18:07
UTC on 25 December. Sign-off ran on its results (``signoff run
signoff/fac_slice.toml --out build/signoff/m5 -j 4``, with run r28's
``6_final.odb`` as the frozen start), and ``make gds-compare`` against run
r28's GDS. These are the first figures of the change on the base that
release 1.3 will use; trials m2 to m4 ran on run r24's database, which was
never signed off.

.. image:: m5_change.png
   :alt: Trial m5's changed nets highlighted over the live path and memory row E

The picture (``make change-image``) shows the 96 changed nets, within
(63.5, 331.5) to (943.0, 1218.3) um: the live path and dispatch west of
the live memories, the spare clusters of ``bank6``, ``bank4``, ``lane0``
and ``lane1`` above them.

The stage left out 397 spares whose output lies under a held Metal2 wire,
mapped the new logic onto 19 spare gates (3 a21oi, 5 inv, 1 mux2, 3 nand2,
3 nand3, 2 nor2, 2 o21ai, in clusters ``dispatch_0``, ``bank6_0``,
``bank6_1``, ``live_5`` and ``sweep_ctrl_31``) and nine spare flops 136.8 to
583.5 um from the registers they join, and changed 84 nets (the stage reports 105 nets changed or added); its own comparison of the changed netlist with the
new one matched at 20,199 endpoints. The wires of 60,426 unchanged nets were
held. Routing passes left 2, then 4 violations on one changed net; the
jumper repair left one net over the antenna ratio.

Sign-off of trial m5::

   PASS  frozen       8 of 8      placement, base layers, ports, pins, outline
   PASS  equiv        6 of 6      the changed layout against the new RTL
   PASS  drc          3 of 3
   PASS  electrical, parasitics   (their pending rows, from run r25, fail
                                   as empty and are removed)
   OPEN  slack        76 of 78    setup -2.165 ns, slow corner, func and bist,
                                  54 endpoints, -57.94 ns in all
   OPEN  antenna      0 of 1      live/_0378_ on Metal4, ratio 453.66 of 200
   OPEN  routing      4 of 6      1 Metal2 short, eco_live__0393 with
                                  spare_bank6_1_tielo0_net at (524.64, 915.60) um
   FAIL  lvs          9 of 10     the same short
   FAIL  record       21 of 23    figures compared with runs/signoff.csv,
                                  which holds release 1.2's (run r28)

   SIGNOFF FAIL fac_slice (not signed off): 24 passed; failed: lvs,
   parasitics, electrical, record; open: routing, antenna, slack

``make gds-compare`` against run r28's GDS passed: 36 layers compared, the
9 that differ are Metal1 to Metal5 and Via1 to Via4 (largest XOR area
Metal3, 2,881 um2), 0 base layers, 0 cell instances moved, removed or added.

Setup. The worst path runs from ``bank1/tag_repeat[0]`` to
``live/tag_word[27]``::

     2  195.2  1.230  1.161   3.796 ^ bank1/tag_repeat[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     1   89.9  0.730  1.011   7.427 ^ spare_live_5_nand30/Y (sg13g2_nand3_1)
     1    5.9  0.181  0.281   7.708 v spare_bank6_0_nand21/Y (sg13g2_nand2_1)
     2  167.7  2.142  1.714   9.422 ^ spare_bank6_0_a21oi0/Y (sg13g2_a21oi_1)
                                  -2.165   slack (VIOLATED)

(fanout, load in fF, slew and delay in ns, arrival in ns.) The base
register now drives 195 fF, since its new load sits in a cluster hundreds of
um away, and the 1x spares drive long wires between clusters (90 fF and
168 fF). The miss is larger than trial m4's -1.249 ns (run r24's base, the
flow's extraction); the cause of the difference was not analysed.

Short. The changed net ``eco_live__0393`` (to ``live/_1627_/D``) crosses
the tie net of ``spare_bank6_1_nand20/A`` on Metal2 beside that spare: the
spare's input keeps its tie wire as a held wire. The cause, found after
this trial (trial m6 below): the tie net ``spare_bank6_1_tielo0_net`` of
four unused spares runs on Metal2 at x = 524.64 um from its tie cell down
through the row of ``spare_bank6_1_o21ai0`` and over that spare's output pin
(Metal1, 524.59 to 524.81 um), which the change uses. The cover scan leaves
tie nets out, on the assumption that a change lays again the tie net of
every spare it uses, which holds only for the spare's own tie net. The
stage's count of 4 violations after its second pass repeated the first
pass's two markers (see trial m7): the router keeps its markers between
calls.

What keeps release 1.3 from closing on metal alone, and what the next spare
placement would need:

- Setup, three attempts missed (trials m2, m3 and m4: -1.687, -1.201 and
  -1.249 ns on run r24's database) and trial m5 on the signed-off base
  -2.165 ns: the live path's fan-in cone needs spares within about 100 um of
  ``live/tag_word`` and of the bank tag registers, and spare drives of 2x or
  more (or spare ``buf_4`` repeaters in each cluster), since at 1x each
  inter-cluster wire costs 1 to 1.7 ns. Release 1.2's clusters are sized by
  register count per region and placed 200 um apart at most; the live path
  needs a denser mix of its own.
- Antenna: a changed net on Metal4 that only a TopMetal1 jumper could
  repair; spare antenna diodes in each cluster would let the change repair
  it on metal.
- Routing and LVS: one short at a spare's tie wire; spare tie wires that
  can be cut and moved on metal, or a spare input left free of Metal2, would
  give the router room.

No cell moved and no instance was added. No closing run of release 1.3 was
made: it would build run r28's base again (about 3 h) and carry the same
stage, so it would meet the same misses.

Trials m6 to m9: tie nets laid again, repeaters, and a placement that failed
----------------------------------------------------------------------------

Trials m6, m7 and m8 run the stage on run r28's final database (the
signed-off release 1.2, checksum 659267387f36c0c9b8cd7ec4728d3244) in
work folders of their own at four threads, as trial m5 did (release 1.3
synthesis, ``flow/metal_change.tcl``, ``do-6_report``, ``do-gds``), on 25
December. Sign-off ran on trials m7 and m8 (``signoff run
signoff/fac_slice.toml --out build/signoff/mN -j 4``, run r28's
``6_final.odb`` as the frozen start), and ``make gds-compare`` against run
r28's GDS.

- **Trial m6** (commit b1c2a63): when a routing pass leaves a changed net in
  a violation with a held spare tie net, the tie net loses its wire and is
  routed with the changed nets. It joins only spare inputs and its tie cell,
  so this rewires metal only. The second pass laid
  ``spare_bank6_1_tielo0_net`` again away from the output of
  ``spare_bank6_1_o21ai0`` (its Metal2 now ends at y = 920.1 um, above that
  spare's row). The stage still counted the short, and the cause was found
  in trial m7's reports. Trial m6 was stopped in its jumper pass, because
  trial m7 carries the same change; it has no sign-off.
- **Trial m7** (commit 90b313e): the planner also gives each long changed
  data net a spare ``sg13g2_buf_2`` beside its driver
  (``insert_repeaters`` in ``scripts/eco_diff.py``). A net qualifies when its
  farthest load lies over 150 um from the driver. It takes the nearest free
  buffer within 120 um and within a quarter of that distance, and the
  buffer drives every load beyond 40 um. A release 1.2 driver keeps its own
  loads, and the buffer takes only the loads that the change adds. Clock,
  reset and scan enable nets are left alone. Twelve buffers were placed, and
  25 long nets found no free buffer near their driver. The changed netlist
  still matched the new one at all 20,199 endpoints.
- **Trial m8** (commit f710814): a new gate's place counts each release 1.2
  input net at its point nearest the gate (driver or load), not at its
  driver. The idea came from trial m7's worst path, which crossed 987 um
  from ``live/_1621_`` to ``live/_1627_`` through gates placed half-way,
  though ``live/_0378_`` already reaches ``live/_1622_`` beside
  ``live/_1627_``. Commit 930e088 reverts it (below).

Router markers. The three routing reports of trial m7 held 160, 318 and 476
markers, and each began with the whole text of the one before. The router
keeps its markers between calls in one process, so the stage had counted
pass 1's short again after pass 2 and after the jumper pass, both in trial
m5 (its "4" after pass 2) and in trial m6. Commit c768357 makes the stage
read only the part of each report after the previous one. It stops if a
report does not begin with the previous report's text; an in-process test
showed it stopping on a report that differs. Read that way, pass 2 of
trials m6 and m7 and the jumper pass of trial m7 left 0 markers on changed
nets.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - Trial m5
     - Trial m7
     - Trial m8
   * - Sign-off frozen, equiv
     - pass, pass
     - pass (8 of 8), pass (6 of 6)
     - pass, pass
   * - ``make gds-compare``
     - pass
     - pass: Metal1 to Metal5 and Via1 to Via4, 0 base layers, 0 cells
       moved; largest XOR Metal3 3,096.7 um2, Metal2 2,325.2 um2
     - pass: the same nine layers
   * - Setup, slow corner, func and bist
     - -2.165 ns, 54 endpoints, -57.94 ns in all
     - **-0.288 ns**, 15 endpoints, -2.725 ns in all
     - -0.562 ns, 33 endpoints, -9.415 ns in all
   * - Hold, every mode and corner
     - met
     - +0.043 ns
     - not read
   * - Routing (sign-off)
     - 1 Metal2 short
     - **0 faults**
     - 0 faults
   * - LVS
     - the same short
     - **pass** (10 of 11 items, the 11th the stale pending row)
     - not run (stopped)
   * - Antenna
     - 1 net (``live/_0378_``, 453.66)
     - 2 nets: ``live/_0382_`` on Metal4 at ``live/_1626_/A`` (386.10),
       ``eco_spare_live_4_buf0_x`` on Metal4 at ``spare_bank4_0_flop0/D``
       (261.88)
     - 2 nets, the same (378.31, 262.35)
   * - DRC, electrical, parasitics, gatesim, IR, power, mutants, coverage
     - pass
     - pass (gatesim 24 of 24, DRC 3 of 3)
     - electrical and parasitics pass; DRC, LVS, gatesim, mutants not run
       (sign-off stopped after the slack check)
   * - Sign-off verdict
     - FAIL, 24 passed
     - FAIL, 26 passed; failed: routing and lvs only as pending rows with
       nothing under them (the rows are now removed), record (setup slack
       and excepted endpoints against release 1.2's figures); open:
       antenna, slack
     - stopped

Trial m7's worst path (slow corner, func; fanout, load in fF, slew and
delay in ns, arrival in ns; clock tree left out)::

     2  101.3  0.529  0.711   3.319 v bank1/tag_repeat[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     1  236.2  1.488  1.185   4.849 ^ live/place35477/X (sg13g2_buf_1)
     3  388.3  1.232  1.418   6.267 ^ live/_1621_/X (sg13g2_and2_2)
     1   43.5  0.182  0.574   6.841 ^ spare_sweep_ctrl_4_buf0/X (sg13g2_buf_2)
     1   26.1  0.461  0.432   7.273 v spare_sweep_ctrl_31_nand30/Y (sg13g2_nand3_1)
     1    3.3  0.207  0.164   7.438 ^ spare_bank6_1_o21ai0/Y (sg13g2_o21ai_1)
     1   99.9  0.325  0.404   7.841 ^ spare_bank6_1_buf0/X (sg13g2_buf_2)
     1   39.4  0.358  0.293   8.134 v live/_1627_/Y (sg13g2_nor4_2)
     ...
                                      10.409   data arrival time
                                      10.121   data required time
                                      -0.288   slack (VIOLATED)

All five of the worst paths listed start at ``bank1/tag_repeat[1]`` and
pass ``live/_1621_``. That release 1.2 cell drives the 1,932 um net
``live/_0378_`` (1,829 um in release 1.2) and takes 1.42 ns. The new
logic from its output to ``live/_1627_`` takes 1.57 ns in four cells, two
of them repeaters. The repeater on ``live/_0378_`` costs 0.574 ns, because
its input slew is 1.23 ns. Trial m7's worst slack is 1.877 ns better than
trial m5's. The repeaters are the change between the two trials that
touches timing; the tie net laid again touches one net.

.. image:: m7_change.png
   :alt: Trial m7's changed nets highlighted over the live path and memory row E

The picture (``make change-image`` on trial m7's final database) shows the
111 changed nets that hold wires, within (63.5, 282.4) to (943.0, 1218.3)
um.

Trial m8 missed by more: its worst path runs from the same register, and
the repeater on ``live/_0378_`` now drives 91 fF, to ``spare_dispatch_1``,
in 0.692 ns. The second cone's gates sit in ``dispatch_1`` and
``bank6_0``, and one more repeater hop (``spare_dispatch_1_buf0``) was
added. The nearest free clusters of the kinds still lie 240 to 610 um
from the places that the new rule asks for. Commit 930e088 therefore
restores trial m7's planner. The stage on main is trial m7's with the
marker count of commit c768357. The count changes what the stage reports,
not what it routes, since both routing passes run in any case
(``METAL_CHANGE_ROUTE_ATTEMPTS = 2``). Trial m9 ran that stage (commit
930e088) on the same database at four threads. Its ``6_final.odb`` is the
same file as trial m7's (b5746a8371c45bb4f95e72f008e65594), and ``make
gds-compare`` between the two GDS files finds no layer that differs. Now its
log reads "pass 1 left 2 routing violations on 1 changed nets", then "pass 2
left 0", then "after the jumper repair 0 routing violations on changed
nets, 2 changed nets over the antenna ratio". Trial m7's sign-off figures
therefore hold for main's stage. Sign-off was not run on trial m9 itself.

What keeps release 1.3 from closing on metal alone after trial m7:

- Setup by 0.288 ns on 15 endpoints, all through ``live/_1621_`` and the
  spare gates between it and ``live/_1627_``. Setup has now missed in
  trials m2, m3 and m4 (run r24's database) and m5, m7 and m8 (run r28's).
  What is left is the delay of 1x gates and
  buffers placed in clusters away from the live path. Spares within about
  100 um of ``live/_1621_`` and ``live/_1627_``, or 2x and 4x drives in the
  clusters, are what the next spare placement needs.
- Antenna on two changed nets, both on Metal4. ``live/_0382_`` is a
  release 1.2 net of about 1,900 um that the change lays again as a whole
  when it gains a load. ``eco_spare_live_4_buf0_x`` runs 1,038 um from a
  repeater to a spare flop. A jumper for a Metal4 fault needs TopMetal1,
  above the change's ceiling. A repeater half-way along the flop-to-flop
  net, or antenna diodes among the spares, are the measures not yet tried.
  Letting the change use TopMetal1 and TopVia1 would add two masks to the
  change, and it was not tried.
