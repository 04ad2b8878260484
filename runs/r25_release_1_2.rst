Run r25: release 1.2 closing run with a wider capacitance margin
================================================================

This run is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit bf48576 (branch ``release-1.2``: run r24's commit with 25% of
capacitance margin in repair and up to three repair rounds), placed beside a
copy of the locked limits, in one make call at eight threads. It started at
02:45 UTC on 25 December with an empty build folder, with trials of the
metal-only change and CI beside it on the machine.

The run did **not** sign off release 1.2. Sign-off gave SIGNOFF FAIL with
26 items passed and three failed: electrical (one driver over its
capacitance limit), parasitics (one spare tie net with partial parasitics)
and slack (setup -0.152 ns at the slow corner in func and bist, one
endpoint: the clock gating check from ``sweep/ctrl/out_valid`` to
``sweep/ctrl/u_offset_gate/u_cell_group3_part1/GATE``). Hold was +0.059 ns.
Every check of the project's own that had run when this record was written
passed (floorplan, chains, hold buffers 1.96%, four-state reset on the RTL
and both netlists, drop 15.00 mV or 1.39%, BIST on the final netlist, shift
simulation at both corners).

What the margin did
-------------------

The first round repaired exactly as run r24's, and each round then left one
driver fewer::

   ECO round 1 after design rules slow: slew 137, capacitance 3, fanout 14
   ECO round 2 after design rules slow: slew 55, capacitance 2, fanout 8
   ECO round 3 after design rules slow: slew 56, capacitance 1, fanout 5

   fail capacitance/func/slow_1p08V_125C: 1 pins over;
     worst sweep/rec/g_collar[3].collar/dout_b[6]$_DFF_P_/Q 316.9 fF (at most 300)

``fanout40927/X`` is within its limit after the third round. The driver
left over is a register, which the repair rounds may not resize, with three
loads and no antenna diode. Its net was within the margin on the estimates
and came out over the limit once routed. Largest legalization moves: 190.0,
274.5 and 77.5 um in rounds 1 to 3.

Parasitics: ``spare_sweep_rec_6_tielo1_net`` has wires but sign-off reads
partial parasitics on it (nine pins of cluster ``sweep_rec_6``). The cause
was not found in this session.

Next
----

The flow's own timing after the third round already read setup at -0.152
ns (394 endpoints, -17.9 ns in all, on its extraction), and the loop ended
there at its limit of three rounds; run r24, after two rounds, had +0.248
ns. A register driving an over-limit net needs a
buffer after it, placed on the
routed extraction rather than the estimates, and the spare tie net needs a
look at what the third round did to its wires. Neither has had a run. The
removal of far antenna diodes (commit d08d1f4) crashed antenna repair in a
trial and is reverted (run r24's record).
