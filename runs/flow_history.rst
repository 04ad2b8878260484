Flow history
============

The flow scripts of fac_slice carry only short notes on hazards, workarounds
and unusual values. The runs that led to those choices are described here.
The text was taken from the comments of the flow scripts, the flow settings
and the constraints as of commit dec059a, and the figures are given exactly
as the comments had them. Where a comment named no run, this is said. The
run records under ``runs/`` give the full reports.

Repair after detailed routing (flow/eco.tcl)
--------------------------------------------

Run r15 showed that extraction must run in a process of its own. In the
session that routes, ``extract_parasitics`` rewrites every wire into its own
order and drops the patches that detailed routing adds for minimum area. On
run r15's route, 89,290 patch rectangles in the written DEF became 0. In the
round tried on run r15, this caused the non-orthogonal wires that stopped
detailed routing (DRT-1010) and the 458,109 violations that it counted
against the old wires.

Run r16 had the same cause behind its minimum area faults. Its round
extracted again after its second route, and sign-off's routing check counted
19,668 faults.

On run r15, every rebuffering failed with global routing parasitics
(RSZ-0075), because a database read from a file has no global routes.
Repair therefore rebuffers along Steiner trees, and nets that repair leaves
alone keep the extraction. Inside incremental global routing,
``repair_timing`` stopped with GRT-0703 (no segment at a pin) on run r15's
route, and with GRT-0228 (edge usage 65535) in the round of run r16.

Three ways of routing after repair were tried on run r17's route:

- A new global route of the whole design and a detailed route of everything
  (the record "Run r17: the sweep control gathered in band CD, and
  sign-off's capacitance scaling in the flow") met hold but left setup at
  -0.932 ns, because other nets came out longer on their new global routes.
- Routing only the changed nets among the kept wires stood at 485 Metal2
  shorts after 14 passes, mostly where a new or resized cell lay under a
  kept wire. Ripping up the nets of those shorts and routing them again left
  524.
- Keeping every unchanged net's guides, which global routing leaves alone,
  and routing all nets again in detail along them gave the same setup after
  routing as sign-off read (-0.328 ns), met hold, and left no routing fault.

The round keeps the third way. Run r17's route also showed that global
routing skips every net that has wires and leaves its guides as they are.

On run r17's route, hold repair from ``scan_enable`` put a 1.34 ns delay cell
at the pin, in front of every scan flop's SCE, and setup from the pin fell
from -0.062 to -0.346 ns. Hold from the pin was therefore cut in the round
and left to the scan enable check, which passed hold on run r17. With a
setup margin of 0.15 ns, the sweep paths came out 0.33 to 0.48 ns worse
after routing than repair had them.

The comment on the repair margins named 10% on slew and capacitance and
0.1 ns on setup, while the code gives a setup margin of 0.4 ns, so the
figures were dropped from the comment. It also said that the transition
bound of global routing holds in the round. That was not run or checked.
The round sources the signal layer settings (``flow/routing_layers.tcl``),
while the bound is set in ``flow/route_adjust.tcl``, which the round requires
under ECO_ROUTE_ADJUST_TCL but does not source.

One round on run r17's route left -0.280 ns over 12 endpoints and one
antenna net (run r18). A second round on that result, run in a stage of its
own at four threads, left -0.145 ns over 2 endpoints, hold met and no
antenna net, on its own extraction.

On run r19's placed database, a load pin's slew stayed at 0.298 ns after its
cell moved 300 um and its net was estimated again. It read 0.663 ns, as a
full estimate gives, once the delays were invalidated. On run r19, three nets
with constant drivers, 580 um long, kept transitions of up to 4.3 ns at
sign-off, because ``repair_design`` passes over a driver that a tie cell
holds constant. In the second round on run r19's route, repair refused to
start (EST-0104), because a round leaves nets whose estimates are marked out
of date (the antenna diodes, the legalized cells). A placement estimate of
every net clears that mark, and the extraction read next replaces it.

On run r21's sign-off extraction, one gate copy whose tree crosses a memory
row reached 3.034 ns with three pads ahead of it, eight more trees ended
above 2.83 ns, and the memory clock pins started at 2.231 ns. The insertion
delay missed 3.0 ns and the skew 0.6 ns, which led to the clock balance in
the first round. On run r21's route, an estimate of the changed clock nets
stopped with a segmentation fault in the estimator's cut resistance. In a
trial on run r21's route, the first round took insertion and skew to 2.786
and 0.571 ns on its own extraction, and a second balance would have taken
out one more pad, but repair stopped (EST-0104).

Clock tree (flow/cts.tcl and flow/cts_repair.tcl)
-------------------------------------------------

On run r14, the tree builder took the group muxes up to 500 um from the
trunk's end and from the delay line, so the clock control cells are now
held in place.

On run r19, the trunk had a 16x buffer every 300 um, routed on Metal2 and
Metal3, and its seven stages took 0.90 ns of the 4.15 ns insertion delay,
0.12 ns each and at most 0.014 ns of it in the wires. On run r19's placement
the group muxes (mux2_2) took 0.30 to 0.37 ns into the first wire of their
trees, against 0.12 to 0.14 ns for a 16x buffer stage. Also on run r19, the
trunk and branch nets routed on Metal2 and Metal3 at up to three times their
pins' half perimeter, and one branch net of 1,640 um carried 0.21 ns of wire
delay.

The following notes named no run. At global routing, a clock gate whose
first tree buffer stood across a memory row took 0.80 ns into a 1,170 um
detour round the row. Crowded squares spread the clock control cells over
hundreds of microns, and the root wires then slowed the tree. A gate whose
registers spread over the record column gave a tree 0.5 ns slower than any
other, and every other tree was padded to it.

Floorplan and placement (flow/macro_place.tcl, flow/memory_buffers.tcl, flow/sweep_gather.tcl, flow/config.mk)
----------------------------------------------------------------------------------------------------------------

The channels between neighbouring memories of a row, filled to the
placement density, left no room for the routes that cross the macro rows
vertically, and global routing overflowed at their mouths. The comment named
no run.

On run r19, a long wire at a memory pin broke the memory's ratings (70.78 fF
at bank4 A_DOUT[3], 0.481 ns at rec1 A_ADDR[4]), which led to the memory pin
buffers.

