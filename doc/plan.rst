fac_slice design plan
=====================

``fac_slice`` is the fail address compactor and bitmap merger of one test
site. It keeps a two-bit history of every address of a 64K-address test
window, merges up to two fails a cycle into it, tags each fail as new or
recurring on the live stream within seven cycles, and at the end of an
insertion sweeps the window into run-length records and a merged history for
unload. It is built flat, as one sign-off level, in IHP SG13G2 at 120 MHz
(8.333 ns), with about 30,000 cells and 14 two-port SRAMs of 512 words by 32
bits. What is seen at the ports is specified in the interface document; this
plan describes how the slice is built and why its sizes are what they are.

A session runs CLEAR or LOAD, then the insertion, then SWEEP with records,
unload or both, then the next insertion. Fails, configuration writes and
commands all arrive on the two fail lanes.

Bitmap
------

Address ``a[15:0]`` lives in bank ``a[6:4]``, word ``a[15:7]``, slot
``a[3:0]``. Each 32-bit word holds 16 slots of ``{C, P}``, C at bit ``2s+1``
and P at bit ``2s``. Interleaving on ``a[6:4]`` puts the 16 neighbours of an
address in one word and spreads a march over all eight banks, so back-to-back
fails on one word, the normal case under march patterns, meet in one bank
pipeline and are resolved by forwarding, not by stalls. A sweep step reads
word ``w`` of all eight banks at once, which is the 128 addresses ``128w`` to
``128w+127`` in order, so 512 steps cover the window.

.. list-table:: Memories
   :header-rows: 1
   :widths: 20 16 64

   * - Instances
     - Contents
     - Use
   * - ``bank0`` to ``bank7``
     - 512 x 32
     - Bitmap, one bank each. Port A reads, port B writes.
   * - ``live0``, ``live1``
     - 512 x 64
     - Live FIFO, low and high halves of each tag word
   * - ``rec0`` to ``rec3``
     - 512 x 128
     - Record FIFO, one 32-bit entry each

Every macro is RM_IHPSG13_2P_512x32_c2_bm_bist (685.49 x 219.77 um, pins on
one long edge in Metal2, supplies on Metal4). In functional use port A only
reads and port B only writes a whole word, so the byte masks, the write data
of port A and the read enables are tied. This removes about 2,000 macro input
nets that would otherwise need hold repair. Each port's functional clock and
BIST clock share one gated net, which gives the tree 28 macro clock nets.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 54 20

   * - Unit
     - Count
     - Job
     - Estimate (cells)
   * - ``lane_rx``
     - 2
     - Skid buffer, packet decode, age stamp, registered ready
     - 800
   * - ``fail_dispatch``
     - 1
     - Bank select, same-word pairing, contention, order by age
     - 1,500
   * - ``fac_control``
     - 1
     - Commands, registers, state, counters, status word
     - 1,500
   * - ``bank_pipe``
     - 8
     - Read-modify-write with forwarding, tag, sweep read and writeback,
       clear and load writes
     - 7,200
   * - ``live_path``
     - 1
     - Tag merge, live FIFO with bypass, live output
     - 2,000
   * - ``sweep_ctrl``
     - 1
     - Step issue and flow control, class and run-end vectors, unload bits
     - 1,500
   * - ``run_extract``
     - 4
     - One sent run each per cycle
     - 7,200
   * - ``run_packer``
     - 1
     - Dense packing into 128-bit records
     - 2,500
   * - ``rec_path``
     - 1
     - Record FIFO with bypass and record output
     - 1,200
   * - ``bulk_rx``, ``bulk_tx``
     - 2
     - Load distribution, unload staging
     - 1,200
   * - ``mbist_ctrl``
     - 1
     - March C- sequence for all macros
     - 800
   * - ``mbist_collar``
     - 14
     - BIST port registers, read capture, compare, sticky fail
     - 3,500
   * - ``clock_ctrl``
     - 1
     - Group clock roots, stagger delay, select latches, reset synchronizer
     - 200

The SRAMs, clock gates, clock muxes, the stagger delay and the reset
synchronizer are reached only through the wrappers ``sram_2p_512x32``,
``clock_gate``, ``clock_mux``, ``clock_delay`` and ``reset_sync``, which
instantiate the kit's cells. ``sweep_engine`` groups the sweep units so that
the record FIFO and its macros sit with the sweep channel.

The number of run extractors, ``RUN_EXTRACTORS``, is the sizing parameter (2
to 6, 4 planned). It is set to 2, the value whose first synthesis comes
nearest 30,000 cells (see Size below).

Insertion path
--------------

Each lane has a two-entry skid buffer, so its ready is a register and the
compare logic sees ready fall one cycle ahead of a full buffer. Every accepted
word carries the edge at which it transferred as a small stamp. Dispatch looks
at the heads of both lanes. Fails on different banks go out together. Fails on
one word of one bank go out as one operation. Fails on different words of one
bank go out one a cycle, oldest first, lane 0 on a tie. A head fail waits for
the other lane's second entry only when that entry must take effect first: an
older word other than a fail, or a fail on the same bank that is older or of
the same age on lane 0. A word other than a fail of the fail's own age takes
effect after it and is passed. Lane 0's fail also waits for a same-age fail on its word there, so that a
same-edge pair on one word leaves as one operation when a bank conflict has
left lane 1 a fail behind. A configuration write or command waits at the head
until every older fail, and every fail of the same edge on the other lane,
has gone. CLEAR, LOAD and SWEEP then wait until the bank pipelines have
written those fails. ``fac_control`` decodes the words other than fails at
both heads in the same cycle and applies them in age order, lane 0 first on a
tie, so that such words cost the fails behind them no cycle. Only a word
behind CLEAR, LOAD or SWEEP waits for the command to end.

A STATUS fixes the state, ``armed``, ``site_id`` and the two error counts of
its status word when it is taken. A marker then travels with the fails of its
cycle, and the insertion counters are added when it reaches the tag merge
register, one cycle later when a fail of its age shares its cycle. The words
wait in a queue of four and enter the live stream in a cycle without a tag
word, through the live FIFO when words wait there, so a held live stream
holds back no command.

.. list-table:: Live path, edge by edge
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Stage
     - Place
   * - 0
     - Fail accepted into the lane register
     - West pins
   * - 1
     - Dispatch register
     - West channel
   * - 2
     - Port A samples the read, bank stage register loads
     - Beside the macro
   * - 3
     - DOUT captured
     - Beside the macro
   * - 4
     - Merged word and tag registered
     - Beside the macro
   * - 5
     - Tag merge register
     - West channel
   * - 6
     - Live output register, ``live_valid`` high
     - West pins
   * - 7
     - Live word transferred
     -

