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

The round's detailed route started at 05:42 from the new guides and went
from 32,038 faults to 0 in 17 passes (about 50 minutes), faster than r15's
first route (22 passes, 65 minutes). Antenna repair then found 329 nets
and inserted 760 diodes, and the route after it started again from 14,049
faults; it stood at 195 after nine passes (30 minutes). An earlier try of
the same round had stopped at this point with DRT-0352 (guides marked
congested, see the table above).

Not yet run at this record
--------------------------

At the commit that adds this record the antenna rounds were still running,
so the round's routed and extracted timing, the fill, the GDS, the
sign-off run and the project's checks on this layout are not here yet.
The figures in the README and ``signoff/pending`` are still those of run
r15 wherever they do not name r16.
