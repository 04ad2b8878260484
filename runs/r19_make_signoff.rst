Run r19: ``make signoff`` from a clean clone, with two repair rounds
=====================================================================

This run is the first one built by ``make`` from a clean clone of the
repository, through every stage, the repair rounds after routing, the GDS,
the whole ``signoff run`` and every check of the project's own, in one
build folder and without results copied in from elsewhere. The build cache
of the earlier runs was gone (a new machine), so nothing older was reused.

How it ran
----------

- A clean clone of commit 890ef37 started ``make route`` at eight threads
  (``NUM_CORES = 8``, as in ``flow/config.mk``). ORFS's ``route`` target
  runs the fill stage too, so the clone was brought forward (``git pull``,
  fast-forward) before the fill stage began, to commit bf3357b. The commits
  in between (ffc7944, bf3357b) change ``flow/eco.tcl``, the Finishing
  section of ``flow/config.mk`` (whose stamp only the fill stage depends
  on) and the ``signoff`` recipe of the ``Makefile``; nothing that a stage
  before the fill reads.
- Synthesis to detailed routing reproduced run r17: global routing read
  setup -0.218 ns over 19 endpoints with no overflow, and the repair round's
  extraction of the routed database read -0.679 ns over 40 endpoints, slew
  420, capacitance 35 (run r17's own figures). Detailed routing took 31
  minutes.
- In the fill stage, the first round ran as in run r18 and the second
  stopped at its first repair with ``EST-0104 inconsistent parasitics
  state``: the first round leaves nets marked out of date, and repair
  refuses to start on them. Commit dfd6b63 clears the marks with a
  placement estimate of every net before the second extraction is read.
- ``make signoff SIGNOFF_ARGS=--record`` on commit dfd6b63, in the same
  clone, then ran the fill stage again from ``5_2_route.odb`` (both rounds,
  60 minutes), the finish stage, the sign-off command in the background and
  the project's checks beside it, and the three checks that read the
  sign-off run's extraction after it.

The repair rounds
-----------------

Commit ffc7944 runs the round up to ``ECO_ROUNDS = 2`` times, each round on
the extraction of the database that the round before wrote, and stops early
once setup and hold are met with no antenna net. Commit bf3357b adds what a
probe of this run's placed database showed: detailed placement of the new
and resized cells moves repair's buffers far (up to 243 um on the probe),
and the timer keeps the estimates of their old places (a load slew of 0.298
ns stayed so after its cell moved 300 um; 0.663 ns, as a full estimate
gives, once the net was estimated again and the delays invalidated). The
round now reports the moves, estimates the moved cells' nets again, repairs
design rules once more on them and legalizes only what that adds.

The rounds' lines (``make signoff``'s fill stage)::

    ECO round 1 before setup slow: worst -0.679 ns, tns -7.985 ns, endpoints 40
    ECO round 1 before hold slow: worst -0.050 ns, tns -0.344 ns, endpoints 8
    ECO round 1 before design rules slow: slew 420, capacitance 35, fanout 11
    ECO legalization: largest move 263.7 um (wire51004), 146 of 1003 free cells moved more than 20 um
    ECO: estimates of 1987 nets of legalized cells made again
    [INFO RSZ-0034] Found 31 slew violations.
    [INFO RSZ-0036] Found 31 capacitance violations.
    ECO: 2078 nets changed or added, wires of 1473 removed
    ECO round 1 repaired setup slow: worst -0.043 ns, tns -0.043 ns, endpoints 1
    ECO round 1 antennas: 0 nets after 3 rounds
    ECO round 1 after setup slow: worst -0.322 ns, tns -1.433 ns, endpoints 10
    ECO round 1 after hold fast: worst 0.022 ns, tns 0.000 ns, endpoints 0
    ECO round 1 after design rules slow: slew 78, capacitance 9, fanout 12
    ECO round 1 detailed route: 0 violations
    ECO round 2 before setup slow: worst -0.322 ns, tns -1.433 ns, endpoints 10
    ECO legalization: largest move 134.7 um (live/live1/wire51548), 25 of 181 free cells moved more than 20 um
    ECO: 445 nets changed or added, wires of 347 removed
    ECO round 2 repaired setup slow: worst 0.000 ns, tns 0.000 ns, endpoints 0
    ECO round 2 antennas: 0 nets after 3 rounds
    ECO round 2 after setup slow: worst -0.025 ns, tns -0.025 ns, endpoints 1
    ECO round 2 after hold fast: worst 0.023 ns, tns 0.000 ns, endpoints 0
    ECO round 2 after hold slow: worst 0.114 ns, tns 0.000 ns, endpoints 0
    ECO round 2 after design rules slow: slew 57, capacitance 9, fanout 5
    ECO round 2 detailed route: 0 violations

