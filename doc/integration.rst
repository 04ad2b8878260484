Integration of fac_slice
========================

``fac_slice`` is the fail address compactor and bitmap merger of one test site
of the memory-test processor. It is a flat hard block in IHP SG13G2 with 14
two-port SRAM macros, clocked at 120 MHz on ``clk``, with 16 scan chains on a
40 MHz ``scan_clk`` and a BIST for its memories. You place it in the chip from
the views listed at the end of this guide. What the ports do is specified in
the interface specification (Interface of fac_slice), and the sizes below are
derived in the design plan (fac_slice design plan).

Measured figures come from run r22, the signed-off run (``make signoff`` from
a clean clone on commit 523ca18), with two run extractors. Every target below
is met on it.

Outline
-------

The block is a rectangle with its origin at the lower left corner of the die.

========  ====================================================================
Item      Value
========  ====================================================================
Die       2,677.44 x 2,305.80 um (6,173,641 um2)
Core      2,556.48 x 2,184.84 um, from (60.48, 60.48) to (2,616.96, 2,245.32)
          um, 578 rows
Margin    60.48 um on every side, holding the supply ring
Memories  14 macros of 685.49 x 219.77 um in three columns and five rows,
          R0 or MX
========  ====================================================================

The margin is a whole number of rows and sites, so the cell grid stays on the
routing tracks. The die area stays within the goal of 6,340,000 um2, which
the floorplan check holds. The derivation is in the design plan, section
Floorplan.

Pins
----

Every signal pin lies on the west, east or south edge, and the north edge has
none. The flow places each group of pins within the span below, given in die
coordinates along the edge (y on the west and east edges, x on the south
edge). The LEF abstract gives the exact place of every pin. The flow keeps the
platform's pin layers, which are Metal3 on the west and east edges and Metal2
on the south edge, and the floorplan check holds every pin shape within
Metal1 to Metal5.

=====  ===============================================  ====================  ======
Edge   Ports                                            Span (um)             Layer
=====  ===============================================  ====================  ======
West   ``lane0_*``, ``lane1_*``                         1,152.90 to 1,699.11  Metal3
West   ``live_*``                                       497.45 to 1,043.66    Metal3
East   ``bulk_in_*``                                    1,939.44 to 2,201.62  Metal3
East   ``rec_*``                                        825.17 to 1,852.05    Metal3
East   ``bulk_out_*``                                   322.66 to 759.63      Metal3
South  ``clk``, ``scan_clk``                            1,696.63 to 1,798.89  Metal2
South  ``rst_n``, ``test_mode``, ``scan_enable``,       1,901.15 to 2,540.27  Metal2
       ``scan_in``, ``scan_out``, ``bist_mode``,
       ``bist_done``, ``bist_fail``
=====  ===============================================  ====================  ======

The clock pins stand at the foot of the sweep channel, from which the clock
trunks climb to the group roots in the middle of the core.

Layers and keep-outs
--------------------

The block uses every layer within its outline. Signals use Metal1 to Metal5,
and the router uses Metal2 to Metal5. The supplies use Metal1, Metal5,
TopMetal1 and TopMetal2.

================  ==========================================================
Layer             Use in the block
================  ==========================================================
Metal1            Cell wiring and the supply rails along the rows (0.44 um)
Metal2 to Metal4  Signal routing. Each memory blocks Metal1 to Metal4 over
                  its own area, with signal pins on Metal2 and supply pins on
                  Metal4.
Metal5            Signal routing, and supply straps of 2 um at a 20 um pitch
                  over each memory only
TopMetal1         Supply straps of 4 um at a 75.6 um pitch over the full core
                  height, and the ring's west and east sides (10 um)
TopMetal2         The ring's north and south sides (20 um), which carry the
                  chip taps
================  ==========================================================

Within the block, each memory keeps a halo of 10 um free of cells, and the
channels between neighbouring memories carry placement blockages of 30%.
These need nothing from you.

