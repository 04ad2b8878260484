Run r18: the repair round after routing, with every unchanged net on its own guides
=====================================================================================

This run is run r17's routed database (the flow of commit 6a0e14d, frozen
RTL of commit 69beb31) taken through the repair round after routing of
commit f80298b (``flow/eco.tcl``, now switched on in ``flow/config.mk``),
then the fill, the GDS, the whole ``signoff run`` and the project's checks.
It answers the open items of run r17: setup -0.679 ns between the sweep
control's selection register and the extractors, hold at the rec3
memory's BIST data pins, and the repair round that made setup worse
(-0.932 ns) because it routed the whole design again on new global routes.

The interface change of commit 6d09f91 (the fall of ``scan_enable`` in the
held-low period ahead of a capture) and the shift simulation's transport
delays on the scan flops' data pins were first tried on run r17's own
final database; their figures are below too.

All tries ran at eight threads in work folders of their own under the
build cache, on a copy of run r17's ``5_2_route.odb`` (the same file as the
build's, compared byte for byte).

Tries, in order
---------------

.. list-table::
   :header-rows: 1

   * - Try
     - What changed
     - Result
   * - v4: repair, then route only the changed nets among the kept wires
     - Guides of every net cleared, the changed nets routed globally with
       congestion allowed and the layer adjustments at 0 (the kept wires
       count as used), detailed routing of those nets only, 24 passes at
       most; no transition bound of its own in repair
     - Repair changed 1,589 nets (122 buffers, 149 resized cells in
       repair_design; 129 hold buffers). Detailed routing stood at 485 to
       488 violations from its 8th to its 14th pass (450 shorts and 37
       spacing faults, nearly all on Metal2, spread over the core), between
       a kept net and a net of a new or resized cell. Stopped.
   * - v5: as v4, in rounds of 4, 8 and 24 passes, each time removing the
       wires of every net named in a violation and routing those again
     - 524 violations after the first round and 524 after each later one;
       the last round left unrouted nets (FLW-0984). Stopped.
   * - Probe: the routed database with the guides cleared, one net's wires
       removed and routed again
     - 0 violations after three passes: kept wires are read correctly, and
       the shorts of v4 and v5 come from the new and resized cells that
       legalization put under kept wires.
   * - Probe: global routing on the routed database with one net's wires
       and guides removed
     - Global routing routed only that net; all 65,611 other nets kept
       their guides (521,435 guides before and after, one net's guides
       compared box by box).
   * - v6: the changed nets routed globally, every other net keeping its
       guides, then every signal wire removed and the whole design routed
       in detail along the guides
     - After repair (own estimate) -0.253 ns, hold met. Routed: 0
       violations after the fifth antenna round, 1 antenna net, 31 minutes.
       Its own extraction read setup -0.346 ns (a 1.34 ns delay cell that
       hold repair put at the ``scan_enable`` pin, in front of every SCE)
       and -0.328 ns on the sweep paths; sign-off's timing check (``--only
       timing``) read the same -0.328 ns over 2 endpoints, hold met.
   * - v7 (kept): as v6, with hold from ``scan_enable`` left to the
       project's ``scan_enable`` check, and 0.4 ns of setup margin in
       repair (v6's sweep paths came out 0.33 to 0.48 ns worse after the
       route than repair had them at 0.15 ns)
     - Below.

The kept round's lines::

    ECO before setup slow: worst -0.679 ns, tns -7.985 ns, endpoints 40
    ECO before hold slow: worst -0.050 ns, tns -0.344 ns, endpoints 8
    [INFO RSZ-0038] Inserted 122 buffers in 261 nets.
    [INFO RSZ-0051] Resized 311 instances: 308 up, 3 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 129 hold buffers.
    ECO: 64919 cells locked, 1017 free
    ECO: 2076 nets changed or added, wires of 1473 removed
    ECO repaired setup slow: worst -0.043 ns, tns -0.043 ns, endpoints 1
    ECO: wires of 64138 more nets removed
    Took 902 seconds: detailed_route ... -droute_end_iter 64
    ECO antennas: 1 nets after 5 rounds
    ECO after setup slow: worst -0.280 ns, tns -1.645 ns, endpoints 12
    ECO after hold fast: worst 0.026 ns, tns 0.000 ns, endpoints 0
    ECO after hold slow: worst 0.129 ns, tns 0.000 ns, endpoints 0
    ECO detailed route: 0 violations

