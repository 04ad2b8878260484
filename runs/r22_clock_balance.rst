Run r22: the clock tree balanced on the routed extraction, the stagger check without antenna diodes
===================================================================================================

This run is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 523ca18, in one make call, with no other make call in the clone
while it ran, at eight threads (``NUM_CORES = 8``). It started at 10:42:39
UTC with an empty build folder.

What changed since run r21
--------------------------

Two changes, each at the cause that run r21's reports gave; nothing before
the repair rounds after detailed routing changed, so run r22's databases up
to detailed routing are those of runs r20 and r21.

- **The clock tree is balanced again on the routed extraction**
  (``flow/eco.tcl``, first repair round). The pads that ``flow/cts_repair.tcl``
  puts ahead of each clock gate and leaf buffer match the trees on placement
  estimates. On run r21's sign-off extraction the routed trees had drifted:
  the latest tree (``u_offset_gate/u_cell_group1_part2``, 11 registers,
  three pads, a tree that crosses a memory row) ended at 3.034 ns, eight
  more ended above 2.83 ns, and the memory clock pins started at 2.231 ns,
  so the insertion delay was 3.034 ns and the skew 0.802 ns. The first
  repair round now reads the latest register sink below every register tree
  on its own extraction (scaled as sign-off scales it) and takes pads out of
  each tree that ends above the bound: the skew limit over the earliest
  memory clock pin, or the insertion limit if lower, less 0.05 ns. Each tree
  keeps its first pad, whose input is the shared branch wire, so only short
  nets beside the tree drivers route again, with the other changed nets of
  the round. The memory trees keep their schedule (plan, Clocks and modes). The
  repair of setup and hold that follows in the same round sees the balanced
  tree.
- **The stagger check leaves antenna diodes out.** It counted the diodes
  that routing hangs on clock nets as "other clock pins". The diodes beside
  the group root outputs gave the earliest edges of groups 0, 1 and 3 (for
  group 3 at the fast corner 15.802 ns against 16.312 ns for its earliest
  register, on run r21), so the reported gap from group 2 to group 3 was the diode's,
  not a register's. On run r21's database and sign-off extraction, the
  check with the diodes left out (2, 1, 0 and 3 diodes per group, now
  reported) passes every gap; the closest is 2.371 ns, group 0 to 1 at the
  fast corner (it was 2.045 ns with the diodes), and group 2 to 3 at the
  fast corner is 2.508 ns.

The clock segment report (``make clock-segments``) now also lists the trees
with the latest and the earliest sinks, with their pads and places; that
list on run r21's sign-off extraction located the trees above the bound.

Trials on run r21's route
-------------------------

Both trials ran the fill stage (``do-5_3_fillcell``) in work folders of
their own, from copies of run r21's results up to detailed routing.

The first trial ran the new stage at eight threads, as the closing run
does. Its first round found 91 register trees, the earliest memory clock
pin at 2.220 ns and a bound of 2.770 ns, and took 28 pads out of 27 trees:

.. code-block:: text

   ECO clock balance: 91 register trees, earliest memory clock pin 2.220 ns, bound 2.770 ns
   ECO clock balance: sweep/ctrl/u_offset_gate/u_cell_group1_part2 ends at 3.053 ns, 2 of 3 pads out (0.146 ns each), about 2.761 ns now
   ECO clock balance: clock_leaf0_0 ends at 2.939 ns, 2 of 5 pads out (0.132 ns each), about 2.675 ns now
   ECO clock balance: sweep/ctrl/u_offset_gate/u_cell_group0 ends at 2.906 ns, 1 of 5 pads out (0.138 ns each), about 2.768 ns now
   ECO clock balance: sweep/ctrl/g_slot[2].u_gate/u_cell ends at 2.885 ns, 1 of 4 pads out (0.140 ns each), about 2.745 ns now
   ECO clock balance: clock_leaf1_0 ends at 2.873 ns, 1 of 3 pads out (0.140 ns each), about 2.733 ns now
   ...
   ECO clock balance: 28 pads taken out, 28 nets to route again, 2 trees left above the bound