The chip routes no wire over the block on Metal1 to TopMetal1. Over the core,
TopMetal2 holds no wire of the block, but the GDS holds the flow's metal fill
on every layer up to TopMetal2. A chip route across the block on TopMetal2
must therefore keep clear of that fill. Keep chip wiring off the ring sides
except where it lands on the taps.

Supplies
--------

The block has one supply domain, ``VDD`` and ``VSS``. The memories' periphery
and array supplies (``VDD!`` and ``VDDARRAY!``) both connect to ``VDD``. A
ring of the two nets runs 4 um outside the core, with TopMetal2 sides along
the north and south edges and TopMetal1 sides along the west and east edges.

You feed each rail at five taps on TopMetal2, at the odd tenths of the core
width, on the centre line of the rail's ring side, alternating between the
north and south edges. The drop figures below assume exactly these taps.

.. table:: Chip taps on TopMetal2 (um)

   ========  ========  ========  ========  ========
   x         VDD y     VDD edge  VSS y     VSS edge
   ========  ========  ========  ========  ========
   316.13    2,283.32  north     46.48     south
   827.42    22.48     south     2,259.32  north
   1,338.72  2,283.32  north     46.48     south
   1,850.02  22.48     south     2,259.32  north
   2,361.31  2,283.32  north     46.48     south
   ========  ========  ========  ========  ========

The block's share of the chip's IR budget is a static drop of 2% per rail at
1.25 times the power of each heavy workload. The heavy workloads are shift
with random scan data, the sweep with records only and the sweep with unload.
At the slow corner's 1.08 V this is 21.6 mV. Sign-off judges the same bar as
1.6% at the simulated power, over the sweep with unload.

.. table:: Static drop at 1.25 times the power, run r22, slow corner (1.08 V, 125 C)

   ===========================  ==========  ====================  ====================
   Workload                     Power       ``VDD``               ``VSS``
   ===========================  ==========  ====================  ====================
   Shift, random scan data      61.4 mW     7.60 mV (0.70%)       7.75 mV (0.72%)
   Records-only sweep           151.2 mW    14.73 mV (1.36%)      14.60 mV (1.35%)
   Sweep with unload            100.4 mW    9.70 mV (0.90%)       9.30 mV (0.86%)
   ===========================  ==========  ====================  ====================

The slow corner is the worst for drop. The fast corner draws the most power,
but the metals' resistance at 125 C and the lowest supply make the slow
corner's drop the largest in millivolts and in percent. The worst, 1.36% on
``VDD`` in the records-only sweep, uses about two thirds of the block's 2%,
so the chip's own grid must hold the rest of its budget with about 0.64%.
The memories' power comes from the kit's Liberty models of the memory.
``ir/`` of the views holds each workload's report and a drop map per rail.

Clocks
------

``clk`` and ``scan_clk`` are asynchronous to each other and never clock a
register at the same time. Four group roots, each a clock mux on
``test_mode``, select between them, and in the functional modes ``scan_clk``
clocks nothing.

.. list-table:: Clocks, run r22, slow corner, extracted parasitics
   :header-rows: 1
   :widths: 12 12 14 62

   * - Clock
     - Period
     - Modes
     - Measured
   * - ``clk``
     - 8.333 ns
     - func, bist
     - Registers 2.328 to 2.784 ns after the pin (mean 2.645 ns), memory
       clock pins 2.231 to 2.481 ns, skew 0.553 ns over all of them
   * - ``scan_clk``
     - 25.0 ns
     - shift, capture
     - Group roots 0.715, 7.739, 0.773 and 8.110 ns (groups 0 to 3) in shift,
       after the rising edge (groups 0 and 1) or the falling edge (groups 2
       and 3), D included. Stagger step D 7.07 to 7.36 ns at the registers
       (3.04 to 3.11 ns fast).

Balance the chip's clock to the ``clk`` pin against an insertion delay of
2.784 ns and a skew of 0.553 ns inside the block, within the plan's limits of
3.0 ns and 0.6 ns. The memory clock
pins in these figures are timed with the kit's Liberty models of the memory.

