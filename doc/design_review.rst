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
