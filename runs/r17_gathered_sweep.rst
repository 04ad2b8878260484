Run r17: the sweep control gathered in band CD, and sign-off's capacitance scaling in the flow
================================================================================================

This run took the frozen RTL (commit 69beb31) with the flow of commit
6a0e14d from the synthesized netlist of run r15 (synthesis and floorplan
inputs unchanged) to GDS, with the repair round after routing switched
off, and the whole ``signoff run`` and the project's checks ran on it. It
answers the diagnosis of runs r15 and r16: the sweep control's pipeline
lay over all three logic bands, so its nets crossed the memory rows
through the channels and were routed long, and the flow repaired to a
slow corner 12% lighter than sign-off's.

Changes against run r15
-----------------------

- ``flow/sweep_gather.tcl`` (after global placement, before the scan
  groups): moves the class, rank and selection stages of ``sweep_ctrl``
  (9,839 cells, 153,123 um2, without the head words and slots) into band
  CD beside the sweep channel, in the order that the first placement gave
  them, and runs global placement again from there with the stage's own
  settings less the centre start.
- ``flow/parasitics.tcl`` (``LAYER_PARASITICS_FILE``): the kit's layer and
  wire estimates with their capacitance scaled by 1.12 at the slow corner
  and 0.88 at the fast one, as sign-off's extraction scales it, from
  placement on.

Where the sweep control stood
-----------------------------

On run r15's placement, the cells of ``sweep/ctrl`` spread from 660 to
1,951 um across and from 429 to 1,873 um up (10th to 90th percentile), over
all three bands: ``vec_piece`` registers in band CD and band AB,
``vec_count`` and ``vec_pair`` in all three bands, about 4,500 of the
9,700 pipeline cells in band AB. The worst paths of r15 and r16 ran through
single small cells on 337 fF (global routing) and 616 fF (second route) in
this logic.

Tries, in order
---------------

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - An exclusive fence region in band CD for the same cells, for the
       placer
     - The placer gave the region a negative free area (GPL-0302, target
       density -0.08) and diverged (GPL-0305) within 2,000 iterations. With
       the memory boxes added to the region it ran, but left 5,843 of the
       cells outside both the band and the memories. Not kept.
   * - The cells moved into band CD and a second placement from there,
       without timing, on r15's placement
     - About 700 of the cells left in band AB. Kept as the flow's step.
   * - e1: the capacitance scaling alone, from placement to global routing
       (four threads, own work folder)
     - After the tree, setup -0.161 ns (5 endpoints) on the scaled
       estimates, against r15's -0.743 ns on nominal ones; global routing
       then failed with 12 overflows after 30 iterations (GRT-0116), at
       the south mouth of the sweep channel (1,720 to 1,820 um, 634 um up)
       and beside rec3 (2,527 to 2,577 um, 670 to 734 um up). Stopped.
   * - e2: the gather and the scaling (kept)
     - Below.

The kept run's lines::

    Gather: 9839 sweep control cells, 153123 um2, moved into 1212.49 898.84 2090.43 1247.66 um
    Gather: after placement 5270 of 9839 cells in band CD, 1031 north of it
    Clock tree round 0: 506 pad buffers, target 3.412 ns, sinks 3.025 to 3.883 ns
    Global route slow setup: worst slack -0.218 ns, -1.29 ns over 19 endpoints
    Global route slow hold: worst slack -0.014 ns, -0.01 ns over 1 endpoints

After the tree, repair ended with one endpoint at 0.000 ns (the select
latch 1 input). Global routing, on the scaled estimates, left no overflow
and 7.09 million um of wire (r15: 7.30 million)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          607324        212821           35.04%             0 /  0 /  0
    Metal3         1205792        385115           31.94%             0 /  0 /  0
    Metal4          998600        136600           13.68%             0 /  0 /  0
    Metal5         1412966         78204            5.53%             0 /  0 /  0
    Total          4224682        812740           19.24%             0 /  0 /  0

The worst path at global routing was an input budget,
``bulk_in_valid`` (4.5 ns of external delay) to
``bulk_in/fill_valid[3]``. Detailed routing started here, with no overflow
and setup within 0.22 ns, as the rule asks. The global route stage took 12
minutes (r15: 28).

Detailed routing went from 25,374 faults to 0 in 16 passes and, after
three antenna rounds (13, 3 and 0 nets), ended with 0 faults and 0
antenna nets in 24 minutes at eight threads (r15: 1 h 48 min).

Sign-off
--------

