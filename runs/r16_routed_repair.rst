Run r16: repair on the routed design's extraction and a second full route
==========================================================================

This run continued from the routed database of run r15 (commit 3be8366 up
to detailed routing, frozen RTL of commit 69beb31), with the flow of commit
f1c8c8d from the fill stage on: the repair round of ``flow/eco.tcl``, a
second full detailed route, fill, GDS, and then the whole ``signoff run``
and the project's checks. The constraints of commit 7892fc3 (clock gate
enables cut in shift) change nothing in the flow's own mode; the flow's
constraints written by ``write_sdc`` are identical before and after. It
answers the diagnosis of run r15: setup and design rule misses on long
sweep nets that no repair could buffer.

Changes against run r15
-----------------------

- The repair round before the fill (``flow/eco.tcl``) is switched on and
  rebuilt, as told below.
- In shift the constraints cut every clock gate's GATE, since the logic
  gates take ``test_mode`` on SCE and the memory gates are held closed.
  ``scripts/check_scan_enable.tcl`` fails unless every gate has SCE at 1 or
  GATE at 0 in shift.
- The interface keeps ``scan_clk`` low for one period between the last
  shift cycle and the capture cycle (review finding 13), and the
  ``scan_enable`` check and the shift simulation follow it.

The repair round
----------------

Eight tries on copies of the routed database, in order. Each line is what
the try showed and what the next one changed.

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - r15's round, with wires removed only where pins changed
     - ``wires of 0 nets removed``, then DRT-1010 (non-orthogonal wire) on
       72 nets, none of them changed. A scan of the database after each
       step found no non-orthogonal segment in any wire. The 72 nets all
       carry a point with a wire extension, which detailed_route misreads
       when it reads wires from the database.
   * - Nominal extraction against sign-off's
     - The same path read -2.967 ns here and -3.739 ns on sign-off's SPEF,
       in one STA session with the same netlist and constraints. Sign-off's
       SPEF gives ``*C_UNIT 1.12 PF`` at the slow corner and ``0.88 PF`` at
       the fast one. The round now reads copies with the same units, and
       reproduces sign-off's -3.739 ns, 139 capacitance misses and -0.069 ns
       slow hold.
   * - Design rules in their own incremental route, new cells left unplaced
     - The incremental global route stayed in maze routing for over ten
       minutes (``mazeRouteMSMD`` under ``updateDirtyRoutes``) and was
       stopped. The new cells are now placed before each incremental route
       ends.
   * - Wires with extended points removed as well
     - Setup -3.739 to -1.554 ns by resizing alone: 1,001 lines of
       ``RSZ-0075 makeBufferedNet failed``, also on nets that repair had
       not touched. Then detailed_route assigned tracks to all 440,000
       guides, as in a first route, and counted 458,109 violations against
       the old wires by 60% of its first pass. It was stopped.
   * - Guides read from the global route stage (``read_guides``)
     - GRT-0234 on a net that repair at global routing had removed.
   * - Full global route before repair, wires kept
     - ``Total wirelength: 0 um``: global routing skips every net that has
       wires, so rebuffering still failed.
   * - Wires removed, full global route before repair
     - 10 overflows after 30 iterations without access points (GRT-0116).
       With ``pin_access`` first, as the global route stage has it, and 50
       iterations: no overflow. The global route replaced the extraction
       with its own estimates (setup -4.254 ns), so the extraction is read
       again after it. Repair inside incremental routing then stopped with
       GRT-0228 (edge usage 65535) after 556 passes.
   * - Repair outside incremental routing (kept)
     - Below.

The kept round, from the fill stage's log::

    ECO before setup slow: worst -3.739 ns, tns -532.294 ns, endpoints 453
    ECO before hold fast: worst -0.181 ns, tns -2.194 ns, endpoints 48
    ECO before design rules slow: slew 1366, capacitance 139, fanout 27
    ECO: wires of 64814 nets removed
    Took 595 seconds: global_route -congestion_iterations 50 ...
    ECO routed_globally setup slow: worst -3.739 ns, tns -532.294 ns, endpoints 453
    [INFO RSZ-0038] Inserted 409 buffers in 607 nets.
        final |      21 |     217 |       94 |      0 |   107 |    +0.1% |   -0.969 |      -18.2 |       -5.7 |     21 | sweep/rec/g_collar\[3\].collar/dout_a\[7\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 3 hold buffers.
    ECO: 3394 nets changed or added
    ECO repaired setup slow: worst -0.969 ns, tns -209.271 ns, endpoints 1040
    ECO repaired hold fast: worst 0.082 ns, tns 0.000 ns, endpoints 0
    ECO repaired design rules slow: slew 76, capacitance 22, fanout 0

Global routing before repair left no overflow (Metal2 33.0%, Metal3 30.4%
of tracks in use). Repair buffered the long sweep nets that no earlier
repair could touch, and timing repair ended at -0.969 ns over 21 endpoints
at a bank collar's read data register, which takes the macro's 6.6 ns read
delay. The last report reads more failing endpoints (1,040) than repair's
own table, since the incremental route that follows re-estimates the nets it
routes. Every figure of this section is an estimate on global routes for
the changed nets.

Detailed routing
----------------

The round's detailed route started from the new guides and went from 32,038
faults to 0 in 17 passes (about 50 minutes), against 22 passes and 65
minutes for r15's first route. Antenna repair then took five rounds (329,
39, 9, 7 and 4 nets, 868 diodes), each followed by a detailed route, and
left 2 nets. The first antenna round's route started again from 14,049
faults and took 40 minutes. The fill stage took 2 h 33 min in all::

    ECO antennas: 2 nets after 5 rounds
    ECO after setup slow: worst -1.903 ns, tns -341.112 ns, endpoints 1508
    ECO after hold fast: worst -0.063 ns, tns -0.086 ns, endpoints 3
    ECO after design rules slow: slew 243, capacitance 34, fanout 47
    ECO detailed route: 0 violations
    ECO routed: yes