The round took 37 minutes. Its own extraction after the route (in a
process of its own, scaled as sign-off scales it) read the same setup as
sign-off did, to the picosecond.

The worst path after the round::

    sweep/ctrl/sel_offset[49]$_DFF_P_ to sweep/g_extract[3].extract/start_pos[1]$_DFF_P_, -0.280 ns

As in run r17, the remaining setup misses are the selection register's
paths into the extractors, where small cells (``a21o_1`` on 194 fF,
``nand4_1`` on 55 fF in v6) drive nets that detailed routing made longer
than repair's estimate. The worst slew pin is unchanged from run r17
(``sweep/g_extract[0].extract/_3391_``, a ``nand3_1`` at 1,134 um up whose
two loads stand at 556 and 559 um up, 4.5 ns of transition): repair_design
reported no violation left while the extraction shows it, so repair's own
estimate of that net is short. Not diagnosed further in this run.

Sign-off
--------

``signoff run signoff/fac_slice.toml --out build/signoff/full -j 8 --record``
on the final database::

    fail setup/func/slow_1p08V_125C: -0.28005 ns (at least 0), sweep/ctrl/sel_offset[49]$_DFF_P_/Q to sweep/g_extract[3].extract/start_pos[1]$_DFF_P_/D; 12 of 9912 endpoints miss, by 1.645 ns in all
    fail slew/func/slow_1p08V_125C: 19 pins over; worst sweep/g_extract[0].extract/_3392_/B 4.476 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 10 pins over; worst live/live0/u_macro/A_DOUT[8] 80.65 fF (at most 64), bank4/u_sram/u_macro/A_DOUT[3] 73.09 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 1 pins over; worst sweep/rec/rec1/u_macro/A_ADDR[3] 0.4885 ns (at most 0.476)
    fail nets: 1 nets break an antenna rule: sweep/g_extract[2].extract/_0043_ on Metal2 at sweep/g_extract[2].extract/_3147_/A1 (ratio 217.08, at most 200.00)
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed, 3891 s
    PASS  lvs          10 of 10 items passed
    SIGNOFF FAIL fac_slice (not signed off): 26 passed; failed: antenna; open: slack, electrical

Hold is met in every mode and corner (worst +0.026 ns, fast); the rec3
BIST data pins of run r17 (-0.050 ns) pass. Equivalence, the bench on the
RTL and the final netlist, coverage (99.8% of lines, 99.3% of branches),
mutants (28 of 30, control 20 of 20), crossings, clocks, IR and power
passed. The antenna net is new with the second route, and has a pending
row; the rows for the shift simulation and the ``scan_enable`` window are
removed, since both pass. ``--record`` renewed ``runs/signoff.csv``.

.. list-table:: Run r17 against run r18
   :header-rows: 1

   * - Item
     - r17
     - r18
   * - Setup, func and bist, slow
     - -0.679 ns, 39 endpoints
     - -0.280 ns, 12 endpoints
   * - Hold, worst
     - -0.050 ns slow, -0.018 ns fast
     - met, +0.026 ns fast
   * - Slew and capacitance, slow
     - 32 and 35 pins
     - 19 and 10 pins
   * - Antenna nets
     - 0
     - 1
   * - Hold buffers
     - 1.53%
     - 2.16%
   * - ``scan_enable`` window, slow setup at group 0
     - -0.062 ns
     - +0.230 ns
   * - Shift simulation
     - fails at both corners
     - passes at both corners
   * - Insertion delay and skew
     - 4.100 and 1.055 ns
     - 4.134 and 1.105 ns

.. image:: r18_final.png

The project's own checks
------------------------