The read data of a macro leaves 6.62 ns after its clock at the slow corner,
so DOUT goes straight into a register at the pin edge, and the merge runs in
the next cycle. A read sampled at edge r is written back by port B at edge
r+3 at the latest. A younger operation on the same word that reads at r+1,
r+2 or r+3 gets the in-flight word from the merge register or from one of two
write registers, the youngest match winning. The macro has no collision
handling, so the read of a word on the edge at which it is written returns
garbage, which is never used. The address compare and the merge close in one
cycle, with the tag (P and C before the merge) taken from the same forwarded
word.

When the sequencer holds ``live_ready`` low, tag words go into the live FIFO
and later ones wait behind them until the traffic falls below one word a
cycle. Lane ready falls while the FIFO still has room for every tag in flight
(at most nine words between the lane registers and the FIFO).

Sweep
-----

SWEEP issues one step a cycle to all eight banks. Three cycles later 256 bits
of P and C arrive in the sweep channel, where ``sweep_ctrl`` forms a
128-position class vector and a run-end vector. Position p ends a run when
its class is not clean and differs from that of p+1, when p is the last
address of the window, or when the run reaches 16,384 addresses. Extractor i
takes the i-th run end by a prefix count over the run-end vector, so the
extractors work side by side. Its start is the class change before the end,
or the start of the run carried open from the previous step. With N up to
four, a step with at most N ending runs takes one cycle, and a step with more
holds the step for one more cycle per N further runs. With more extractors a
step takes longer than that, because ``run_packer`` writes one record of four
entries a cycle. ``run_packer`` packs the entries densely
into 128-bit records and ``rec_path`` writes them into the record FIFO, which
a bypass skips when it is empty.

Extraction takes two stages: the first decodes each extractor's window and
encodes the end and start positions of its run into registers, the second
adds the carried length, forms the start address and applies the split. The
head register of the step buffer is built from eight ``head_word`` instances,
each with its own copy of the slot select, because one select register
driving all 256 bits could not be buffered within a cycle once routed (run
r10).

With two extractors the sparse sweep takes 512 issue cycles plus fill and
drain. The budget is 528 cycles from the SWEEP transfer to the transfer of
the last record: three cycles for the command to reach control, 512 cycles of
issue, and at most 13 cycles through the bank read, the class and run-end
stage, the rank stage, both extraction stages, packing and the record output
register. The bench measures 523.

A sweep with unload sends two 64-bit beats of merged history a step, so it
advances one step every two cycles at most and takes at least 1,024 cycles.
SWEEP ends, and the lanes reopen, only when every word is written back, the
last record has transferred and the last unload beat has transferred. The
record FIFO therefore never holds records of two sweeps.

Protocol models
---------------

Two Murphi models, checked with Rumur by ``make model`` (outside CI, each
under five minutes), hold the ordering rules of the interface to a
sequential reference before the RTL relies on them.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Model
     - Size
     - Checks
   * - ``model/protocol.m``
     - 2 beats for 1,024, 2 steps for 512, record FIFO of 2, live FIFO of 3
       tag words, one-word skid per lane (390,784 states, about 25 s)
     - Lanes closed while CLEAR, LOAD or SWEEP runs or waits, each fail taken
       in the right state and insertion with the right ``live_ctrl``, no tag
       lost, status after every older tag with the right state and counters,
       bulk input only in LOAD, records and beats only in a sweep that asked
       for them, deadlock and return to a quiet state
   * - ``model/bank_pipe.m``
     - One bank of 2 words of 2 slots, skid of 2 per lane, at most 3 fails in
       the lanes and the dispatch, read and merge stages (1,485,219 states,
       about 40 s)
     - Every tag equal to the sequential reference, tags in age order, bitmap
       equal to the OR of the accepted fails, no sweep read of a stale or
       undefined word, no command ahead of an older fail, all three
       forwarding sources and the read on the write edge reached, deadlock

The models leave out timing, bank contention between banks, record contents,
counter saturation and reset. ``bank_pipe.m`` holds ``live_ready`` high, so
the live FIFO and the lane stall for live space are not in it, and its sweep
writes back C = 0 with P unchanged, because P = P or C multiplies the states
by eight (a run with it passed 10.2 million states in 257 s). A read on the
edge at which its word is written returns all zeros or all ones in the model,
either of which changes a tag or the written word if it is used. The seven
cycle latency and the drain after a stall are timing properties and rest on
the testbench.

The models settled these points, which the interface now states: no command
or configuration takes effect while CLEAR, LOAD or SWEEP runs; two long
commands of one edge keep the lanes closed until both end; reserved words and
errors are counted in age order; a SWEEP without the records flag sends no
record; and tag entries are placed by lane, so the order of a pair shows only
in its repeat flags. Every check in the models was seen to fail on at least
one deliberately broken copy, and each counterexample is a case of the
testbench: the bank cases in the ``march`` run, the protocol cases in the
``commands`` run, and some already in ``workload``, ``reset``,
``live_stall``, ``sweeps`` and ``unload``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 32 12 14 12

   * - Mode
     - Clock at the registers
     - test_mode
     - scan_enable
     - bist_mode
   * - ``func``
     - ``clk``, 8.333 ns
     - 0
     - 0
     - 0
   * - ``bist``
     - ``clk``, 8.333 ns
     - 0
     - 0
     - 1
   * - ``shift``
     - ``scan_clk``, 25 ns, four staggered groups
     - 1
     - 1
     - 0
   * - ``capture``
     - ``scan_clk``, 25 ns, groups 0 and 1 rising, 2 and 3 falling
     - 1
     - 0
     - 0

One tree starts at the ``clk`` pin on the south edge. Four group roots, each a
clock mux on ``test_mode`` between ``clk`` and the group's scan clock, feed
the unit clock gates and the 28 macro clock gates. The roots and the scan
clock cells are placed together near the point that is closest to the
farthest clock load, and ``clk`` and ``scan_clk`` each reach them through a
trunk of two 16x buffers, one at the pin and one at the roots, up the sweep
channel. Each root mux and each register clock gate drives its tree through
a 16x buffer beside it, because the mux and the gate are weak cells. Clock
nets route on Metal4 and Metal5, and the trunk and branch nets down to the
clock gates and leaf buffers carry a rule of double width and spacing. Metal4
has a quarter of Metal2's resistance per micron, and with the tree on Metal2
and Metal3 (run r19) the trunk needed a buffer every 300 um. Below each root, the ungated
registers and lockup latches are split by location into clusters of about
200 behind leaf buffers, and clock gates whose registers spread widely are
split the same way. Clusters are formed within the bands between memory
rows (row centres at 639, 1,447 and 2,135 um), so that no tree has sinks
on both sides of a memory row. Before this, a gate copy whose registers lay
above and below row C ended 0.43 ns wider than its neighbours on run r22's
routed tree. The stock tree builder then builds only the nets below
the roots, with at most eight sinks a buffer because of the kit's fanout
limit. Each leaf buffer and gate is padded until it meets the latest register
tree, and the memory clock gates until their pins arrive 0.3 ns ahead of it.
The pads are sized on placement estimates, and the routed trees drift from
them, so the first repair round after detailed routing balances the tree
again on the routed extraction: it takes pads out of each register tree
whose latest sink ends above the skew limit over the earliest memory clock
pin, or above the insertion limit, less 0.05 ns, keeping each tree's first
pad so that only the short nets beside the tree drivers route again. The
memory trees keep their schedule. In functional mode the insertion delay must stay within 3.0 ns and the skew
within 0.6 ns over every register and macro clock pin at the slow corner.