The second round's report before repair equals the first round's report
after it, so the placement estimate that clears the marks is replaced by
the extraction on every net. The first round ended at -0.322 ns here (run
r18's single round: -0.280 ns on the same route; the repair's own figures
before routing were the same, and the only change to the round is the
design rule pass after legalization, whose two buffers and 61 changed nets
gave detailed routing other work).

One try beside the run, at four threads in a work folder of its own on this
run's ``5_2_route.odb``: the first round with no padding around the cells in
legalization (``ECO_CELL_PAD_IN_SITES=0``). 95 instead of 146 free cells
moved more than 20 um, the largest move stayed at 263 um, and its own
extraction read setup -0.709 ns over 12 endpoints after the route. Its
detailed route ran at another thread count, so the figure is not a like for
like comparison; the padding is kept. That the largest moves stayed with
no padding suggests buffers that repair put over memories or into full
rows rather than cells hemmed in by the padding; the places were not
inspected.

The worst path after the second round (own extraction, slow)::

    sweep/ctrl/sel_offset[58]$_DFF_P_ to sweep/g_extract[2].extract/run_class[1]$_DFF_P_
    clock network delay (propagated)      3.496 launch, 3.180 capture
    sweep/g_extract[2].extract/_4874_/X (sg13g2_a21o_2)     0.278 pF   0.706 ns
    sweep/g_extract[2].extract/_6012_/Y (sg13g2_nand3b_1)   0.070 pF   0.930 ns
    data arrival 11.072 ns, required 11.047 ns, slack -0.025 ns

0.32 ns of the miss is clock skew between the selection register (3.496 ns)
and the extractor register (3.180 ns).

Sign-off
--------

``signoff run signoff/fac_slice.toml --out build/signoff/full -j 8 --record``
as ``make signoff`` ran it::

    fail setup/func/slow_1p08V_125C: -0.024802 ns (at least 0), sweep/ctrl/sel_offset[58]$_DFF_P_/Q to sweep/g_extract[2].extract/run_class[1]$_DFF_P_/D; 1 of 9912 endpoints miss, by 0.0248 ns in all
    fail setup/bist/slow_1p08V_125C: -0.024802 ns (at least 0), same path; 1 of 9909 endpoints miss
    fail slew/func/slow_1p08V_125C: 23 pins over; worst sweep/g_extract[0].extract/_5352_/B 4.266 ns (at most 2.507), sweep/g_extract[0].extract/_3392_/B 4.266 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 9 pins over; worst bank4/u_sram/u_macro/A_DOUT[3] 70.78 fF (at most 64), live/live0/u_macro/B_DOUT[21] 69.52 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 1 pins over; worst sweep/rec/rec1/u_macro/A_ADDR[4] 0.4811 ns (at most 0.476)
    fail capacitance/func/typ_1p20V_25C: 1 pins over; worst bank4/u_sram/u_macro/A_DOUT[3] 64.11 fF (at most 64)
    fail slew/func/fast_1p32V_m40C: 1 pins over; worst sweep/rec/rec1/u_macro/A_ADDR[4] 0.3855 ns (at most 0.38)
    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row fac_slice:antenna: remove the row
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed, 836 s
    PASS  drc          3 of 3 items passed, 2917 s
    SIGNOFF FAIL fac_slice (not signed off): 25 passed; failed: antenna; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Hold is met in every mode and corner (worst +0.023 ns, fast). The antenna
check failed only on the stale pending row of run r18: no net breaks an
antenna rule, and the row is removed; ``signoff run --only antenna`` on this
run's database with the row removed passes (1 of 1). The lock was not
compared in the clean clone, which has no lock beside it; ``signoff run
--only lock,design`` in the working repository passes. Equivalence, the
bench on the RTL and on the final netlist, coverage, mutants (28 of 30,
control 100%), crossings, clocks, IR and power passed. ``--record``
renewed ``runs/signoff.csv``. DRC took 2,917 s (r18: 3,891 s).

The project's own checks
------------------------