The constraints assume that ``sg13g2_buf_8`` drives ``clk`` and ``scan_clk``,
that ``sg13g2_buf_2`` drives every other input, and that every output drives
10 fF. Use drivers at least as strong and loads no heavier, or the block's
timing does not hold.

Port budgets
------------

Each functional port is timed against the rising edge of ``clk`` at the
block's register nearest its mean clock arrival, at every corner. The budgets
below are the delays that the chip may use outside the block. Clock
uncertainty is 0.25 ns for setup and 0.05 ns for hold, and every cell and
wire delay is derated by 5% each way.

.. table:: Port budgets in func and bist, input and output delay, max and min (ns)

   ============  ==========================================================  ==========  ==========
   Interface     Ports                                                       Input       Output
   ============  ==========================================================  ==========  ==========
   Fail lanes    ``lane*_valid``, ``lane*_data`` in, ``lane*_ready`` out     3.3, 0.0    3.3, 0.0
   Live stream   ``live_ready`` in, ``live_valid``, ``live_data`` out        3.75, 0.0   3.75, 0.0
   Bulk ports    ``bulk_in_valid``, ``bulk_in_data``, ``bulk_out_ready``     4.5, 0.0    4.5, 0.0
                 in, ``bulk_in_ready``, ``bulk_out_valid``,
                 ``bulk_out_data`` out
   Records       ``rec_ready`` in, ``rec_valid``, ``rec_last``,              4.2, 0.0    4.2, 0.0
                 ``rec_data`` out
   BIST results  ``bist_done``, ``bist_fail`` out                                        1.0, 0.0
   Scan ports    ``scan_in``, ``scan_out``, which carry no data here         1.0, 0.0    1.0, 0.0
   ============  ==========================================================  ==========  ==========

``bist_done`` and ``bist_fail`` are levels that the tester reads once
``bist_done`` has risen. ``rst_n`` is bounded to 8.333 ns from the pin and has
no hold check. ``test_mode``, ``scan_enable`` and ``bist_mode`` are static in
each mode. The scan ports' budgets in the scan modes are given under Scan.

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``clk``. While it is low, every ``ready`` and ``valid``
output, ``bist_done`` and ``bist_fail`` are low. Let E1 be the first rising
edge of ``clk`` at which ``rst_n`` is sampled high. The synchronizer releases
the logic at E2, ``lane0_ready`` and ``lane1_ready`` rise at E3, and the first
lane transfer can happen at E4. No port transfers earlier.

Reset empties every FIFO and pipeline and loses every word in flight. The
memories keep their contents, but the slice treats them as unknown, so a
CLEAR or LOAD must come before the first insertion. The interface
specification, section Reset, gives the rest.

Modes
-----

=======  ====================================================  =========  ===========  =========
Mode     Clock at the registers                                test_mode  scan_enable  bist_mode
=======  ====================================================  =========  ===========  =========
func     ``clk``                                               0          0            0
bist     ``clk``                                               0          0            1
shift    ``scan_clk``, four staggered groups                   1          1            0
capture  ``scan_clk``, groups 0 and 1 rising, 2 and 3 falling  1          0            0
=======  ====================================================  =========  ===========  =========

``test_mode`` and ``bist_mode`` may change only while ``rst_n`` is low, so
func, bist and scan are each entered through reset. Hold ``rst_n`` low, set
the mode pins, and release ``rst_n``. Shift and capture then alternate on
``scan_enable``, which changes only while ``scan_clk`` is low, within the
windows given under Scan. In func and bist, ``scan_clk`` may be held or
toggling.

Memory BIST
-----------

With ``bist_mode`` high during reset, the block runs memory BIST after reset
instead of its function. Every lane, live, record and bulk ``ready`` and
``valid`` stays low while ``bist_mode`` is high. The controller runs March C-
over every word of the 14 macros, through both ports, with solid and with
column-checkerboard data. ``bist_done`` rises at most 16,384 cycles after E2
(136.5 us at 120 MHz) and stays high until reset.

=============  =============  ===================================================
``bist_done``  ``bist_fail``  Meaning
=============  =============  ===================================================
0              any            BIST running, or ``bist_mode`` low. ``bist_fail``
                              has no meaning.