The two trees left above the bound ended at 2.775 and 2.783 ns with one
and no pads to spare, under the 2.820 ns of the skew limit. The round's
repair then met setup and hold on its estimates, as in run r21, and after
routing again its own extraction read setup -0.331 ns over 7 endpoints
(run r21's first round: -0.160 ns), hold +0.007 ns and one antenna net.
``scripts/check_clock_tree.tcl`` on the round's database and extraction:
insertion 2.786 ns, skew 0.571 ns, both within their limits.

The trial's second round stopped: after the round start's placement
estimate, the nets that the balance had changed left the estimator's state
inconsistent, and repair refused to start (``EST-0104``). The balance
therefore runs in the first round only; the second round's balance would
have taken one pad out (a tree at 2.786 ns).

The second trial stood in for the second round: the first round's database
as its input, one round, the balance left out, six threads (so not
bit-equal to the closing run's second round, which runs in the same session
at eight). It met setup and hold (+0.094 ns at the fast corner) with no
antenna net and no routing fault, and the clock tree check on its database
and extraction read insertion 2.777 ns and skew 0.559 ns.

Figures
-------

The flow reached the final database in 1 h 33 min (detailed routing
23 min, the fill stage with both repair rounds 45 min), and the whole target
ended at 13:03 UTC, after 2 h 20 min, with status 0. The databases after
global placement, the tree, global routing and detailed routing have the
hashes of run r21's. The first repair round did what the first trial did,
line for line:

.. code-block:: text

   ECO clock balance: 91 register trees, earliest memory clock pin 2.220 ns, bound 2.770 ns
   ECO clock balance: 28 pads taken out, 28 nets to route again, 2 trees left above the bound
   ECO round 1 after setup slow: worst -0.331 ns, tns -1.241 ns, endpoints 7
   ECO round 1 antennas: 1 nets after 5 rounds
   ECO round 2 after setup slow: worst 0.000 ns, tns 0.000 ns, endpoints 0
   ECO round 2 after hold fast: worst 0.049 ns, tns 0.000 ns, endpoints 0
   ECO round 2 antennas: 0 nets after 3 rounds
   ECO round 2 detailed route: 0 violations
   ECO: setup and hold met with no antenna net after round 2, no further round

The sign-off command's last line, and the project's checks that make
signoff runs beside it:

.. code-block:: text

   SIGNOFF PASS fac_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff: PASS check-floorplan, check-chains, check-hold-area, xcheck, xcheck-netlist, check-ir,
            gatesim-final, shift-sim, check-clock-tree, stagger-routed, check-scan-enable

(The second block joins the make target's eleven ``signoff: PASS`` lines,
with their arguments left out.)

.. list-table:: Run r22 against run r21, sign-off extraction
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Run r21
     - Run r22
   * - Insertion delay, func, slow
     - at most 3.0 ns
     - 3.034 ns
     - 2.784 ns
   * - Skew, registers and memory clock pins
     - at most 0.6 ns
     - 0.802 ns
     - 0.553 ns
   * - Registers, earliest to latest
     - 
     - 2.400 to 3.034 ns
     - 2.328 to 2.784 ns
   * - Memory clock pins, earliest to latest
     - 
     - 2.231 to 2.490 ns
     - 2.231 to 2.481 ns
   * - Memory pins ahead of the registers' mean
     - about 0.3 ns (plan)
     - 0.318 ns
     - 0.285 ns
   * - Closest stagger gap, slow
     - at least 2.0 ns
     - 3.732 ns (with the diodes)
     - 4.569 ns, group 3 to 0
   * - Closest stagger gap, fast
     - at least 2.0 ns
     - 1.999 ns (with the diodes); 2.371 ns without
     - 2.397 ns, group 0 to 1; group 2 to 3 2.497 ns
   * - Setup, every mode and corner
     - 0
     - +0.228 ns
     - +0.060 ns
   * - Hold, every mode and corner
     - 0
     - +0.088 ns
     - +0.068 ns
   * - Slew, capacitance, fanout pins over
     - 0
     - 0
     - 0
   * - Hold buffers, share of cell area
     - under 10%
     - 1.93%
     - 2.13%
   * - Static drop, worst workload and rail (slow)
     - 2% (21.6 mV)
     - 14.73 mV
     - 14.73 mV, records-only sweep, VDD
   * - Routing, antennas, DRC, LVS
     - clean
     - clean
     - clean

The tree's extremes on the sign-off extraction (``make clock-segments``):
the latest sink is ``sweep/unload/g_held[0].data[38]`` at 2.784 ns, under a
gate copy with no pads (116 registers, 2.439 to 2.784 ns), the earliest is
bank6's ``A_BIST_CLK`` at 2.231 ns. The gate copy whose tree crosses a
memory row (``u_offset_gate/u_cell_group1_part2``) now ends at 2.757 ns
with one pad; its tree still spreads 0.428 ns.

The worst setup path, +0.060 ns in ``func`` and ``bist`` at the slow
corner, runs from ``sweep/ctrl/sel_offset[46]`` to extractor 1's
``run_class[1]``: the launch clock arrives at 2.697 ns and the capture
clock at 2.352 ns, so 0.345 ns of the two trees' skew stands against it,
and 7.33 ns of data path. The worst hold, +0.068 ns at the fast corner,
runs from ``sweep/ctrl/vec_class[27]`` to ``step_class[27]``.

Layout of the final database (``runs/r22_final.png``; the same picture as
run r21's at this scale):

.. image:: r22_final.png

``make views`` ran in the same clone after ``make signoff`` had ended, and
passed (25 steps, 5 min 20 s); the Liberty models agree with the block
within 0.043 ns (``build/views/lib/model_check.rpt``).

After that, the clone was fast-forwarded to commit 5d15a43 (this record,
the README, the integration guide, the run table, runs/signoff.csv as the
run had written it, and the emptied pending list) and ``signoff run
signoff/fac_slice.toml --release --out build/signoff/release -j 8`` ran on
the same build at 13:22 UTC:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fac_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

This makes run r22's build release 1.1.

What stays open and what is left
--------------------------------

Nothing in ``signoff/pending``: both rows (insertion delay and skew, and
the stagger) were removed after this run. Left as it is and noted:

- The balance runs in the first repair round only (above). A second
  round's balance needs the changed nets estimated without the fault seen
  in the estimator, which was not tried further.
- The gate copy that crosses a memory row keeps a 0.43 ns spread, and the
  tree is balanced by taking pads out, so its margin comes from the bound:
  the skew is 0.047 ns and the insertion delay 0.216 ns inside their limits.
  Clustering clock gate copies on one side of a memory row would take the
  spread at its cause; it was not tried.
- Setup margin fell from +0.228 to +0.060 ns. Neither tree of the worst
  path lost a pad (the balance's list names neither extractor 1's gate nor
  the launching gate copy); the repair rounds met setup on their own
  extraction, and the margin that sign-off reads is what the second round's
  routing left. The path was not analysed further.