The memory schedule is set by the two checks at the memories that are
closest to failing, and both want the memory clock early. On run r19's
sign-off extraction (``make memory-timing``), with the memory pins 0.285 ns
ahead of the registers' mean at the slow corner and 0.109 ns ahead at the
fast corner, hold into ``DIN`` at the fast corner had +0.023 ns (the kit's
hold need there is 0.19 to 0.37 ns at the timed slews) and setup from
``DOUT`` at the slow corner had +0.161 ns (clock to ``DOUT`` 6.91 to
7.05 ns). Every other check at the memories had over 1.2 ns. A later
memory clock fails hold into ``DIN`` first, and an earlier one adds one for
one to the skew, which counts the memory pins, so 0.3 ns is about the least that
meets both checks and leaves 0.3 ns of the 0.6 ns skew limit to the
registers.

.. list-table:: Insertion delay, slow corner, budget and run r20's latest path on the sign-off extraction
   :header-rows: 1
   :widths: 50 15 15

   * - Part
     - Budget, ns
     - Run r20, ns
   * - Pin, trunk and group mux
     - 1.0
     - 0.72
   * - Root buffer, group branch and pads
     - 0.8
     - 1.26
   * - Clock gate and its 16x driver
     - 0.4
     - 0.40
   * - Gate or leaf tree
     - 0.5
     - 0.66
   * - Total
     - 2.7, limit 3.0
     - 3.034

The shift clock is staggered so that no edge moves more than a quarter of the
registers. Group 0 is clocked on the rising edge of ``scan_clk``, group 1 on
the rising edge delayed by one step D, group 2 on the falling edge and group 3
on the falling edge delayed by D. The edges are therefore at 0, D, 12.5 and
12.5 + D ns. D is a chain of delay cells sized so that it is at least 2.0 ns
at the fast corner and 12.5 ns minus D is at least 2.0 ns at the slow corner,
so neighbouring edges are at least 2 ns apart at every corner. In capture, D
is bypassed and the polarity stays, so paths between the rising and falling
groups are half-cycle paths of 12.5 ns. The tester holds ``scan_clk`` low for
one period after the last shift cycle. The last shift edge of group 3 comes D
late, and a capture edge of groups 0 and 1 in the next period would leave the
functional paths from group 3 only 12.5 ns less D (about 6 ns at the slow
corner, against up to a whole core clock period of logic). The bypass select of groups 1 and 3 is
held by a latch that is transparent only while both inputs of its mux are low,
so that no change of ``scan_enable`` can cut or add a pulse. ``scan_enable``
changes only while ``scan_clk`` is low, so every group of one cycle sees the
same value, in one window at the pin for each direction. It rises (capture to
shift) from 22.0 ns after the capture edge until 1 ns before the next rising
edge; in the capture cycle D is bypassed, and group 3 has its edge about
17 ns after the rising edge at the slow corner. It falls (shift to capture) in
the period in which the tester holds ``scan_clk`` low ahead of the capture,
from 24.0 ns after the last rising shift edge until 1 ns before the capture
edge. At the slow corner the delayed group 3 edge of the last shift cycle
reaches its registers up to 23.3 ns after the rising edge (12.5 ns, D of
6.4 ns and up to 4.4 ns of tree, run r17), later than the 22 ns first assumed
here with 3.1 ns of tree, and a fall at 22.0 ns in the last shift cycle met
group 3 before its edge in the shift simulation of run r17. The
``scan_enable`` tree takes at least 1 ns, and it must bring a change at the
close of either window to every group 0 register within the insertion delay
of group 0. ``make check-scan-enable`` times both ends at both corners, with
the opening at 22.0 ns against the delayed group 3 edge, which is stricter
than either window. An earlier window that opened at the group 3 edge at the
pin failed hold at group 3 by 2.7 ns at the slow corner, and with the flow's
constraints then timing the pin at 18 ns, the ``scan_enable`` tree took
6.2 ns and failed setup (run r13).
A change within about 0.4 ns of the edge that closes a select latch can still
pass through the open latch and make a short pulse on group 1 or 3, which a
simulation of ``clock_ctrl`` with slow and fast delays showed, so the margin
of 1 ns is part of the tester's timing.

Every register is a scan flop, in 16 chains, four per group, balanced within
2%. Groups are four placement regions of equal register count. A chain may
cross only between groups 0 and 1, 2 and 3, or 1 and 2, in either direction,
through a lockup latch on the launching clock, because those offsets stay
clear of the half period at every corner. Chains of groups 1 and 3 start and
end on registers of groups 0 and 2, so every scan port is timed at 12 ns
against an undelayed edge of ``scan_clk``.

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``clk``. In the scan modes ``test_mode`` bypasses the
synchronizer.

Floorplan
---------

The outline is a rectangle sized from 52% starting utilization, counting the
memories and the cells of the floorplan netlist (after synthesis, buffer
removal, tie insertion and scan replacement). The first estimate of 0.48 mm2
of cells gave a core of about 2,560 x 1,960 um. With four run extractors the
floorplan netlist held 0.873 mm2 of cells (run r05), and the core grew to
2,245.32 um in height. With two (run r20) it holds 0.797 mm2. The width
stays, since it is set by the three memory columns and their channels, and the
height is derived again for 52%.

.. list-table:: Outline derivation (run r20)
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Value
   * - 14 memories at 685.49 x 219.77 um
     - 2.109 mm2
   * - Cells of the floorplan netlist
     - 0.797 mm2
   * - Core at 52%
     - 5.589 mm2
   * - Core width: 160 + 3 x 685.5 + 60 + 200 + 80 um
     - 2,556.48 um
   * - Core height
     - 2,184.84 um (578 rows)
   * - Die, with 60.48 um margins for the supply ring
     - 2,677.44 x 2,305.80 um (6,173,641 um2)
   * - Starting utilization, aspect ratio of the core
     - 52.0%, 1.17