1              0              Every read returned the expected value.
1              1              At least one read returned a wrong value.
=============  =============  ===================================================

To return to the function, hold ``rst_n`` low, lower ``bist_mode`` and release
``rst_n``. On run r22 the BIST, and the BIST with a fault planted in a memory
model, passed in simulation of the final netlist.

Scan
----

Every register is a scan flop in one of 16 chains, four chains in each of four
shift groups. Enter scan with ``rst_n`` low and ``scan_clk`` held low. Raise
``test_mode``, keep ``bist_mode`` low and set ``scan_enable`` high. Then
release ``rst_n`` and start ``scan_clk``. With ``test_mode`` high, ``rst_n``
reaches the registers without the synchronizer, so hold it high while
``scan_clk`` runs. The functional inputs need no fixed level in the scan
modes. They are timed there against the group 0 edge, allowed 1 ns outside
the block, as the functional outputs are, and the tester does not strobe the
outputs.

.. table:: Shift groups

   =====  ====================  =================  ======  ========================================
   Group  Shift edge, offset    Capture edge       Chains  Memories
   =====  ====================  =================  ======  ========================================
   0      rising, 0             rising, 0          0-3     ``bank0`` to ``bank3``
   1      rising, D             rising, 0          4-7     ``rec0`` to ``rec3``
   2      falling, 12.5 ns      falling, 12.5 ns   8-11    ``bank4``, ``bank6``, ``live0``, ``live1``
   3      falling, 12.5 ns + D  falling, 12.5 ns   12-15   ``bank5``, ``bank7``
   =====  ====================  =================  ======  ========================================

Offsets are after the rising edge of ``scan_clk``. D is a delay line that is
at least 2.0 ns at the fast corner and leaves at least 2.0 ns to the falling
edge at the slow corner. In capture, D is bypassed. On run r22, D at the
registers was 7.07 to 7.36 ns slow and 3.04 to 3.11 ns fast, and neighbouring
group edges stood at least 2.397 ns apart (groups 0 and 1 at the fast corner)
against the 2.0 ns that the plan sets. The
memories' clock gates are closed while ``test_mode`` is high, so the memories
stay idle in scan and are tested by the BIST.

.. table:: Chains

   ======  ===================================  ======================================  ==================
   Chains  Ports                                Port budget in shift and capture        Registers (r22)
   ======  ===================================  ======================================  ==================
   0-7     ``scan_in[i]`` to ``scan_out[i]``    12.0 ns in and out, rising edge at      483 or 484 each
                                                group 0
   8-15    ``scan_in[i]`` to ``scan_out[i]``    12.0 ns in and out, falling edge at     483 or 484 each
                                                group 2
   ======  ===================================  ======================================  ==================

A chain of group 1 or 3 takes its first and last register from group 0 or 2,
so every scan port sees an undelayed edge. Each crossing between groups has a
lockup latch on the launching group's clock. The minimum delays of the scan
ports are 0.0 ns. The flow writes the chain and group description
(``scan_chains.txt``) after global placement, with three kinds of line.

=========  ==================================================================
Line       Fields
=========  ==================================================================
``group``  Group, root instance and net, clock, shift edge, shift and capture
           offsets (ns, with the step written as D), register count, memories
``chain``  Chain, group, ``scan_in`` and ``scan_out`` ports, edge, register
           count, lockup latch count
``cell``   Chain, position from ``scan_in`` (0 first), kind (register or
           lockup), group, instance
=========  ==================================================================

``scan_enable`` changes only while ``scan_clk`` is low, in one window at the
pin for each direction. Between the last shift cycle and the capture cycle,
``scan_clk`` must stay low for one whole period, so the capture edge comes
50 ns after the last rising shift edge. The delayed group 3 edge of the last
shift cycle and the paths from group 3 into groups 0 and 1 need this pause.
From capture back to shift no pause is needed.

