Design review
=============

The plan was reviewed before design work by working concrete cases through it:
ordinary operation, limits and mode changes, and the budgets. Each row below is
a fault that was shown with a failing case, the change made to the plan, and
the test or run that covers it. A second round of cases, read from the plan
and the requirements, follows in its own table. No requirement was eased.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Extractors counted class changes instead of runs. A step with isolated
       new fails at offsets 0, 10, 20 and 30 after a clean step holds four
       runs but eight class changes, so it took two cycles with four
       extractors, and a window at 1% fail density swept in about 583 cycles.
     - high
     - Extractor i closes the i-th sent run that ends in the step. Its start
       comes from the class change before it or from the run carried open.
       Clean runs take no extractor.
     - Bench run ``test=sweeps``: a step with four isolated runs takes one
       cycle and one with five takes two. ``test=workload``: the sparse sweep
       holds steps with four isolated runs and gives ``sweep_cycles``.
   * - 2
     - Scan ports timed against staggered group clocks left about 1.5 ns of
       tester window common to both corners, because a group 3 head register
       sampled 7.5 ns after ``scan_clk`` at fast and 16.5 ns at slow.
     - high
     - The stagger uses both edges and one step D (groups at 0, D, 12.5 and
       12.5 + D ns). Chains of groups 1 and 3 start and end on registers of
       groups 0 and 2, so every scan port is timed at 12 ns against an
       undelayed edge.
     - Sign-off timing of ``scan_in`` and ``scan_out`` in shift and capture
       at both corners. The chain check script prints each chain's tester
       window at both corners (next milestone, with the chains).
   * - 3
     - A lockup latch passes or misses a bit when the crossing is longer than
       the clock's high phase. Group 0 to group 3 at slow (16.5 ns) lets the
       bit race through, group 3 to group 0 misses it, and static timing
       accepts both.
     - high
     - Crossings only between groups 0 and 1, 2 and 3, and 1 and 2, each with
       a lockup latch on the launching clock. The other pairs are forbidden.
     - Chain check of every crossing at both corners, and the shift
       simulation with delays at both corners (next milestone, with the
       chains).
   * - 4
     - A change of ``scan_enable`` could cut or add a pulse on a delayed group
       clock, because the delayed and undelayed clocks differ in level for
       part of every cycle.
     - medium-high
     - The polarity of groups 2 and 3 never switches. The delay bypass select
       of groups 1 and 3 is held by a latch that is transparent only while
       both inputs of its mux are low.
     - The select latches are in ``clock_ctrl``. Shift simulation through
       shift, capture and shift with ``scan_enable`` changed at several points
       (next milestone).
   * - 5
     - A sweep with unload moves 65,536 history bits at 64 a beat, so it
       cannot finish in 528 cycles, yet the same run was to give
       ``sweep_cycles``.
     - medium
     - With unload the sweep advances at most one step every two cycles.
       ``sweep_cycles`` comes from a sparse sweep with records only. The sweep
       with unload is the power window.
     - ``test=workload`` prints ``sweep_cycles`` from the records-only sweep
       and ``unload_start_ns`` and ``unload_end_ns`` for the power window,
       which the sign-off configuration names.
   * - 6
     - The plan's own transfer rule gave eight cycles of live latency.
     - medium
     - Latency is counted from transfer edge to transfer edge, and the spare
       stage is gone (output register at edge 6, transfer at edge 7).
     - ``live_latency_cycles`` from ``test=workload`` over every bank and
       both lanes, goal at most 7.
   * - 7
     - After a one-cycle stall of ``live_ready`` in a burst of two fails a
       cycle, every later tag was late, because arrivals equal departures.
     - medium-low
     - The seven-cycle bound holds with the live FIFO empty and
       ``live_ready`` high. Status words go out only in cycles with no tag.
     - ``test=live_stall``: a burst after a stall and after a long backlog
       shows the drain with no lane stall. ``test=commands``: STATUS during a
       burst and STATUS with ``live_ready`` low.
   * - 8
     - A same-word pair was ordered by lane. A lane 1 fail held by
       contention met a younger lane 0 fail on the same word, and the younger
       one was reported first with repeat clear.
     - low
     - Same-word pairs, like conflicts on different words, go oldest first by
       acceptance, lane 0 on a tie.
     - ``test=march``: exactly this sequence in five variants, with the tags
       from the reference model.
   * - 9
     - The limits were easier than the requirements: a cell ceiling that lets
       90,000 cells pass, no insertion delay or skew goal, and a drop fed from
       every TopMetal2 pin.
     - medium
     - The cell count stays a ceiling at twice the estimate. Insertion delay
       and skew over registers and macro clock pins are measured by the
       project's clock script. The five taps per rail are power sources in
       the sign-off configuration from the first routed run.
     - Sign-off ir with the taps as sources, and the clock script (next
       milestone, with the tree).

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - The change of ``scan_enable`` between shift and capture was not
       specified. Lowered a few ns after the rising edge, it lets groups 0
       and 1 shift while groups 2 and 3 capture, and a change near 12.5 ns
       meets the closing edge of group 3's select latch.
     - medium
     - ``scan_enable`` changes at the pin only while ``scan_clk`` is low:
       it rises from 22.0 ns after the capture edge until 1 ns before the
       next rising edge, and falls in the period in which ``scan_clk`` is
       held low ahead of the capture, from 24.0 ns after the last rising
       shift edge until 1 ns before the capture edge. Each window opens after
       the last group 3 edge has reached its registers at every corner (the
       fall window moved from 22.0 ns in the last shift cycle after run r17's
       shift simulation). The interface and the plan state it, and the
       flow's constraints time the pin to those windows. A simulation of ``clock_ctrl`` with slow and fast
       delays showed a short pulse when the change lands within about 0.4 ns
       of the edge that closes a select latch, hence the 1 ns margin.
     - ``make check-scan-enable`` times both ends of the window to every scan
       flop and both select latches at both corners. ``make shift-sim``
       simulates shift, capture and shift with changes at several points of
       the window.
   * - 11
     - A fail accepted on the same edge as SWEEP on the other lane had no
       defined outcome, so the last fail of an insertion could be written
       before the sweep, held into the next insertion, or lost.
     - medium
     - A fail accepted on the same edge as a command, or earlier, belongs to
       the insertion that the command ends. Two commands of one edge go lane
       0 first.
     - ``test=commands``: SWEEP, CLEAR and STATUS on lane 0 with a fail on
       lane 1 on the same edge, and two commands on one edge. ``test=march``:
       SWEEP given 0 to 5 cycles after a fail.
   * - 12
     - ``rec_last`` needs a 129th bit that the record macros do not store.
       With two sweeps queued behind a stalled record port, the second
       sweep's last-record pointer overwrote the first, and two sweeps read as
       one.
     - medium
     - SWEEP, with the lanes closed, lasts until its ``rec_last`` record has
       transferred, so one last-record marker is enough.
     - ``test=sweeps``: two sweeps on one edge with ``rec_ready`` low, and a
       second SWEEP held while the first stalls.
   * - 13
     - The last shift edge of groups 1 and 3 comes D after the undelayed
       one, and the capture edge of groups 0 and 1 follows it by 12.5 ns
       less D (about 6 ns at the slow corner). The functional paths from
       group 3 into groups 0 and 1 take up to a whole core clock period, so
       the first capture missed setup by 6.6 ns at the slow corner (``make
       check-scan-enable`` on run r15). No stagger step that keeps the 2 ns
       separation at the fast corner leaves enough time.
     - medium
     - The tester holds ``scan_clk`` low for one whole period after the last
       shift cycle, so the capture edges come 37.5 ns less D after the last
       shift edge of group 3. Shift and capture keep their 40 MHz clock.
     - ``make check-scan-enable`` times the transition with the capture edges
       one period late. ``make shift-sim`` keeps ``scan_clk`` low for a
       period ahead of each capture cycle.