The round's view after routing equals sign-off's below to the picosecond.
Setup is worse than repair's estimate (-0.969 ns): the worst path now runs
from ``sweep/ctrl/vec_class[215]`` through a ``nand2_2`` that drives 616 fF
to a 16x buffer that repair put beside the far loads (``wire32635``), and
launches 0.58 ns later than it captures::

     5  182.0167    0.5906    0.7669    4.6249 ^ sweep/ctrl/vec_class[215]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     1  615.9895    3.0082    1.8943    7.0600 v sweep/ctrl/_11617_/Y (sg13g2_nand2_2)
     1  132.3818    0.1666    1.3634    8.4234 v sweep/ctrl/wire32635/X (sg13g2_buf_16)
    -1.9026   slack (VIOLATED)

The sweep control's vector registers and the logic that reads them lie
hundreds of micrometres apart, so the long nets that repair splits are
routed long again, and the new route is not the one that was extracted.

Sign-off
--------

``signoff run signoff/fac_slice.toml --out build/signoff/full -j 8 --record``
ran on the final database::

    fail setup/func/slow_1p08V_125C: -1.9026 ns, sweep/ctrl/vec_class[215]$_DFF_P_/Q to sweep/ctrl/vec_piece[2]$_DFFE_PP_/D; 109 of 9914 endpoints miss, by 56.91 ns in all
    fail hold/func/fast_1p32V_m40C: -0.062518 ns, live/write_pointer[3]$_DFFE_PN0P_/Q to live/live0/u_macro/B_ADDR[3]; 1 of 9912 endpoints miss
    fail hold/func/typ_1p20V_25C: -0.017612 ns, the same path
    fail hold/shift/fast_1p32V_m40C: -0.018144 ns, sweep/ctrl/step_order[255]$_DFF_P_/Q to sweep/ctrl/sel_offset[91]$_DFFE_PP_/SCD; 2 of 7847 endpoints miss
    fail slew/func/slow_1p08V_125C: 42 pins over; worst sweep/ctrl/vec_class[249]$_DFF_P_/D 4.976 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 34 pins over; worst sweep/ctrl/hold32379/X 734.9 fF (at most 300)
    fail nets: 2 nets break an antenna rule: sweep/step_start[105] on Metal2 (ratio 293.30, at most 200.00), sweep/ctrl/order_now[44] on Metal2 (ratio 440.44)
    fail rules/Min_Area/Metal2: 16804 ..., Metal3: 1945, Metal4: 915
    fail rules/Metal_Spacing/Metal2: 2, NS_Metal/Metal2: 1, NS_Metal/Metal3: 1
    fail pending/*: nothing fails under the pending row fac_slice:clocks: remove the row

.. list-table:: Sign-off, run r15 against run r16
   :header-rows: 1

   * - Item
     - r15
     - r16
   * - Setup, func and bist, slow
     - -3.739 ns, 227 endpoints
     - -1.903 ns, 109 endpoints (56.9 ns in all)
   * - Hold, func, fast
     - -0.106 ns, 39 endpoints
     - -0.063 ns, 1 endpoint
   * - Shift, setup and hold
     - -3.559 and -5.222 ns into clock gate enables
     - met, except hold -0.018 ns fast at two chain hops
   * - Slew and capacitance, slow
     - 107 and 138 pins
     - 42 and 34 pins
   * - Port skew
     - 0.686 ns
     - met
   * - Antenna nets
     - 0
     - 2
   * - Routing rules on the extracted nets
     - clean
     - 19,668 minimum area faults on Metal2 to Metal4 and 4 spacing faults

Every change of timing went the right way, and the shift misses of r15
are gone with the cut of the clock gate enables. But the second route is
not clean. Detailed routing reported 0 faults, while sign-off's check of
the same wires finds 19,668 minimum area faults, mostly Metal2 landing
pads of single vias (0.21 by 0.29 um, ``live_data[19]`` at 70.5 276.6 um),
which r15's route, from the route stage, did not have. The cause is not
found: the round calls ``pin_access`` for global routing in the same
session before detailed routing, which the route stage does not, and that
is the first thing to try. Two nets also kept their antenna breaks after
five rounds.

The run ended (43 minutes)::

    SIGNOFF FAIL fac_slice (not signed off): 23 passed; failed: routing, antenna, drc, clocks; open: slack, electrical
    fail rule/M2.d: 44168 of 'Min. Metal2 area (um2) = 0.144' at (1338.72, 409.92) ...
    fail rule/M3.d: 5004 of 'Min. Metal3 area (um2) = 0.144'
    fail rule/M4.d: 2271 of 'Min. Metal4 area (um2) = 0.144'
    fail rule/M2.a: 2, M2.b: 1, M3.a: 2

The kit's deck confirms the minimum area faults of the routing check, so
the GDS of this run is not usable. LVS passed (10 of 10 items), and
equivalence, gate-level simulation, IR, power, crossings, corners, bench,
coverage and mutants passed. The clocks failure is the stale pending row
for port skew, which now passes; the row is removed.

The project's own checks
------------------------

They ran on the final database in two streams beside the sign-off run,
as in r15: the floorplan, chain, hold buffer, four-state, drop, gate-level
and shift checks one at a time through make, and the clock tree, stagger
and ``scan_enable`` checks with the same scripts and arguments on the
sign-off run's slow and fast extraction, from a work folder of their own::

    signoff: PASS check-floorplan      (starting utilization 51.67%, aspect ratio 1.139)
    signoff: PASS check-chains
    signoff: PASS check-hold-area      (2.42% of the standard cell area)
    signoff: PASS xcheck
    signoff: PASS xcheck-netlist
    signoff: PASS check-ir             (shift VDD 19.75 mV, 1.65%; records VDD 16.00 mV, 1.33%; typical corner)
    signoff: PASS gatesim-final
    signoff: FAIL shift-sim            (slow fails, fast passes)
    signoff: FAIL check-clock-tree     (insertion 4.095 ns, skew 1.031 ns)
    signoff: FAIL stagger-routed       (1.772 ns fast, group 2 to 3)
    signoff: FAIL check-scan-enable    (slow setup; fast and the transition pass)

``scan_enable``, both corners::

    PASS  gates_in_shift     78 open on SCE, 28 closed on GATE, 0 free of 106
    FAIL  setup_latch1       -0.612 ns at u_clock_ctrl/u_select_latch1/D (1 endpoint)
    FAIL  setup_scan_g0      -0.224 ns at bank5/u_collar/dout_b[5]$_DFF_P_/SCE (1966 endpoints)
    FAIL  setup_scan_g1      -0.632 ns at sweep/ctrl/step_order[189]$_DFF_P_/SCE (1950 endpoints)
    Result slow: D 6.450 ns, setup -0.632 ns, hold 0.837 ns, ...
    Result slow transition: setup 20.102 ns with 0 failing endpoints, hold 6.496 ns with 0 failing endpoints
    Result fast: D 2.687 ns, setup 0.135 ns, hold 5.692 ns, ... window met from 16.308 to 24.135 ns after the rising edge
    Result fast transition: setup 30.439 ns with 0 failing endpoints, hold 2.751 ns with 0 failing endpoints

Shift simulation, slow corner::

    open       cycle   553   22.000 ns   23.826 ns
    FAIL  13947.000 ns cycle 553: 0 of 1949 group 3 registers have their edge when scan_enable changes
    FAIL  slow: extra clock edge: 1949
    FAIL  slow: scan_out differs: 616

The repair took the ``scan_enable`` setup at the slow corner from -1.979 to
-0.632 ns, and the fast corner now passes the window and the simulation.
The pause of review finding 13 closes the transition with 20 ns to spare.
At the slow corner the group 3 edge reaches its registers up to 23.8 ns
after the rising edge, later than the window's 22.0 ns opening at the pin;
the timing check's hold passes only because ``scan_enable``'s own tree
takes 2.2 ns or more. The stagger between groups 2 and 3 at the fast
corner fell from 2.253 to 1.772 ns with the second route's clock wires.
Insertion delay and skew fell (4.403 to 4.095 ns, 1.242 to 1.031 ns) and
stay over their limits.

Decision
--------

The repair round is switched off again in ``flow/config.mk``, so that the
flow's fill runs on the route stage's clean database, as in r15, until the
round's route is clean. The round stays in ``flow/eco.tcl``, and this run
shows what it gains: setup from -3.739 to -1.903 ns, slew and capacitance
misses down by two thirds, port skew and the shift misses closed.

Not checked
-----------

The round's figures before detailed routing are estimates on global
routes for the changed nets. The kept round ran once; its margins (10% on
slew and capacitance, 0.1 ns on setup) were not varied. The minimum area
faults were read from sign-off's report, and no second route was run to
confirm the cause.