The die area stays within the goal of 6,340,000 um2 (the outline at the
first freeze), and the floorplan check holds it there. The north chip taps
move down with the ring, to 2,283.32 um (VDD) and 2,259.32 um (VSS).

The macros stand in three columns and five rows, unrotated (R0 or MX), so
that every pin edge faces a logic band.

.. list-table:: Macro rows, north to south
   :header-rows: 1
   :widths: 24 16 20 20 20

   * - Row
     - Orientation
     - Column 1
     - Column 2
     - Column 3
   * - A
     - R0, pins south
     - bank0
     - bank1
     - rec0
   * - band AB, 368.8 um
     -
     - pipes and collars of banks 0 to 3
     -
     - record FIFO logic
   * - B
     - MX, pins north
     - bank2
     - bank3
     - rec1
   * - gap, 20 um
     -
     -
     -
     -
   * - C
     - R0, pins south
     - bank4
     - bank5
     - rec2
   * - band CD, 368.8 um
     -
     - pipes and collars of banks 4 to 7
     -
     - record FIFO logic
   * - D
     - MX, pins north
     - bank6
     - bank7
     - rec3
   * - gap, 20 um
     -
     -
     -
     -
   * - E
     - R0, pins south
     - live0
     - live1
     - standard cells
   * - south band, 368.8 um
     -
     - live FIFO logic
     -
     - BIST controller, clock root, test pins

The width is the west channel (160 um, lane registers, dispatch, control, tag
merge and live output), three memory columns, a 60 um gap between columns 1
and 2, the sweep channel between columns 2 and 3 (200 um, extractors and
packer) and the east channel (80 um, bulk and record pins). The height is
five memory rows, two back-to-back gaps of 20 um and three equal logic bands
of 368.8 um, with row A against the north edge of the core. Each memory has a
10 um halo.

The macros block Metal1 to Metal4, so signals cross a macro row only in the
channels. The live path runs from the west channel to the farthest bank
(column 2, about 1.6 mm) and back within its fixed stages, and the sweep moves
128 bits along each band into the sweep channel.

Pins: the fail lanes and the live stream on the west edge, the bulk ports and
records on the east edge, the clocks, reset, scan and BIST pins on the south
edge. ``clk`` and ``scan_clk`` stand at the foot of the sweep channel (64% to
68% of the south edge), so that the clock trunks run up the channel to the
centre of the clock loads. The other south pins sit under column 3. The
channels between neighbouring memories carry placement blockages of 30%,
which keep their mouths routable (runs r07 to r10).

The class, rank and selection stages of ``sweep_ctrl`` (about 9,800 cells
without the step buffer) belong in band CD beside the sweep channel. From
the placer's centre start they spread over all three bands (run r15: about
4,500 of them in band AB), and their nets crossed the memory rows through
the channels. After global placement, ``flow/sweep_gather.tcl`` moves them
into band CD in their placed order and places the design again from there
(run r17: 5,270 in band CD, 1,031 north of it). The placer's fence regions
were tried first and diverged with the memories in the core. The flow's
wire estimates carry sign-off's capacitance scaling of 1.12 at the slow
corner and 0.88 at the fast one from placement on (``flow/parasitics.tcl``).

Timing-driven global placement weights each net by its slack, scaled
between the worst and the best net. Before the chains are stitched, the
scan ports and the two unused lane bits connect to nothing, and a port with
a delay and no load times at minus its arrival (-24.5 ns on
``scan_in[8]`` to ``[15]``), which set the bottom of that scale at every
update and left the real worst nets with about a third of the weight.
``flow/gpl_pre.tcl`` takes the delays off those 18 ports for global
placement only.