They ran on the final database as ``make signoff`` runs them, in two
streams beside the sign-off run, each in its own work folder::

    signoff: PASS check-floorplan      (starting utilization 51.67%, aspect ratio 1.139)
    signoff: PASS check-chains
    signoff: PASS check-hold-area      (2.16% of the standard cell area; r17: 1.53%)
    signoff: PASS xcheck
    signoff: PASS xcheck-netlist
    signoff: PASS check-ir             (shift VDD 14.21 mV, 1.18%; records VDD 15.70 mV, 1.31%; typical corner)
    signoff: PASS gatesim-final        (BIST and BIST with a planted fault, 2 of 2)
    signoff: PASS shift-sim            (both corners)
    signoff: FAIL check-clock-tree     (insertion 4.134 ns, skew 1.105 ns)
    signoff: PASS stagger-routed       (2.403 ns fast, group 2 to 3; 3.960 ns slow, group 1 to 2)
    signoff: PASS check-scan-enable

``scan_enable`` against its window::

    PASS  setup_scan_g0      0.230 ns at bank4/u_collar/expect_b3[1]$_DFF_P_/SCE (1966 endpoints)
    PASS  setup_latch1       0.415 ns at u_clock_ctrl/u_select_latch1/D (1 endpoint)
    PASS  hold_scan_g3       0.462 ns at sweep/ctrl/step_order[214]$_DFF_P_/SCE (1949 endpoints)
    Result slow: D 6.420 ns, setup 0.230 ns, hold 0.462 ns, ... window met from 21.538 to 24.230 ns after the rising edge
    Result fast: D 2.679 ns, setup 0.568 ns, hold 5.556 ns, ... window met from 16.444 to 24.568 ns after the rising edge
    Result slow transition: setup 21.594 ns with 0 failing endpoints, hold 6.513 ns with 0 failing endpoints

Group 0 setup went from -0.062 ns (r17) to +0.230 ns: the round repaired
the pin's paths to the SCE pins as the flow's constraints time them, and
no longer delays the pin for hold.

The shift simulation, slow corner, with the fall of ``scan_enable`` in the
held-low period::

    shift        3   8.104 to  8.104     8.104   2.007 to  2.760       2.345 to  3.445     5.563 ns      2.118
    open       cycle   553   24.000 ns    0.636 ns
    midway     cycle  1045   36.500 ns   13.136 ns
    close      cycle  1537   49.000 ns   25.636 ns
    scan_enable reaches the scan flops 1.259 to 4.423 ns after the pin
    PASS  slow
    PASS  fast

The clock tree is run r17's; its figures moved a little with the round's
new cells and the second route (r17: 4.100 and 1.055 ns) and stay pending.

The shift simulation on run r17's database, after commit 6d09f91
-----------------------------------------------------------------

On run r17's final database, with the fall of ``scan_enable`` moved into
the held-low period (open 24.0, midway 36.5 and close 49.0 ns after the
last rising shift edge) and nothing else changed, the slow corner passed::

    open       cycle   553   24.000 ns    0.656 ns
    midway     cycle  1045   36.500 ns   13.156 ns
    close      cycle  1537   49.000 ns   25.656 ns
    PASS  slow

and the fast corner still failed on the order of D and CLK at
``live/carry_address[82]`` (0.138 ns). With the transport delays on the
scan flops' data pins (11,428 pins), the fast corner passed on the same
database. ``make shift-sim-selftest`` still fails every bad case (four
cases, on the tree database at the fast corner).

What is left
------------

- Setup -0.280 ns over 12 endpoints between the selection register and
  the extractors. The round's margin of 0.4 ns was not enough where the
  second route lengthened the changed nets; a second round on this route,
  or the extractors gathered next to the selection stage before routing,
  are the next steps, not run.
- Slew and capacitance: 19 and 10 pins at the slow corner, among them
  memory outputs over their 64 fF and the ``nand3_1`` of extractor 0 whose
  loads stand 575 um away, which repair_design left.
- One antenna net (ratio 217.08 against 200) after five antenna rounds of
  the second route.
- Insertion delay and skew, pending after three attempts.