From the centre start, the placer spread the class, rank and selection
stages of sweep_ctrl (the 128-position class vector, its run start search
and the run ranks) over all three logic bands, 1,300 um across and 1,400 um
up. On run r15, the vec_piece registers were in band CD and band AB,
vec_count and vec_pair in all three bands, and about 4,500 of their 9,700
cells in band AB. Routing took their nets round the memory rows, with 337 fF
on a nand2_1 of the worst path at global routing on run r15 and 616 fF after
the second route on run r16. A fence in band CD got a negative free area
(GPL-0302, density -0.08) and diverged (GPL-0305). In a trial without timing
on run r15's placement, the second placement left about 700 of the cells in
band AB.

On run r19, the floorplan's tie repair left 117 sweep control ties driving
9 to 21 pins across the extractors. The gather took them into band CD, and
the cells with a tied input followed them there, 580 um from their other
loads. Because repair skips a driver whose output the tie makes constant,
those nets kept transitions of up to 4.3 ns.

Detailed routing of run r13 spent over an hour on shorts and spacing faults
on Metal2, nine tenths of them in the sweep engine's 300 by 200 um around
1,750 1,150 um, where the small cells of sweep_ctrl and the extractors stand
too close for pin access, although global routing used 18% of the tracks.
This led to the padding of one site on each side of every cell.

Run r15 ended detailed routing with setup at -3.74 ns at sign-off and 138
capacitance misses, all on long routed nets whose drivers were sized on
global routing estimates. On run r17's route, the repair round after routing
took sign-off setup from -0.679 to about -0.28 ns and met hold (run r18).

The settings stamps once shared one temporary name. A second make call
beside a running one then compared a half-written copy, renewed the stamp
and rebuilt the early stages. The comment named no run.

Parasitics and global routing (flow/parasitics.tcl, flow/route_adjust.tcl, flow/route_report.tcl)
-------------------------------------------------------------------------------------------------

The flow's estimates at placement, after the tree and at global routing once
took the nominal layer table at both corners, so repair worked to a slow
corner 12% lighter than sign-off's. On run r15's routed design, the nominal
extraction read -2.967 ns where sign-off read -3.739 ns, and the scaled
copies equalled sign-off.

At layer adjustments of 0.65 and 0.15, global routing overflowed at the
channel mouths and over rec3. With Metal2 and Metal4 opened, 22 horizontal
overflows on Metal3 and Metal5 were left after 30 iterations. Two were still
left on Metal3 and Metal5 where the extractors' step_class nets cross the
sweep area at 1,850 um (run r13), with 19% of all tracks in use. With the
split clock nets, seven overflows were left on Metal3 and Metal5 at the same
place (1,850 um, 630 to 900 um up), one to two tracks over in tiles of 26 to
31, with 21% of all tracks in use, so Metal3 and Metal5 got a tenth and a
twentieth more. That comment named no run. The split clock nets are
recorded in "Run r15: split clock nets, scan_enable against the group 3
edge, transition bound and a repair round after routing".

On run r19, the clock nets took Metal2 and Metal3 (nine tenths of the tree's
wire), and the routed tree lost 0.74 ns of insertion delay against its
placement estimate.

On the RTL of run r10, setup repair at global routing diverged over 498
endpoints. After the tree, the netlist failed on two endpoints only (run
r13), so repair runs there with no margin.

After the tree of the split clock nets, global routing repair stopped at
-2.07 ns with 4.2 ns of the worst path on three cells with transitions of
0.9 to 2.1 ns (nor4_2 on 158 fF), which no limit flagged. With a transition
bound of 1.0 ns, 3,468 pins were over on the globally routed database.
Repair inserted 1,083 buffers and reached -0.63 ns, but the incremental
global route after it stayed in maze routing for over 45 minutes and was
stopped. At 1.5 ns (754 pins over), 447 buffers took setup to -0.97 ns over
9 endpoints and the incremental route took 42 seconds. That comment named no
run.

On run r13, the jumpers and diodes of antenna repair moved a setup miss from
-0.345 ns to -1.078 ns, mostly through an a21oi_1 in an extractor left on
233 fF.

Constraints (constraints/fac_slice.sdc)
---------------------------------------

After the tree, with the early change of ``scan_enable`` alone, hold repair
left select latch 3 at -2.56 ns with 2.3 ns of delay cells before it. The
comment named no run. On run r15, the paths into the clock gates' GATE pins
between the staggered groups showed setup and hold misses of up to the step
D in shift.

Stagger check (scripts/check_stagger.tcl)
-----------------------------------------

Up to run r21, the antenna diodes on the clock nets were counted as clock
pins. The diodes beside the group root outputs gave the earliest edges of
groups 0, 1 and 3, up to 0.5 ns ahead of any register.