After detailed routing, a repair round (``flow/eco.tcl``, before the fill)
times the routed design on its own extraction with the same scaling,
repairs design rules, setup and hold with the clock nets held, places only
the new and resized cells, routes the changed nets globally while every
other net keeps its global route, and routes the whole design again in
detail along those routes, so that unchanged nets come back on their own
paths. Routing only the changed nets among the kept wires left Metal2
shorts under the new cells, and a new global route of the whole design
lengthened other nets (run r18's record). Legalization of repair's new
cells moves some of them far (up to 264 um on run r19, 300 um on run r22),
so the nets of the moved cells are estimated again where they stand and
their design rules repaired once more before routing. The largest moves of
run r22 started in the sweep channel at the height of memory row B, which
held no cell at all: the detailed placer treats the 30% channel blockages
as full blockages. The round therefore removes the channel blockages
before it legalizes, since global placement, which they guide, is over.
The round reports its largest move, the five largest with their start, and
whether each move over 20 um started on a memory or its halo, in a
blockage or among standard cells. The round runs twice, the second time
on the extraction of the first round's result. On the route of runs r17
and r19 one round took setup from -0.679 to about -0.3 ns and met hold,
and the second to -0.025 ns at one endpoint, with no antenna net (run
r19).

Spare cells
~~~~~~~~~~~

Release 1.1 has no spare cells. From the next base-layer build on, clusters
of spare cells are placed after global placement, so that a later
metal-only change can add a register bit and a few gates in any cone.
``flow/spare_cells.tcl`` runs at the end of scan insertion, after the chains
are stitched, so the spares are in no chain. Detailed placement legalizes
them.

Every cluster has the same generic mix, chosen before any change is known.

.. list-table:: Cluster mix
   :header-rows: 1
   :widths: 30 30 15 25

   * - Kind
     - Cell
     - Count
     - Area (um2)
   * - NAND2, NOR2
     - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - 29.03
   * - NAND3, NOR3
     - sg13g2_nand3_1, sg13g2_nor3_1
     - 1 each
     - 18.14
   * - Inverter, buffer
     - sg13g2_inv_1, sg13g2_buf_2
     - 1 each
     - 14.52
   * - MUX2, XOR2
     - sg13g2_mux2_1, sg13g2_xor2_1
     - 1 each
     - 32.66
   * - AND-OR, OR-AND (inverting)
     - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - 18.14
   * - Scan flop with reset
     - sg13g2_sdfrbpq_1
     - 1
     - 63.50
   * - Tie-low cells
     - sg13g2_tielo
     - 4
     - 29.03
   * - Cluster
     -
     - 17
     - 205.03

The 13 spares have 32 inputs, and every input is tied low by a tie cell of
its own cluster, eight pins to a tie cell (the kit's fanout limit). Outputs
are left open with no net. The flop is held in reset with its clock, data
and scan pins low, so its output is defined.

Clusters are placed by register. Every register belongs to a region, its
top-level unit: each lane, dispatch, control, each bank pipeline with its
collar, the live path, sweep control, the extractors, the packer, the
record path, unload, ``bulk_in``, the BIST controller and the clock
control. Twenty clusters are shared out among the regions in proportion to
their registers, at least one each, and placed at the k-means centres of
the region's registers. A cluster is then added wherever a register lies
farther than the reach from every cluster. A cluster centre is kept out of
the memories, their 10 um halos and every placement blockage. The partial
blockages of the channels between memories are kept clear as well,
because detailed placement treats them as full blockages and moved
spares put there by up to 328 um.

The reach is 200 um, measured as Manhattan distance from a register's
centre to a cluster's centre. A connection of that length on Metal2 or
Metal3 carries at most 41 fF with sign-off's slow scaling of 1.12 (0.169
and 0.183 fF/um in the flow's layer values), about a seventh of the 0.3 pF limit
of the kit's smallest cells, and its wire delay is a few picoseconds. With
150 um the registers needed 130 clusters (4.1% of the cell area), and with
200 um they need 85.

.. list-table:: Spare cells after detailed placement (estimate from a
   trial on a copy of a placed database, not a flow run)
   :header-rows: 1
   :widths: 60 30

   * - Item
     - Value
   * - Clusters
     - 85
   * - Spare and tie cells
     - 1,445
   * - Spare area
     - 17,427 um2 (1.93% of 901,900 um2 of standard cells)
   * - Farthest register from a cluster
     - 199.2 um
   * - Spare displacement by legalization, mean and largest
     - 10.5 um and 103.6 um

Before detailed placement, 20 registers inside the channels beside the
memory rows (sweep control beside rows B and C, the live path beside row E)
lay up to 284 um from the nearest free spot, and the step warns of each
(FLW-0996).

Spares are named by region and index, ``spare_<region>_<index>_<kind><n>``
(``/`` in a region becomes ``_``, for example ``spare_sweep_ctrl_7_nor21``),
with tie cells ``spare_<region>_<index>_tielo<n>`` and their nets
``spare_<region>_<index>_tielo<n>_net``. You can find a cluster with
``get_cells spare_live_3_*``. The combinational spares, the tie cells and
the tie nets are dont_touch, so repair and resizing leave them alone. The
flops are not dont_touch, because the clock tree builder must not be given
a dont_touch flop. With the clock tied low and Q open they lie on no timing
path, and their inputs are on dont_touch nets. The repair of constant nets
before the fill starts from the nets behind tie cells and follows only
outputs that have a net, so it never reaches a spare.

The chain check counts a flop as a spare only when it is named ``spare_*``,
every input is tied low and Q is open. It reports those flops as out of the
chains on purpose and holds every other register to a chain. A spare that a
change has clocked is a register again. ``make spare-report`` lists every
cluster with its place and cells, counts the cells by kind, gives the spare
area and the farthest register, and fails when a spare input is not tied or
an output drives a net.

Power
-----

Signals route on Metal1 to Metal5. Power uses Metal5, TopMetal1 and
TopMetal2. TopMetal1 straps run north to south over the full height,
TopMetal2 carries the chip taps along the north and south edges, and Metal5
straps cross every macro to reach its Metal4 supply pins. Each rail is fed
by five taps on TopMetal2, alternating between the north and south edges.

The static drop must stay within 2% per rail at 1.25 times the power of each
heavy workload: shift with random scan data, the sweep with records only and
the sweep with unload. With an estimated 80 mW, 1.25 times is about 93 mA at
1.08 V, and 2% is 21.6 mV. The sign-off bar of 1.6% at the simulated power is
the same bar, and the sign-off run judges it over the sweep with unload.

``make check-ir`` measures all three with the grid analysis of OpenROAD.
Each rail is fed only from its five taps on TopMetal2, and the power of every
instance is raised by a quarter. Shift is analysed in the shift mode of the
constraints, with every scan flop and lockup latch changing with probability
one half in each 25 ns cycle and every group clock toggling. The memories are
idle in shift because ``test_mode`` closes their clock gates. The two sweeps
take their activity from a zero-delay simulation of the synthesized netlist
in the ``workload`` run, over the records window and the unload window that
the bench prints. A window is used only if its dump shows records moving and,
in the unload window alone, unload beats (26 records in the records window,
25 records and 1,024 beats in the unload window). Each dump annotates every
register output and 73% of all pins, and the rest is propagated.

The grid takes its resistance from the kit's tech LEF, which gives the
maximum sheet and via resistance of the SG13G2 Process Specification. The
flow's databases hold the signal wire fits of the platform's ``setRC.tcl``
instead, with Metal1 at ten times and the vias at a tenth of the kit's
figures, and the drops that earlier runs recorded rest on those.
The metals are raised to the corner's temperature with the first-order
coefficients of the specification (section 2.13, 3,400 to 3,800 ppm/K from
300 K), which gives 1.33 to 1.37 times at 125 °C and 0.75 to 0.77 times at
-40 °C. The specification gives no coefficient for the vias, so they keep
the kit's figure at every corner.

The check runs at the slow corner, because the drop is largest there. The
fast corner draws the most power, 1.52 times the slow corner's in the
records-only sweep, but at 1.32 V that is only 1.25 times the current, and
its metal at -40 °C has 0.57 times the resistance of the metal at 125 °C.
The slow corner also has the lowest supply, so its drop is the largest both
in millivolts and as a share of the supply. With the metals left at 300 K
at every corner, the two corners come out even (records-only sweep, VDD:
16.30 mV or 1.23% fast, 13.21 mV or 1.22% slow, a probe on run r19), so the
order rests on the temperature of the metal. Pass ``IR_CORNER="slow typ
fast"`` to run all three. The check writes a report for each workload and
corner, a drop map for each rail and a summary (``ir_summary.rpt``) into
``build/flow/checks/ir/reports``. On run r19's final database the whole
check took 10.4 minutes, of which 3.6 went to building the simulation and
6.6 to the three sessions, two at a time.

.. list-table:: Static drop at 1.25 times the power on run r19's final database, with the sign-off run's extraction at each corner
   :header-rows: 1
   :widths: 26 18 16 20 20

   * - Workload
     - Corner
     - Power
     - VDD
     - VSS
   * - Shift, random scan data
     - slow, 1.08 V
     - 73.5 mW
     - 9.92 mV (0.92%)
     - 9.47 mV (0.88%)
   * - Records-only sweep
     - slow, 1.08 V
     - 159.8 mW
     - 17.00 mV (1.57%)
     - 15.43 mV (1.43%)
   * - Sweep with unload
     - slow, 1.08 V
     - 109.0 mW
     - 11.71 mV (1.08%)
     - 10.22 mV (0.95%)
   * - Shift, random scan data
     - typical, 1.2 V
     - 88.9 mW
     - 8.53 mV (0.71%)
     - 8.14 mV (0.68%)
   * - Records-only sweep
     - typical, 1.2 V
     - 196.0 mW
     - 14.42 mV (1.20%)
     - 12.94 mV (1.08%)
   * - Sweep with unload
     - typical, 1.2 V
     - 133.7 mW
     - 10.01 mV (0.83%)
     - 8.58 mV (0.72%)
   * - Shift, random scan data
     - fast, 1.32 V
     - 108.6 mW
     - 7.78 mV (0.59%)
     - 7.39 mV (0.56%)
   * - Records-only sweep
     - fast, 1.32 V
     - 243.7 mW
     - 13.00 mV (0.98%)
     - 11.60 mV (0.88%)
   * - Sweep with unload
     - fast, 1.32 V
     - 164.0 mW
     - 8.96 mV (0.68%)
     - 7.67 mV (0.58%)

Every figure is within 2% of its corner's supply, and the largest, 17.00 mV
on VDD in the records-only sweep at the slow corner, is 4.6 mV under
21.6 mV. The worst VDD terminal of both sweeps stands between the middle
and the lower rows of memories, at x = 611 um on Metal1. The sweep draws
more than the 80 mW estimated above, because the eight bank memories take
about 36 pJ a read and 42 pJ a write, or 72 mW when the sweep reads and
writes them every cycle. The sweep with unload draws less than the
records-only sweep, because it advances one step every two cycles. Its
memories draw 15.5 mW against 59.2 mW at the slow corner. The activity comes
from a simulation without cell delays, so glitch power is left out.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Item
     - Estimate
     - Limit
   * - DOUT to capture register, slow
     - 6.95 ns with derate, about 1.0 ns slack
     - no logic
   * - Macro input hold, slow
     - about 0.4 ns short before repair on the untied inputs
     - hold buffers under 10% of cell area
   * - Clock insertion, slow
     - 2.7 ns
     - 3.0 ns
   * - Stagger step D
     - about 2.5 ns fast, 5.5 ns slow
     - at least 2.0 ns fast, 12.5 ns minus D at least 2.0 ns slow
   * - Workload power
     - about 80 mW planned; run r19 at the slow corner: 127.8 mW for the records-only sweep, 87.2 mW with unload, 58.8 mW in shift
     - 21.6 mV drop per rail at 1.25 times

Verification
------------

The testbench (``tb/fac_slice_tb.sv``) is written from the interface
document. It drives stimulus and compares every output against expected
results that ``model/gen_cases.py`` writes into ``tests/cases`` from the
reference model ``model/fac_model.py``. Every tag entry is compared (flags,
information, address, suppression), as are every status word, record,
``rec_last`` and unload beat. The bench also checks that every ready and
valid is low in reset and in BIST mode, that the lanes rise at E3 and take a
word at E4, that an output's data holds until it transfers, that
``bulk_in_ready`` is high only in LOAD, and that nothing is left pending at
the end of a run.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 22 50 28

   * - Run
     - Contents
     - Rules and findings
   * - ``workload``
     - CLEAR, LOAD, a burst of two fails a cycle without bank conflicts,
       a records-only sparse sweep with steps of four isolated runs, a
       second burst, a sweep with records and unload (the power window),
       STATUS
     - Throughput, latency, sweep time; findings 1, 5, 6
   * - ``march``
     - Hits on one word at distances 1 to 4 from each lane, pairs, rereads
       on the write edge, bank conflicts, a held lane 1 fail meeting a
       younger lane 0 fail, SWEEP 0 to 5 cycles after a fail, and chains of
       fails on one word of every bank at distances 1 to 4 over dense, even
       and odd histories with C preset, each swept with records and unload
     - Forwarding, where requests meet; finding 8; bank model cases
   * - ``commands``
     - Every command and register write in every state on either lane, two
       commands on one edge, a command beside a fail, reserved words and
       errors to saturation, STATUS in a burst and with the live stream
       stalled, two LOADs on one edge
     - States, registers, order of lane words; finding 7 and 11; protocol
       model cases
   * - ``reset``
     - Reset in the middle of IDLE, INSERT, CLEAR, LOAD, SWEEP and BIST, and
       a word held at the lane that must transfer at E4
     - Reset
   * - ``live_stall``
     - The live stream stalled until the lanes close, one-cycle stalls, a
       long backlog under a full-rate burst, random ``live_ready``
     - Live FIFO and back-pressure; finding 7
   * - ``sweeps``
     - Empty sweep, step cost of 1, 4, 5, 8 and 9 runs, a dense window with
       the record port stalled, lone runs at every position, runs of 16,384
       and 16,385 addresses from every start position, two sweeps with
       ``rec_ready`` low
     - Records and sweep time; findings 1 and 12
   * - ``unload``
     - LOAD with gaps, unload alone and with records under stalls, an
       all-ones window
     - Bulk load and unload
   * - ``bist``, ``bist +plant_fault``
     - BIST through reset and restarted, then function; a stuck cell that
       must set ``bist_fail``
     - Memory BIST
   * - ``bist_ports``
     - A read fault, then a write fault, on one port of one macro at a time,
       and a bridge that only checkerboard data shows
     - Memory BIST
   * - ``suppress``
     - One traffic of every fail class with ``live_ctrl`` at 0, 4, 5, 6 and
       7, each after a LOAD of the same history. Writes on either lane with
       fails on the other lane on the same edge and on the edges before and
       after, writes held behind a STATUS and behind a bank conflict, a live
       stall, and random writes of every value. Reset in IDLE, INSERT,
       CLEAR, LOAD, SWEEP and BIST with ``suppress_new`` set, twice in each
       state, once followed by new fails that must be tagged and once with a
       fail and a write of ``live_ctrl`` at E4
     - Registers and live stream: the edge of a write, zero entries, no
       tag word without an entry, latency unchanged fail by fail,
       ``new_count`` of suppressed fails, the reset value
   * - ``random``
     - Mixed traffic with random back-pressure and a reset, then counter
       saturation
     - General

The sign-off bench takes twelve runs at most, so counter saturation runs at
the end of ``random``. The bench drains on the outputs that it expects, and a
suppressed fail has none, so ``suppress`` waits 16 cycles after such a drain
before it times the next edge, and once more before it ends, so that a stray
tag is still seen. No register can be written in BIST, so the BIST case of
``suppress`` sets ``suppress_new`` before the reset that starts BIST and
resets again 2,000 cycles into it.

Two cases of an open finding are kept outside the sign-off bench, and ``make
bench-findings`` fails while the finding is open. When a bank conflict leaves
lane 1 one fail behind, a pair of fails on one word from the next edge goes
out in two tag words. Lane 0's fail leaves with the held lane 1 fail, and lane
1's fail a cycle later. ``pair_backlog_address`` has the pair on one address
and ``pair_backlog_slots`` on two slots of one word. The interface gives such
a pair as one operation in one tag word (interface, Where requests meet). Its
repeat flags are still correct. ``suppress`` idles the lanes for two or three
cycles ahead of each such pair in its traffic, so that its checks are not
stopped by this finding.

The project's own checks stand beside the bench: the four-state reset check
in Icarus on the RTL and on the synthesized and final netlists (``make
xcheck``, ``xcheck-netlist`` and ``xcheck-final``), the stagger separation
(``make stagger``), the floorplan and chain checks, and the protocol models
(``make model``). Each has a self-test on a bad input (``make selftest``).

The reset check on the final netlist runs in sign-off only, and its
self-test (``make xcheck-final-selftest``) is not part of ``make
selftest``. An item of the reset check that takes no sample is reported as
not applicable with its reason, and it fails unless the check lists it as
expected. The bench sends only a STATUS command, so ``rec_data`` and
``bulk_out_data`` are never sampled and their reset is not checked.

Mutants run in CI. Two mutants have no test that can catch them, since
neither is seen at a port under legal stimulus. The default draw at two
extractors leaves one of them as its only survivor, and the draw at four left
both. ``bulk_out_valid`` with its ``bist_mode`` term stuck is one.
``bist_mode`` changes only in reset, which empties the unload staging, and
while it is high ``open_next`` keeps the lanes closed, so no command is taken,
no sweep starts and the staging stays empty. A probe simulation with an unload
held before a reset into BIST gave the same trace with and without the
mutant; only a change of ``bist_mode`` with ``rst_n`` high tells them apart,
and the interface does not allow it. The other holds bit 5 of the piece
offset at zero in the ``reach`` term for position 19 of ``sweep_ctrl``. That
term also compares the offset against 19, which is already true at every
offset that the stuck bit changes. A Yosys SAT proof of that term against the
original, run once outside the regression, found them equal for all 128
offsets, while the sign-off command's proof over the whole design ran out of
time and counts the mutant as a survivor. The ``sweeps`` run tries split
points around offsets 0, 32 and 64, which catches the neighbouring variants
of that mutant.

The sign-off draw seldom lands on the ``suppress_new`` logic. Of the default
draw and seeds 1 to 3, only seed 1 drew a mutant there (``~repeated``
inverted in the entry term of ``live_path``), and ``suppress`` caught it.
``make suppress-mutants`` therefore tries all 52 mutants of that logic, each
against every bench run. They cover bit 2 of the written value, of the kept
value and of the register (stuck at 0 or 1, or inverted), its reset value
and its lost reset, the select and both inputs of each lane's
``dispatch_suppress_new``, every bit of the three carry stages stuck at 0 and
1, and each operator of each lane's entry term. In the probe's run on the
commit that added ``suppress``, all 52 were caught, every one by
``suppress``. ``make suppress-mutants-selftest`` leaves ``suppress`` out
and shows the probe failing, with the written bit stuck at 0 and the lost
reset surviving every other run. The probe builds the bench in Verilator on
a copy of the RTL with plain models of the kit cells, not through the
sign-off command.

``make shift-sim`` simulates the shift of the final netlist with delays at
both corners. It checks that each group edge moves only its own group, that
every chain shifts by one bit a cycle, and that no group edge is added or
lost when ``scan_enable`` changes at the opening, the middle and the close
of its windows through shift, capture and shift, with ``scan_clk`` held low
for a period ahead of each capture. Icarus does not annotate the SDF's wire
delays at this size, so each wire delay is added to the paths from the input
that it feeds; the flop models then sample at the clock edge without the
clock's wire delay, and each scan flop's D, SCD and SCE get a transport delay
of their own wire delay less the clock's, so that data and clock keep the
order that the wire delays give. The bench reports any case in which the
simulation still orders them otherwise. On run r17's database it failed at
both corners: at the slow corner the fall of ``scan_enable`` at 22.0 ns in
the last shift cycle came before the group 3 edge had reached its registers
(22.6 to 23.3 ns), and at the fast corner the model sampled the D of
live/carry_address[82] before a change that reaches the pin 0.138 ns after
the clock. With the fall moved into the period in which ``scan_clk`` is held
low (interface, Test pins) it passed at the slow corner, and with the
transport delays at the fast corner, on the same database.
``make check-scan-enable`` times ``scan_enable`` to every scan flop and both
select latches against the window at both corners.
``make gatesim`` runs the bench on a netlist or flow database in Icarus, with
10 ps on every flop and latch output, because the kit's models change
outputs in the same step as the clock and the order against the memories'
gated clocks is otherwise left to the simulator. ``make signoff`` runs the
two BIST runs on the final netlist.

Metal-only change
~~~~~~~~~~~~~~~~~

Release 1.3 adds bit ``[2]`` of ``live_ctrl`` (``suppress_new``) on release
1.2's layout, by changing metal and via masks only. It did not close on
metal alone (run r29), and release 1.4 lays the current RTL out again, so
the stage below is outside the build. Its files stay in the tree and run at
commit f82830f. There release 1.2's four changed units are kept in
``rtl/release_1_2`` and the base variant of the flow reads them in place of
the current ones, in the same file order, so that ``make finish`` builds
release 1.2's layout. The ``release_1_3`` variant synthesizes the current
RTL, and ``make change`` makes its layout from release 1.2's final database
in one scripted stage (``flow/metal_change.tcl``), followed by the stock
final report and GDS steps.

The new bit is carried in registers of its own (``live_ctrl[2]``,
``dispatch_suppress_new`` and ``carry_suppress_new``), so that every register
of release 1.2 keeps its name. The stage works as follows.

1. Both netlists are dumped and simulated side by side on 8,192 random
   vectors (``scripts/eco_diff.py``), with registers matched by name,
   ``test_mode`` and ``scan_enable`` low, and the outputs of new registers as
   free inputs. Segments of the vectors hold ones at 1/2 down to 1/32 and up
   to 15/16, so that wide ANDs and ORs change too. A register, memory pin or
   output whose next value differs is a changed endpoint. New registers that
   nothing reads are left out, as the layout flow leaves them out.
2. A net of the new netlist that depends on a new register, and that equals
   a net of release 1.2 once the new registers are held at 0, gives a
   rectification point. The release 1.2 net is forced to the new value, and
   the point that mends the most endpoints and breaks none is taken, until
   every endpoint matches. Its functional loads move to the new logic.
3. The new logic is the new netlist's cone behind each point and behind each
   new register's inputs, cut at nets that release 1.2 already has, but
   never at a net behind a point. Yosys and ABC map it onto the spare kinds.
   A constant input takes a tie net of release 1.2 with a free load.
4. Each new register takes the spare flop nearest to the registers whose
   names it continues, and each gate the nearest free spare of its kind. A
   new register joins a leaf net of its clock with fewer than eight sinks,
   takes ``scan_enable`` from a driver with a free load, and enters the
   shortest chain within reach right after a register on that leaf, at the
   register's Q, so that the link's hold buffers stay.
5. The planner applies the plan to release 1.2's netlist, simulates it again,
   and fails on a loop or on any endpoint that differs from the new netlist.
6. Only the nets whose pins changed lose their wires and get new guides,
   steered to Metal2 and Metal3 (upper layers at 0.9 adjustment). Detailed
   routing follows, and the database is written as the fill stage of the
   ``release_1_3`` variant with the variant's chain description.

The flow places no metal fill, so no fill is redone. Two checks prove that
the change is metal only. Sign-off's frozen check compares the final
database with release 1.2's and keeps placement, base layers, ports, pins,
pin order and outline, and the TopMetal1 and TopMetal2 wires. ``make
gds-compare`` compares the GDS with release 1.2's by layer, lists each layer
that differs with its added and removed shapes and XOR area, and fails on any
difference outside the metal and via layers, or on any instance that was
added, removed or moved. It is shown failing on a cell moved by one site
(``make gds-compare-selftest``). ``make spare-report`` lists the spares in
use, and ``make change-image`` draws the changed nets.

No cell is moved or resized. Trial m1, the change on run r23's database,
passed both checks but did not close on metal alone: six nets broke the
antenna rule, the detailed router laid 97 unchanged nets again and left 32
nets open, clock trunks with the double-width rule among them, and a lane 1
path through a spare in another cluster missed setup by 0.462 ns (runs, trial m1). The spare clusters
have no antenna diode, while release 1.2 relies on 1,049. A metal-only
change on a later base-layer build needs a diode in each cluster, more than
one spare flop in the clusters of the live path, dispatch and control, and a
routing step that holds unchanged nets. Release 1.4 keeps release 1.2's
cluster mix, so none of these is in it.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit 69beb31. It was frozen again, with
``RUN_EXTRACTORS`` set to 2, at commit 37e422a (see Size
below and run r20), because the sizing rule picks the count whose first
synthesis comes nearest the planned size and the specification's sweep figure
holds at any count. The setup misses left in the sweep engine (runs r13 and
r14) come from wire length in the layout, so they are worked on there, and the
gate simulations and the second review called for no other RTL change.
Coverage on the frozen RTL at four extractors was 99.8% of lines and 99.3% of
branches, and the sign-off command's coverage item passes at two. After
freeze, an RTL change needs a reason from a report, a review or a failing
test, stated in its commit and in the run records.

The first change after freeze is the ``suppress_new`` bit of ``live_ctrl``
for release 1.3, by change request: in a retest insertion, new fails would
only fill the live stream. The RTL is frozen again with it.

The second change mends lane control and dispatch (interface, Order of lane
words and Live stream), on failing bench cases: LOAD and SWEEP behind STATUS
words waited for a held live stream, words other than fails cost the fails
behind them cycles, a fail waited for the other lane's second entry on
another bank, and same-edge pairs on one word left in two tag words.
Release 1.4 carries it on a new layout.

The third change lets a fail, and lane 0's word other than a fail, pass a
word other than a fail of the same age in the other lane's second entry,
since that word takes effect after them. Release 1.5 carries it on a new
layout, with the run-end counts of the sweep's class stage built from full
adders for timing, with the same function.

Size
----

The first full synthesis with two run extractors (the flow's synthesis,
area-mapping ABC script that ``ABC_AREA = 1`` selects, slow corner, hierarchy
kept) gives these counts.
Buffers that ABC inserts are counted here and removed before floorplanning.
``sweep_ctrl`` includes its eight ``head_word`` instances.

.. list-table:: Cells by unit against the estimates, two run extractors
   :header-rows: 1
   :widths: 22 10 14 12 14 14

   * - Unit
     - Count
     - Cells
     - Flops
     - Estimate
     - Ratio
   * - ``sweep_ctrl``
     - 1
     - 12,580
     - 2,485
     - 1,500
     - 8.39
   * - ``bank_pipe``
     - 8
     - 7,557
     - 1,640
     - 7,200
     - 1.05
   * - ``run_extract``
     - 2
     - 6,431
     - 102
     - 3,600
     - 1.79
   * - ``mbist_collar``
     - 14
     - 3,500
     - 1,512
     - 3,500
     - 1.00
   * - ``live_path``
     - 1
     - 2,181
     - 627
     - 2,000
     - 1.09
   * - ``run_packer``
     - 1
     - 1,155
     - 133
     - 2,500
     - 0.46
   * - ``rec_path``
     - 1
     - 974
     - 459
     - 1,200
     - 0.81
   * - ``lane_rx``
     - 2
     - 818
     - 146
     - 800
     - 1.02
   * - ``bulk_rx``, ``bulk_tx``
     - 2
     - 990
     - 416
     - 1,200
     - 0.83
   * - ``fac_control``
     - 1
     - 414
     - 68
     - 1,500
     - 0.28
   * - ``fail_dispatch``
     - 1
     - 260
     - 87
     - 1,500
     - 0.17
   * - ``mbist_ctrl``
     - 1
     - 248
     - 58
     - 800
     - 0.31
   * - wrappers, clock control, top
     -
     - 227
     - 2
     - 200
     -
   * - Total
     -
     - 37,335
     - 7,735
     - about 27,400
     - 1.36

With four extractors the same synthesis gave 44,049 cells (run r19), with
12,781 in ``run_extract``. The planned size of about 30,000 instances rested
on an estimate of 1,500 cells for ``sweep_ctrl``. It holds a buffer of five
steps of 256 bits (1,280 flops), because the bank read takes three cycles and
a step that holds more runs is known only after the class stage, so five steps
can be in flight when the issue stops. Each extractor's 128-position selection
and encoders map to about 3,200 cells with the area-mapping script. The
design is therefore about 1.25 times the planned size of 30,000, within the
ceiling of twice the estimate that the limits set. No function was cut and
nothing was added to reach a size.

``RUN_EXTRACTORS`` is set to 2, the count within 2 to 6 whose synthesis comes
nearest the planned size. A step in which at most two runs end takes one
cycle, so a sparse window still sweeps in 512 steps and the bench's sparse
sweep takes 523 cycles. Denser windows take longer. At 1% random fail density
the steps with three or more runs add about 72 cycles, and the sweep takes
about 595 cycles (mean of 200 random windows in the reference model, with
the bench's 11 cycles of fill and drain). The interface gives this as an
expected figure, not a limit. Four extractors took about 527 cycles on the
same windows.

The floorplan netlist (after buffer removal, tie insertion and scan
replacement) holds 44,629 instances with 0.797 mm2 of cells. The flow then
adds 2,433 memory pin buffers after global placement (0.022 mm2).