.. table:: Shift, capture and shift again, in ns after the last rising shift edge

   ======================================  ============
   Event                                   Time (ns)
   ======================================  ============
   Last rising shift edge                  0
   Last falling shift edge                 12.5
   ``scan_enable`` falls                   24.0 to 49.0
   Capture edge, rising (groups 0 and 1)   50.0
   Capture edge, falling (groups 2 and 3)  62.5
   ``scan_enable`` rises                   72.0 to 74.0
   First rising shift edge                 75.0
   ======================================  ============

If the tester needs a wider window for the rise, hold ``scan_clk`` low
longer after the capture. A change of ``scan_enable`` outside its window can
cut a group clock pulse or reach group 3 before its own edge. On run r22 both
windows were met at both corners, and the shift simulation with delays passed
at both corners. The interface specification, section Test pins, gives the
reasons for each bound.

Spare cells
-----------

The base layers hold clusters of spare cells, so that a change found after
tapeout can be made on the metal and via masks only. Every cluster has the
same mix, and every register of the block has a cluster within about
200 um (a Metal2 or Metal3 connection of at most about 41 fF at the slow
corner).

==========================  ======================================  =====
Kind                        Cell                                    Count
==========================  ======================================  =====
NAND2, NOR2                 sg13g2_nand2_1, sg13g2_nor2_1           2 each
NAND3, NOR3                 sg13g2_nand3_1, sg13g2_nor3_1           1 each
Inverter, buffer            sg13g2_inv_1, sg13g2_buf_2              1 each
MUX2, XOR2                  sg13g2_mux2_1, sg13g2_xor2_1            1 each
AND-OR, OR-AND              sg13g2_a21oi_1, sg13g2_o21ai_1          1 each
Scan flop with reset        sg13g2_sdfrbpq_1                        1
Tie-low                     sg13g2_tielo                            4
==========================  ======================================  =====

A spare is named ``spare_<region>_<index>_<kind><n>``, where the region is
the unit whose registers the cluster serves (``/`` becomes ``_``, for
example ``spare_sweep_ctrl_7_nor21``), so you find a cluster with
``get_cells spare_live_3_*``. Every input is tied low by the cluster's own
tie cells, at most eight pins to a tie cell, and every output is open. The
spare flop is held in reset with its clock, data and scan pins low and is
on no scan chain. The combinational spares, their tie cells and tie nets
are dont_touch. ``make spare-report`` lists every cluster with its place
and cells and counts them by kind. Release 1.1, the signed-off layout
of run r22, has no spare cells. Release 1.2, signed off by run r28 (commit
c4626ac), holds 87 clusters of them (1,480 cells with the tie cell
``spare_sweep_rec_6_tielo4`` that a repair round added where a tie net's
extraction left two spare pins apart; 1.70% of the standard-cell area, the
farthest register 200.5 um from a cluster). Release 1.5's layout (run r33) holds 85
clusters (1,445 cells, 1.63% of the standard-cell area, the farthest
register 215.4 um from a cluster), none of them in use.

Releases
--------

Release 1.5 is the current RTL laid out again, and the release to
integrate. It is signed off by run r33 (``make signoff`` from a clean clone
on commit 37f0f67, sign-off on commit 9b4464b with the same layout). For the
chip it has the same outline, pins, pin order, supply taps and ports as
releases 1.1 and 1.2, and every mask differs, since cells moved. Against
release 1.2 it changes the following at the ports:

- Bit ``[2]`` of ``live_ctrl`` (``suppress_new``) takes effect (interface,
  Registers and Live stream).
- Status words wait in the live stream, through the live FIFO, so CLEAR,
  LOAD and SWEEP behind STATUS words go ahead while ``live_ready`` is low.
- Words other than fails on both lanes take effect in one cycle, a fail
  passes the other lane's second entry when that entry needs another bank
  or is a word other than a fail of its own age, and a same-edge pair on
  one word leaves in one tag word. Fails without a bank conflict meet the
  7-cycle latency behind such words (interface, Live stream, for the two
  exceptions).
- The scan modes time the functional inputs, so they need no fixed level
  while ``test_mode`` is high.

The figures of this guide come from releases 1.1 and 1.2; those of release
1.5 that differ are:

=============================================  ==============  ==============
Figure                                         Run r28 (1.2)   Run r33 (1.5)
=============================================  ==============  ==============
Setup slack, every mode and corner             +0.234 ns       +0.071 ns
Hold slack, every mode and corner              +0.029 ns       +0.058 ns
Insertion delay, functional, slow              2.684 ns        2.765 ns
Skew, registers and memory clock pins          0.586 ns        0.558 ns
D at the registers, slow (r22 for 1.2)         7.07-7.36 ns    7.10-7.42 ns
D at the registers, fast (r22 for 1.2)         3.04-3.11 ns    3.01-3.12 ns
Closest stagger gap, fast                      2.431 ns        2.468 ns
Static drop, records-only sweep, slow, VDD     15.00 mV        15.31 mV
Hold buffers                                   1.86%           1.74%
Registers on the chains                        483 to 484      495 to 496
=============================================  ==============  ==============

Release 1.4 (runs r30 and r31) has release 1.5's ports and port behaviour
except the same-age dispatch mend, and was not signed off (setup -1.073 ns
in the sweep's class stage). Release 1.3 (the ``suppress_new`` bit by a
metal-only change on release 1.2's layout) was not signed off. Release 1.2
(run r28, commit c4626ac) and release 1.1 (run r22, commit 523ca18) are
signed off. They have the four faults of lane control and dispatch that
release 1.4 mends: LOAD and SWEEP behind STATUS words wait for as long as
``live_ready`` is low, words other than fails cost the fails behind them up
to seven cycles and a sweep up to twelve, a fail can wait a cycle for the
other lane's entry on another bank, and a same-edge pair on one word can
leave in two tag words. Their scan modes need every functional input held
low while ``test_mode`` is high, and release 1.2 ignores bit ``[2]`` of
``live_ctrl``.

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/views/``. Beside each
view is what it rests on. The memories enter every view as the IHP SG13G2
SRAM library delivers them (``RM_IHPSG13_2P_512x32_c2_bm_bist``), and their
Liberty models are the kit's. Any figure that depends on memory timing,
capacitance or power rests on those models.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - View
     - Corners or modes
     - Rests on
   * - GDS with fill (``gds/fac_slice.gds``)
     -
     - The routed block, the kit's standard cell and memory layouts, the
       platform's metal fill
   * - LEF abstract (``lef/fac_slice.lef``)
     -
     - The routed layout (outline, pins, ring)
   * - Liberty, functional (``lib/fac_slice_func_CORNER.lib``, CORNER slow_1p08V_125C or fast_1p32V_m40C)
     - slow 1.08 V 125 C and fast 1.32 V -40 C, func
     - Sign-off extraction at the same corner, standard cell Liberty, the
       kit's memory Liberty (slow 1.08 V 125 C, fast 1.32 V -55 C)
   * - Liberty, shift (``lib/fac_slice_shift_CORNER.lib``)
     - slow and fast as above, shift (scan ports)
     - As the functional views, with the shift mode's constraints
   * - Netlist for simulation and timing (``verilog/fac_slice.v``)
     -
     - The scan-inserted netlist, with the memories as instances of the
       kit's macro
   * - Netlist for LVS (``verilog/fac_slice_lvs.v``)
     -
     - The same netlist with physical cells and supply connections
   * - SPEF (``spef/``)
     - slow, fast
     - Sign-off extraction with its capacitance scaling (1.12 slow, 0.88 fast)
   * - SDC (``sdc/fac_slice_MODE.sdc``)
     - func, bist, shift, capture
     - The block's constraints, one file per mode
   * - Chain and group description (``scan/scan_chains.txt``)
     -
     - The chains as stitched after global placement
   * - IR results (``ir/``)
     - shift, records-only sweep, sweep with unload, slow corner
     - The sign-off extraction, the chip taps above, the kit's grid
       resistance at 125 C and the kit's memory Liberty at the slow corner

The flow pairs the standard cells' fast view at -40 C with the memory's fast
view at -55 C, so the fast Liberty of the block carries the memories at
-55 C.
