Run r29: closing run of release 1.3 (metal only), not signed off
================================================================

Run r29 is the closing run of release 1.3: ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of commit a748de3 (branch main),
placed beside a copy of the locked limits, in one make call at eight threads,
19:37:01 to 23:15:10 UTC on 25 December (3 h 38 min). The make call built
release 1.2's layout from the base variant, checked its checksum
(``make base-checksum``), synthesized the current RTL in the
``release_1_3`` variant, made the metal-only change with the stage of that
commit (trial m5's), then ran the sign-off command and every check of the
project's own. Afterwards ``make views`` and ``signoff run --release`` ran
on the same build (below).

Release 1.2 rebuilt
-------------------

Every stage database of the base build is the same file as run r28's, from
``1_synth.odb`` to ``6_final.odb``. A watcher compared each checksum as the
stage was written. ``make base-checksum`` passed: the base's final database
has release 1.2's checksum 659267387f36c0c9b8cd7ec4728d3244 (in
``flow/release_1_2.md5``). Main's base variant therefore rebuilds the
signed-off release 1.2.

The change
----------

The change's final database is the same file as trial m5's (checksum
8bc734f3479a4e9ffa8e247876bcb04a), though trial m5 ran at four threads. The
figures of trial m5 in the metal-only change record (runs, trial m5) hold for run
r29. The changed area is drawn there (``m5_change.png``). In short:

- 19 spare gates in clusters ``dispatch_0``, ``bank6_0``, ``bank6_1``,
  ``live_5`` and ``sweep_ctrl_31``, and nine spare flops 136.8 to 583.5 um
  from the registers they join; 105 nets changed or added; the wires of
  60,426 unchanged nets held. Chains 483 to 486 registers.
- Masks: ``make gds-compare`` against the base's GDS passed. The 9 layers
  that differ are Metal1 to Metal5 and Via1 to Via4 (XOR Metal3 2,881.5 um2,
  Metal2 2,477.5 um2, Metal5 805.8 um2, Metal4 760.4 um2, the rest under 30
  um2). No base layer differs, and 0 cell instances moved, were added or
  were removed. ``make gds-compare-selftest`` failed on a moved cell, as it
  must.

Sign-off
--------

::

   PASS  lock, design, size, bench (16 of 16), structure, placement, grid,
         crossings, coverage, macros, parasitics, electrical (37 of 37),
         corners, equiv (6 of 6, against the new RTL), frozen (8 of 8),
         gatesim (24 of 24), power, clocks, exceptions, sdc, constrained,
         ir, mutants, rtl, drc (3 of 3), goals
   OPEN  slack    76 of 78  setup -2.165 ns, slow corner, func and bist,
                            54 endpoints, -57.94 ns in all
   OPEN  antenna  0 of 1    live/_0378_ on Metal4 at live/_1622_/A, 453.66 of 200
   OPEN  routing  4 of 6    1 Metal2 short, eco_live__0393 with
                            spare_bank6_1_tielo0_net at (524.640, 915.600) um
   OPEN  lvs      9 of 10   the same short
   N/A   record   21 figures written to runs/signoff.csv, not compared

   SIGNOFF OPEN fac_slice (not signed off): 26 passed; open: routing,
   antenna, lvs, slack; not applicable: rebuilt, levels, faults, record

Every check that fails is on the pending list, so the verdict is OPEN, not
PASS. Hold is +0.043 ns and every capacitance, slew and fanout pin is met.