As ``make signoff`` ran them, beside the sign-off command and after it::

    signoff: PASS check-floorplan      (starting utilization 51.67%, aspect ratio 1.139)
    signoff: PASS check-chains         (46 passed)
    signoff: PASS check-hold-area      (2.22% of the standard cell area; r18: 2.16%)
    signoff: PASS xcheck
    signoff: PASS xcheck-netlist
    signoff: PASS check-ir             (shift VDD 14.02 mV, 1.17%; records VDD 15.72 mV, 1.31%; typical corner)
    signoff: PASS gatesim-final        (BIST and BIST with a planted fault)
    signoff: PASS shift-sim            (both corners)
    signoff: FAIL signoff run          (above)
    signoff: FAIL check-clock-tree     (insertion 4.151 ns, skew 1.094 ns)
    signoff: PASS stagger-routed       (2.413 ns fast, group 2 to 3; 3.932 ns slow, group 1 to 2)
    signoff: PASS check-scan-enable

``scan_enable`` against its window::

    Result slow: D 6.443 ns, setup 0.425 ns, hold 0.452 ns, 7833 setup and 7833 hold endpoints, window met from 21.548 to 24.425 ns after the rising edge
    Result fast: D 2.686 ns, setup 0.572 ns, hold 5.552 ns, 7833 setup and 7833 hold endpoints, window met from 16.448 to 24.572 ns after the rising edge
    Result slow transition: setup 22.047 ns with 0 failing endpoints, hold 6.55 ns with 0 failing endpoints

The shift simulation, slow corner (group, root after ``scan_clk``, next
group edge, margin)::

    shift        0   1.169 to  1.169  ...  6.676 ns      3.311
    shift        1   7.845 to  7.845  ...  5.894 ns      2.526
    shift        2   1.239 to  1.239  ...  6.883 ns      3.749
    shift        3   8.122 to  8.122  ...  5.547 ns      1.976
    scan_enable reaches the scan flops 1.297 to 4.423 ns after the pin
    PASS  slow

and ``PASS  fast`` at the fast corner. The whole ``make signoff`` took 2
hours (the fill stage with both rounds 60 minutes, the finish stage 4
minutes, the sign-off command about 50 minutes with the checks beside it,
and the three checks after it); the stages from the clean clone to the
routed database took 1 hour 17 minutes.

.. image:: r19_final.png

.. list-table:: Run r18 against run r19
   :header-rows: 1

   * - Item
     - r18
     - r19
   * - Setup, func and bist, slow
     - -0.280 ns, 12 endpoints
     - -0.025 ns, 1 endpoint
   * - Hold, worst
     - +0.026 ns fast
     - +0.023 ns fast
   * - Slew and capacitance, slow
     - 19 and 10 pins
     - 23 and 9 pins
   * - Antenna nets
     - 1
     - 0
   * - Routing, DRC, LVS
     - clean
     - clean
   * - Hold buffers
     - 2.16%
     - 2.22%
   * - ``scan_enable`` window, slow setup at group 0
     - +0.230 ns
     - +0.738 ns (worst +0.425 ns at select latch 1)
   * - Shift simulation
     - passes at both corners
     - passes at both corners
   * - Stagger, fast
     - 2.403 ns
     - 2.413 ns
   * - Insertion delay and skew
     - 4.134 and 1.105 ns
     - 4.151 and 1.094 ns
   * - Static drop, records, VDD
     - 1.31%
     - 1.31%

Noticed in this run
-------------------

- ORFS's ``finish`` target copies the merged GDS to ``6_final.gds`` again
  on every call, and each check's prerequisite called it, so the checks
  made that copy while the sign-off command was running. The content is
  the same each time and LVS and DRC passed, but the ``Makefile`` now runs
  the checks with ``ROUTED_STAGE`` empty.
- Repair leaves the slew of three extractor nets whose drivers stand about
  580 um from their loads (``sweep/g_extract[0].extract/_3391_``, a
  ``nand3_1``, 4.3 ns of transition). A probe on the first round's database
  with repair's trace on showed that ``repair_design`` never visits these
  drivers, while the same nets of the other extractors are visited; asked
  to repair that one net alone (``rsz::repair_net_cmd``), it found the
  violation and put a ``buf_4`` half way, which brought the load slew to
  0.14 ns on its estimate. Repairing each remaining violator by name after
  ``repair_design`` is the next step; not in this run.