Release 1.3 change
------------------

These cases were worked through the ``suppress_new`` bit of ``live_ctrl``,
its RTL and the metal-only scheme that is to build it on release 1.2's layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The eight new registers of dispatch and the live path
       (``dispatch_suppress_new`` and ``carry_suppress_new``) have no reset in
       the RTL. The kit has no flop without a reset pin, so the new netlist
       ties their ``RESET_B`` high, but step 4 of the scheme only names a
       reset net, and a spare flop's ``RESET_B`` sits on its cluster's
       tie-low net. Left there, the eight flops are held at 0. After a write
       of 4 to ``live_ctrl`` a new fail still gets its entry, and in shift
       each of them holds its chain at 0 from that bit on. The chain check,
       the frozen check and ``make gds-compare`` all pass such a layout.
     - high
     - A new register with no reset in the RTL takes ``RESET_B`` from a
       tie-high net of release 1.2 within reach. Every register of release
       1.2 without a reset has one, ``carry_suppress`` of the same stage and
       lane for example. The stage fails on a clocked spare flop whose
       ``RESET_B`` is still tied low. A reset in the RTL for the eight
       registers would instead add loads to the synchronized reset net
       (row 20).
     - Sign-off's equivalence check against the ``release_1_3`` synthesis,
       ``make shift-sim`` on the ``release_1_3`` database, and ``make
       gatesim-final`` with ``test=suppress`` among its runs.
   * - 15
     - Release 1.2 has no signed-off database. Run r23 failed sign-off, and
       the repair rule added after it (a second round while a capacitance
       limit is broken) resizes and adds cells on that route. The scheme
       starts from, and the frozen check compares with, release 1.2's final
       database, which is whatever the last ``make finish`` of the base
       variant wrote. A base build made after the masks, to run a check again
       for example, can hold other cells and places. The change is then built
       on them, and both checks pass against that database while its base
       layers differ from the masks.
     - high
     - Release 1.2 is signed off first. Its final database and GDS are kept
       outside the build folder, named by run and checksum, and ``make
       metal-change``, the frozen check and ``make gds-compare`` read only
       that copy and fail on a checksum that differs.
     - The frozen check and ``make gds-compare``, with the start named by run
       in the release 1.3 run record.
   * - 16
     - The sign-off configuration reads the base variant's netlist, database
       and GDS and has no ``[frozen]`` section, while the design's file list
       now names the release 1.3 RTL. A sign-off after ``make metal-change``
       therefore judges release 1.2's layout again. Its RTL check compares
       that layout with an RTL that has ``live_ctrl[2]``, so it fails, and
       the frozen check has no start. Neither ``make metal-change`` nor
       ``make gds-compare`` exists as a make target yet.
     - medium-high
     - The configuration takes the variant as a variable for its name and
       files. The ``release_1_3`` variant has a ``[frozen]`` section with the
       kept release 1.2 database as start, keeping placement, base layers,
       ports, pins, pin order and outline. Release 1.2 is signed off against
       a design description that lists its own four units. Both make targets
       are written before the scheme is used.
     - ``signoff run`` with the ``release_1_3`` variant, whose frozen check
       must report no cell added, removed or moved.
   * - 17
     - The change leaves the reference model and the cases as they were. The
       model keeps two bits of ``live_ctrl``, and the ``commands`` run writes
       0xFFFC to show that bits above ``[1]`` are ignored. On the release 1.3
       RTL that write sets ``suppress_new``, and after the LOAD in INSERT the
       new fail on 0x9004 gets no entry, so the run fails at cycle 2297 ("a
       same-edge pair on one word was split over two tag words"). It passes
       on release 1.2's units. With the model taking bit ``[2]``, the
       regenerated case passes on the release 1.3 RTL (Verilator runs of the
       bench on a scratch copy, not CI runs).
     - medium
     - The model keeps bits ``[2:0]`` and suppresses a fail with neither flag
       while bit ``[2]`` is set. The ignored-bits write of ``commands``
       becomes 0xFFF8, and ``random`` draws ``live_ctrl`` from 0 to 7.
     - ``commands`` and ``random`` with regenerated cases, and the
       ``suppress`` run.
   * - 18
     - The interface advises ``suppress_new`` alone for a retest insertion.
       After a LOAD whose history does not hold 0x2400, with ``live_ctrl`` at
       4, fails on 0x2400 on both lanes on one edge give a tag word whose
       entry 0 is zero and whose entry 1 has repeat set. A second fail on a
       new address some cycles after its first is sent the same way. A
       sequencer that stops on any entry stops on addresses that never failed
       in an earlier insertion. The advice also says "repeats", the name of
       the flag for an earlier fail of this insertion.
     - medium
     - The Live stream section tells you to set ``suppress_new`` and
       ``suppress_repeat`` (``live_ctrl`` at 5) in a retest insertion, so that
       only the first fail of each recurring address gets an entry, and it
       speaks of a recurring fail. Both settings gave these entries in the
       scratch runs of row 17.
     - ``suppress``: a same-edge pair and a repeated fail, on a new and on a
       recurring address, with ``live_ctrl`` at 4 and at 5.
   * - 19
     - Release 1.2's interface let you write ones above bit ``[1]``. A program
       that wrote 0xFFFF to suppress both kinds of fail gets no entry at all
       on release 1.3, and nothing at the ports tells the two releases apart.
     - low
     - The Registers section says that bit ``[2]`` exists from release 1.3,
       that release 1.2 ignores it, and that bits above ``[2]`` are reserved
       and must be written as 0.
     - ``commands``: the write of 0xFFF8 leaves every entry as it was.
   * - 20
     - Step 4 puts each new flop on the leaf net of the nearest register. The
       tree builder fills leaf nets up to the kit's fanout limit of eight
       sinks within 60 um, and a leaf that has eight already gets a ninth.
       Up to 200 um of wire (41 fF at the slow corner) joins a net that
       spanned about 60 um, and every register on it
       arrives later, against 0.034 ns of skew margin on run r23 (0.566 ns
       for a limit of 0.6 ns). The ``scan_enable`` and reset nets that step 4
       joins were repaired to the same fanout limit.
     - medium
     - Each new flop takes the nearest leaf net of its group that has fewer
       than eight sinks and lies within reach, and its ``scan_enable`` and
       reset from drivers with a free load. The stage times the tree after
       the join and fails above the skew limit.
     - ``make check-clock-tree`` and ``make check-scan-enable`` on the
       ``release_1_3`` database, and sign-off's clocks and electrical checks.
   * - 21
     - The three stages of ``carry_suppress_new`` are bare Q to D paths, each
       between spare flops of different clusters and leaf nets. The same path
       of release 1.2, ``live/carry_address[25]`` to
       ``live/carry_address[57]``, missed hold by 0.106 ns at the fast corner
       on run r15 until repair padded it. The scheme times setup only, and no
       spare is a delay cell. A chain link from R to S that holds hold
       buffers also loses them when the new flop is cut in at S's end, since
       its Q then reaches S over a bare wire, with the clock offset that
       needed the buffers.
     - medium
     - The stage times hold in func, shift and capture at both corners and
       fails on a miss. A new flop is cut in at R's Q, so that the buffers
       stay in front of S. The spare buffer of a cluster within reach is the
       delay where a path still misses.
     - Sign-off's hold check in every mode at the fast corner, and ``make
       shift-sim``.
   * - 22
     - Step 4 puts each new flop into the chain of the register nearest to
       it, with no rule for lengths. Control, dispatch and the tag merge
       stand together in the west channel, and each group's chains follow one
       curve through it, so nearby registers share a chain. If all nine join
       a chain of 484, the chains run from 483 to 493, a spread of 2.07% of
       the mean, over the chain check's 2%. Eight give 1.86%. The stage also
       leaves release 1.2's chain description in place, which the chain
       check and the shift simulation read.
     - medium-low
     - Each new flop joins, among the registers of its group within reach,
       one whose chain has taken the fewest new flops, so that no chain takes
       more than two. The stage writes the chain description of the
       ``release_1_3`` variant.
     - ``make check-chains`` on the ``release_1_3`` database with its own
       chain description, and ``make shift-sim``.

The fixes of this table stand as follows after trial m1 (runs, trial m1 on
run r23's database). Rows 17 to 19 are done: the model keeps three bits,
``commands`` writes 0xFFF8, ``random`` draws every value, and the interface
gives the retest setting and the reserved bits. Row 14 is done by the
planner, which maps a constant-high reset onto the nearest tie-high net of
release 1.2 with a free load. Row 20 is done for the leaf, ``scan_enable``
and reset nets (fewer than eight loads), and the tree is timed by sign-off's
clocks check, not by the stage. Row 21 is done for the cut (the new flop
takes the launching register's Q, so shift hold buffers stay), and hold is
timed by sign-off; no spare is used as a delay yet. Row 22 is done: each new
flop joins the shortest chain within reach (483 to 486 in trial m1) and the
stage writes the variant's chain description. Row 16 is done with the
configuration pointing at the ``release_1_3`` variant and a ``[frozen]``
section; release 1.2 is signed off at its own commit rather than through a
variable. Row 15 is done in part: ``make change`` now runs ``make
base-checksum``, which fails unless the base variant's final database has the
checksum in ``flow/release_1_2.md5`` (``make base-checksum-selftest`` shows
it failing on a changed and on a missing file). The database is rebuilt from
the committed files of release 1.2's closing commit rather than kept outside
the build folder, since the build's results are not kept between machines;
the frozen check and ``make gds-compare`` read that rebuilt database once it
has passed. Release 1.2 is signed off by run r28 (commit c4626ac), and
``flow/release_1_2.md5`` holds the checksum of that run's ``6_final.odb``;
trial m5 ran the change on that database (runs, trial m5). Run r29, the
closing run of release 1.3, rebuilt the base and passed the checksum.
Release 1.3 did not close on metal alone, and release 1.4 lays the current
RTL out again, so the stage and the checks of rows 14 to 22 that belong to
it run at commit f82830f and are outside the build.
