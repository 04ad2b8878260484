Run r26: release 1.2 closing run with capacitance buffers on the extraction
==========================================================================

This run is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 3bf8a0a (branch ``release-1.2``), placed beside a copy of the locked
limits, in one make call at eight threads. It started at 08:41:52 UTC on 25
December with an empty build folder, with a trial of the repair stage (the
same computation, described below) niced beside it.

The run did **not** reach sign-off. The flow stopped in the third repair
round: global routing of the changed nets overflowed on one net, was run
again with congestion allowed, and detailed routing then refused its guides
(``DRT-0352 Input route guides are congested``), so ``make finish`` failed
after 1 h 42 min in the repair stage and ``make signoff`` ended there. No
sign-off verdict, own check, ``make views`` or ``--release`` came from this
run. runs/signoff.csv is unchanged.

Two earlier launches under the same name, on commits 2deff78 and 352cd7a,
and a release 1.3 run beside them on main, were stopped in their first hour
(before the repair stage), when trials of that stage on run r25's routed
database showed the code they carried would not serve: the first left two
over-limit drivers to repair_design, the second stopped with ``EST-0104``
in the second round. Their results were discarded.

What changed from run r25
-------------------------

Run r25's route and this run's are the same database up to detailed routing
(``5_2_route.odb`` has the same checksum in runs r24 and r25, and the trials
below start from run r25's copy). The repair rounds (flow/eco.tcl) changed:

- Each round lists, on its own extraction, the drivers over 85% of their
  Liberty capacitance limit (``ECO_NEAR_CAP_FRACTION``), and puts an
  ``sg13g2_buf_4`` (1.2 pF limit) behind each before repair, and again after
  timing repair where repair took one out. Placement estimates had read the
  collar register's net at 0.104 pF and its extraction at 0.304 pF (a probe
  on run r25's second-round database), so no margin in repair_design could
  reach it.
- The extraction after each round is scanned for nets whose resistors leave
  a pin apart (scripts/spef_open_nets.py, ``make spef-open-selftest``). Pins
  left apart on a tie net get a tie cell of their own in the next round,
  after every repair; other open nets are routed again from new guides.

Figures of the rounds
---------------------

.. image:: r26_round2.png
   :alt: Run r26's routed database after its second repair round

The picture is the database after the second round
(``5_3_eco_round2.odb``, ``make layout-image`` in the run's clone), the
last that the run routed.

From the run's log (``ECO round`` lines; setup on the flow's constraints at
the slow corner, on each round's own extraction)::

   round 1 before: setup -1.034 ns (12 endpoints), capacitance 8 pins
   round 1: 44 drivers over 85% buffered; after: setup met, hold +0.023 ns,
            capacitance 2 (fanout40978/X, fanout40970/X, new repair buffers),
            1 net open (spare_sweep_rec_6_tielo1_net)
   round 2: 2 drivers buffered, the open tie net split (new tie cell
            spare_sweep_rec_6_tielo4); after: 0 nets open, capacitance 2
            (fanout41853/X 0.31 pF, fanout41855/X 0.61 pF, new repair
            buffers), setup -0.133 ns (205 endpoints), hold +0.062 ns
   round 3: 2 drivers buffered; global routing overflowed on
            sweep/step_class[197] in one gcell with no horizontal capacity
            at (1850.4, 626.4) um; DRT-0352

Against run r25, the capacitance buffers took the pins over the limit after
the first round from 3 to 2, and both pins left after each round are
buffers that repair itself added in that round, not nets of the round
before. The split removed the open extraction of the spare tie net.

Why setup went wrong in the second round
----------------------------------------

The second round's extraction met setup, yet timing repair (setup margin
0.4 ns) found 1,704 endpoints within the margin and changed them; on the
estimates after repair setup already read -0.138 ns (243 endpoints). After
routing the worst path was ``scan_enable`` to the SCE pins of
``sweep/ctrl/g_head[3].u_word`` (scan_clk, -0.133 ns): a chain of 18
``sg13g2_buf_16`` rebuffers, one of them (``rebuffer41885``, added in that
round) 0.418 ns on a 21 fF load, a buffer that legalization had put far
from its net. Run r25's third round went the same way to -0.152 ns.

Next, in commit order
---------------------

- Commit f6572b5 (branch ``release-1.2``, after this run): from the second round on, timing repair
  of setup runs only when the round's extraction misses setup. A trial of
  the repair stage on run r25's route with it is recorded below.
- The overflow in the third round sits in a gcell without horizontal
  capacity, on a net whose driver or load legalization moved; the round
  does not yet move such a cell or route the net without the overflowing
  gcell.

Trials of the repair stage after the run
----------------------------------------

Each trial runs only the repair stage (``make do-5_3_fillcell`` in a work
folder of its own, eight threads) on a copy of run r25's results up to
detailed routing, which are run r26's too. Trial e1 carried run r26's code
and ended exactly as run r26 did (same figures in every round, DRT-0352 in
the third). Trial e2 carried commit f6572b5 (no setup repair after the
first round where the extraction meets setup)::

   round 2: no setup repair; after: setup met, hold +0.066 ns,
            capacitance 1 (fanout41853/X 0.31 pF), 0 nets open
   round 3: no setup repair; 2 drivers buffered; routed with no violation
            and no antenna net; after: setup -0.585 ns (2 endpoints),
            capacitance 1 (fanout42001/X 0.67 pF of 0.6, a buffer added
            in that round), hold +0.082 ns

The second round now keeps setup, but the third breaks it without any setup
repair: the worst path is again run r25's clock gating check, from
``sweep/ctrl/out_valid`` to ``sweep/ctrl/u_offset_gate/u_cell_group3_part1``,
now through ``sweep/fanout41852`` (an ``sg13g2_buf_2`` that repair_design
added, 0.268 pF, 0.808 ns). Each round's design repair adds buffers sized on
placement estimates, and one or two of them come out over their limit or
slow once routed, so the rounds do not converge on their own. A trial e3
(commit f6572b5 with ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred from
design repair, not committed) left one pin over after its first round
(``fanout40970/X`` 0.35 pF, a buffer from timing repair) and had not ended
when this record was written.

What this points to, not yet tried: a last round that only buffers the
drivers near their limit on its extraction and repairs hold, with no design
or setup repair, so that no buffer is added on estimates at the end.