``signoff run signoff/fac_slice.toml --out build/signoff/full -j 8 --record``
on the final database::

    fail setup/func/slow_1p08V_125C: -0.67859 ns, sweep/ctrl/sel_offset[56]$_DFF_P_/Q to sweep/g_extract[0].extract/run_class[0]$_DFF_P_/D; 39 of 9912 endpoints miss, by 7.923 ns in all
    fail hold/func/slow_1p08V_125C: -0.050333 ns, sweep/rec/g_collar[3].collar/bist_b_data_odd$_DFF_P_/Q to sweep/rec/rec3/u_macro/B_BIST_DIN[21]; 8 of 9910 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.018468 ns, the same path; 8 endpoints
    fail slew/func/slow_1p08V_125C: 32 pins over; worst sweep/g_extract[0].extract/_3392_/B 4.725 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 35 pins over; worst scan_chain13_out/X 769.2 fF (at most 600), sweep/ctrl/hold49088/X 460.3 fF (at most 300)
    fail pending/*: nothing fails under the pending row fac_slice:antenna: remove the row
    fail pending/*: nothing fails under the pending row fac_slice:routing: remove the row

The worst path now lies between the selection register and an extractor,
not inside the sweep control: an ``o21ai_1`` in extractor 0 drives 138 fF
(2.06 ns transition, 1.64 ns) and a ``nand3_1`` 85 fF (1.04 ns)::

     4   21.3311    0.0969    0.4108    3.8979 v sweep/ctrl/sel_offset[56]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     1  137.8627    2.0639    1.6441    7.6570 ^ sweep/g_extract[0].extract/_4359_/Y (sg13g2_o21ai_1)
     1   84.6618    1.1579    1.0371   11.0868 v sweep/g_extract[0].extract/_5946_/Y (sg13g2_nand3_1)
     1  258.8597    0.1333    0.4532   11.5400 v sweep/g_extract[0].extract/place39193/X (sg13g2_buf_16)

Both drivers were within the 1.5 ns transition bound on global routing
estimates; detailed routing made the nets longer than global routing had
them. Shift and capture timing pass; the routing check and the antenna
check are clean, so their pending rows are removed.

The kit's DRC deck found nothing (3 of 4 items; the fourth is the stale
pending row), LVS passed (10 of 10), and equivalence, gate-level
simulation, IR, power, crossings, corners, clocks (port skew and clock
slew met), bench, coverage and mutants passed. The run ended (47 minutes)::

    SIGNOFF FAIL fac_slice (not signed off): 24 passed; failed: routing, antenna, drc; open: slack, electrical

Routing, antenna and DRC fail only on their pending rows of runs r15 and
r16, which nothing fails under now; the rows are removed.

The project's own checks
------------------------

They ran on the final database as ``make signoff`` runs them, by hand in two
streams beside the sign-off run, each in its own work folder::

    signoff: PASS check-floorplan      (starting utilization 51.67%, aspect ratio 1.139)
    signoff: PASS check-chains         (16 chains of 489 or 490 registers, groups 1966 1950 1966 1949)
    signoff: PASS check-hold-area      (1.53% of the standard cell area)
    signoff: PASS xcheck
    signoff: PASS xcheck-netlist
    signoff: PASS check-ir             (shift VDD 14.40 mV, 1.20%; records VDD 15.72 mV, 1.31%; typical corner)
    signoff: PASS gatesim-final
    signoff: FAIL check-clock-tree     (insertion 4.100 ns, skew 1.055 ns)
    signoff: PASS stagger-routed       (2.406 ns fast, group 2 to 3; 3.934 ns slow, group 1 to 2)
    signoff: FAIL check-scan-enable    (slow setup -0.062 ns at group 0; fast passes)
    signoff: FAIL shift-sim            (slow: group 3 edges late for the window; fast: one ordering case)

``scan_enable`` against its window, slow corner::

    FAIL  setup_scan_g0      -0.062 ns at bank5/u_collar/dout_b[29]$_DFF_P_/SCE (1966 endpoints)
    PASS  setup_latch1       0.043 ns at u_clock_ctrl/u_select_latch1/D (1 endpoint)
    PASS  setup_scan_g1      0.126 ns at sweep/ctrl/sel_offset[33]$_DFF_P_/SCE (1950 endpoints)
    Result slow: D 6.421 ns, setup -0.062 ns, hold 0.522 ns, ... window met from 21.478 to 23.938 ns after the rising edge
    Result fast: D 2.679 ns, setup 0.477 ns, hold 5.597 ns, ... window met from 16.403 to 24.477 ns after the rising edge

Clock tree on the sign-off extraction::

    FAIL  insertion          4.100 ns   (target: at most 3.0 ns)
    FAIL  skew               1.055 ns   (target: at most 0.6 ns)

The shift simulation at the slow corner::

    shift        3   8.107 to  8.107     8.107   2.001 to  2.737       2.333 to  3.778     5.571 ns      1.793
    FAIL  13947.000 ns cycle 553: 0 of 1949 group 3 registers have their edge when scan_enable changes
    FAIL  26273.000 ns cycle 1045: 1866 of 1949 group 3 registers have their edge when scan_enable changes

The group 3 root switches 8.1 ns after the falling edge and its registers
2.0 to 2.7 ns later, 22.6 to 23.3 ns after the rising edge, while the
window opens at 22.0 ns. The extra group 1 edge of r16 is gone. At the fast
corner the simulation passes every edge, but at one ``scan_enable`` change
it orders D and CLK of ``live/carry_address[82]`` otherwise than the wire
delays do (D 0.138 ns after CLK), which the check counts as a failure.

The tree is the same design as r15's; its figures moved with the placement
(r15: 4.403 and 1.242 ns, r16: 4.095 and 1.031 ns) and stay pending.

.. list-table:: Run r15 against run r17
   :header-rows: 1

   * - Item
     - r15
     - r17
   * - Setup at global routing, scaled estimates for r17
     - -2.283 ns, 250 endpoints
     - -0.218 ns, 19 endpoints
   * - Setup, func and bist, slow, sign-off
     - -3.739 ns, 227 endpoints
     - -0.679 ns, 39 endpoints (7.9 ns in all)
   * - Hold, func, fast
     - -0.106 ns, 39 endpoints
     - -0.018 ns, 8 endpoints (memory BIST data pins of rec3)
   * - Slew and capacitance, slow
     - 107 and 138 pins
     - 32 and 35 pins
   * - Routing and antennas
     - clean
     - clean
   * - Detailed routing time
     - 1 h 48 min
     - 24 min
   * - Stagger, fast, group 2 to 3
     - 2.253 ns
     - 2.406 ns
   * - ``scan_enable`` setup, slow
     - -1.979 ns
     - -0.062 ns

The layout picture is ``runs/r17_final.png``.

The repair round after routing
------------------------------

While this run's sign-off ran, the cause of run r16's minimum area faults
was found. In a session that has routed wires, ``extract_parasitics``
rewrites every wire into its own order and drops the patches that detailed
routing adds for minimum area: run r15's routed database, written as DEF
before and after one extraction in the same session, went from 89,290
patch rectangles to 0 (and from 1,042,244 wire segments to 154,506). The
round of r16 extracted again after its second route, in the session whose
database the fill stage wrote. ``flow/eco.tcl`` now extracts in a process
of its own, from the routed database on disk.

A round that keeps the routed wires and routes only the changed nets was
tried on r15's routed database (work folder of its own, four threads):
extraction in its own process reproduced sign-off (-3.739 ns); with
Steiner-tree estimates repair could rebuffer (304 buffers for design rules,
setup -0.969 ns by its own estimate), but repair inside incremental global
routing stopped with GRT-0703, and outside it the changed nets (3,160)
overflowed at the sweep channel's south mouth (68 overflows, GRT-0116)
because the kept wires fill the tracks; with congestion allowed, detailed
routing stood at 945 Metal2 shorts and spacing faults after 16 passes and
was stopped. The round therefore still routes the whole design again.

The fixed round was not part of this run: its fill stage ran without it.
After this run's sign-off, the fixed round ran once on r17's routed
database, in a work folder of its own at four threads (1 h 7 min), with
``PRE_FILLCELL_TCL`` set on the command line::

    ECO before setup slow: worst -0.679 ns, tns -7.985 ns, endpoints 40
    ECO before hold fast: worst -0.018 ns, tns -0.123 ns, endpoints 8
    ECO before design rules slow: slew 420, capacitance 35, fanout 11
    ECO repaired setup slow: worst -0.802 ns, tns -0.977 ns, endpoints 2
    ECO antennas: 1 nets after 5 rounds
    ECO after setup slow: worst -0.932 ns, tns -7.433 ns, endpoints 32
    ECO after hold fast: worst 0.029 ns, tns 0.000 ns, endpoints 0
    ECO after hold slow: worst 0.083 ns, tns 0.000 ns, endpoints 0
    ECO after design rules slow: slew 104, capacitance 16, fanout 52
    ECO detailed route: 0 violations
    eco: PASS

Its own extraction before repair equals sign-off's figures (-0.679 ns), and
the second route ended with 0 faults, so the extraction fix holds as far
as the router's check goes; no sign-off run read this route. Hold was
closed, but the worst setup fell to -0.932 ns: the whole design routed
again put an ``a21o_1`` of extractor 1 on 350 fF (1.62 ns), a net that
repair had seen short. One antenna net was left. The round is not kept,
and the fill stage stays without it.

Not checked
-----------

Global routing figures are estimates on scaled global-routing parasitics.
The gather's box (half filled, centred on the sweep channel's west edge)
was tried once at this size and not varied. Only one placement seed ran.