Worst path (slow corner, func; fanout, load in fF, slew and delay in ns,
arrival in ns; clock tree and some cells left out)::

     2  195.2  1.230  1.161   3.796 ^ bank1/tag_repeat[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     3  184.5  0.948  0.928   6.416 v live/place34566/X (sg13g2_buf_1)
     1   89.9  0.730  1.011   7.427 ^ spare_live_5_nand30/Y (sg13g2_nand3_1)
     1    5.9  0.181  0.281   7.708 v spare_bank6_0_nand21/Y (sg13g2_nand2_1)
     2  167.7  2.142  1.714   9.422 ^ spare_bank6_0_a21oi0/Y (sg13g2_a21oi_1)
     8   74.3  0.835  1.275  10.697 v live/_1628_/Y (sg13g2_inv_1)
                                     12.169   data arrival time
                                     10.005   data required time
                                     -2.165   slack (VIOLATED)

Before the change, release 1.2 met setup by +0.234 ns (run r28). After it,
the three spare gates on this path take 3.01 ns.

The project's own checks
------------------------

========================  =====================================================
Check                     Run r29
========================  =====================================================
check-floorplan           pass (on the base's placed database)
check-chains              pass: 16 chains, 483 to 486 registers (0.62%),
                          lockups kept, nine new flops in chains 8 to 11
check-hold-area           pass: 1.86%
xcheck, xcheck-netlist,   pass; items without a sample not applicable
xcheck-final
check-ir                  pass: records-only sweep 15.00 mV (1.39%), VDD
gatesim-final             pass
**shift-sim**             **fail**: the simulator could not annotate 3 cells
                          at each corner ("Unable to match ModPath B -> Y" for
                          spare NOR2s standing in as inverters, both inputs
                          on one net); the check counts that as a failure
gds-compare, selftest     pass, pass
spare-report, selftest    pass, pass
check-clock-tree          pass: insertion 2.665 ns, skew 0.581 ns (sign-off
                          extraction)
stagger-routed            pass: closest gap 2.433 ns fast (group 0 to 1)
check-scan-enable         pass at both corners
========================  =====================================================

The shift simulation fault is in the check, not in the layout. Icarus
Verilog cannot annotate a module path whose input port shares its net with
another input of the same instance. A test module with a joined NOR2
(``.A(a), .B(a)``) gave the same error, and the same NOR2 with ``B`` on a
wire assigned from ``a`` was annotated. Release 1.2 has no such cell. The commit that adds this record
makes the shift simulation's netlist give each repeated
input a wire of its own, joined by a zero-delay assign. The script of that
commit, run on run r29's final database, extraction and chain listing
(``python3 scripts/shift_sim.py --odb ... --spef ... --chains ...``, outside
make, at 23:19 UTC), passed at both corners: every cell annotated, scan_out
compared 1,529 to 1,533 times per chain. That is a rerun of the check after
the closing run, not part of it.

Views and release bars
----------------------

Both ran in run r29's clone (commit a748de3) on its build.

- The first ``make views`` found the change out of date, because ORFS's
  finish copies the base's GDS again on every call, and began to lay the
  change again. It was stopped after 20 min, before it wrote a database.
  The change's results kept their checksums: ``6_final.odb`` 8bc734f3...,
  chain listing equal to trial m5's.
- ``make views ROUTED_STAGE=`` (as ``make signoff`` runs its own checks),
  23:40 to 23:46 UTC, passed all 24 steps, each view read back by the tool
  that uses it.
- ``signoff run signoff/fac_slice.toml --release``, 23:46 to 23:57 UTC,
  gave SIGNOFF FAIL with 27 passed, the record among them (23 of 23
  against the figures the run wrote). Failed: slack, antenna, routing and
  LVS, since the release bars allow nothing open.
- A later commit (35c69a7) takes the base's GDS out of the change's
  prerequisites. ``make -n`` on run r29's build then finds the change up to
  date.

Records
-------

``runs/signoff.csv`` holds run r29's figures (setup -2.165 ns, hold +0.043
ns, 37,266 synthesized cells, 37,743 timed endpoints, power 81.216 mW),
written by ``--record``. Release 1.2's figures (run r28) stay in that file
on branch ``release-1.2``.

What the closing run shows, and what it does not
------------------------------------------------

- Shown: ``make signoff`` on a clean clone builds release 1.2's signed-off
  layout bit for bit and then release 1.3 from committed files alone, and
  the change keeps placement, base layers, ports, pins and outline
  (``[frozen]`` and the GDS comparison both pass).
- Not shown: a signed-off release 1.3. The stage of commit a748de3 misses
  setup by 2.165 ns and leaves one short and one antenna net. The later stage of
  trial m7 (commit 90b313e, with the marker count of commit c768357) clears
  the short and takes setup to -0.288 ns, but it leaves two antenna nets. No
  closing run has been made of it.
