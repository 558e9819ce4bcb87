.. ----------------------------------------------------------------------
.. 2026-12-24-route-and-tree.rst    Clock tree trials and router memory
.. ----------------------------------------------------------------------

=====================================
Clock tree trials and router memory
=====================================

The trials below start from R4c's placement of the frozen RTL (c999365)
and change only the clock tree stage. Run R5 routed R4c's global-route
database in detail with the stock router schedule. Run R6 started the
whole flow of 31bccc4 from a clean checkout and reached global routing;
its databases were lost with the machine before it was routed, so its
figures below are from its logs only. Run R7 is the release run.

1. Clock tree trials
====================

R4c's tree grouped the 390 clock gates, which it treats as macro sinks,
in clusters of up to 176 um, and one leaf ran 130 um to the gate of
``u_wfq_sched.g_ph[0]`` (88.6 ps of clock slew at TT, placed). The gates
are now clustered by four within 40 um (trial T5). Each interface's port
registers are then brought within 40 ps of the mean arrival by buffers in
front of the early ones. Trial T6 also gathers each scan chain's registers
by clock net after the tree, keeping the chain's order between clusters,
so that a chain changes leaf net about once a cluster instead of at
almost every register.

The figures are the flow's own, at SS with placement parasitics after the
tree (clock slew at TT, placed).

===============================  ===========  ===========
Figure after the tree            R4c          T5
===============================  ===========  ===========
Setup WNS                        -14.5 ps     -11.9 ps
Setup TNS                        -115.9 ps    -35.2 ps
Hold WNS                         -35.7 ps     -28.2 ps
Worst clock-pin slew (TT)        88.6 ps      53.5 ps
===============================  ===========  ===========

T6 is compared with the same scripts without the gathering of the chains,
both with the port registers balanced:

===============================  ==================  ===========
Figure after the tree            Chains as stitched  T6
===============================  ==================  ===========
Shift paths missing hold         8,295               3,236
Hold cells                       10,071              4,532
Cells                            139,828             133,522
Setup WNS, TNS                   not kept            -11.5 ps, -42 ps
Hold WNS                         not kept            +5.8 ps
Port registers, worst offset     not kept            39.6 ps
===============================  ==================  ===========

R6 took the same scripts from a clean checkout. It placed 120,975 cells
(WNS -2.1 ps, TNS -2.2 ps, hold -6.7 ps), and after the tree had 133,485
cells, setup met (WNS 0.0 ps, TNS 0), hold +6.1 ps with 4,121 hold cells,
and port registers within 24.1 ps (req), 31.9 (cpl), 20.5 (gnt), 38.2 (ft)
and 34.5 ps (ahb) of their mean arrival. Global placement took 1,637 s and
the tree 1,123 s on four threads.

2. Detailed routing with the stock schedule (R5)
================================================

R5 routed R4c's global-route database on four threads. Pin access took
13 minutes. The first pass, which routes every clip, took 1 h 29 min and
left 51,850 violations (13,887 of them end-of-line keep-out on M2, 5,879
rechecks and 3,728 shorts), with 44.0 GB in use and a peak of 44.6 GB.
The second took 1 h 47 min and left 7,843, with a peak of 45.0 GB. The
third pass had started when the machine was shut down. After the first
pass the block held 1,236,131 um of wire and 1,751,528 vias. The log
was lost with the machine, so these figures are from the notes taken
during the run.

The machine has 48,327 MB. A 24 GB swap file was switched on during the
first pass, for development only, and the second pass used it. No
committed file makes a swap file, and the release run had none.

3. Cause of the router's memory
===============================

The router splits each pass into work units of a clip of 7 GCells
(3.8 um) with a 2 um margin, sorts them into four checkerboard classes and
routes each class in batches of up to 1,024 units. A unit keeps the
shapes of its clip and margin until its batch is committed. On this die
(742 x 297 GCells of 0.54 um) a class holds about 1,160 units, so the
first batch covers nearly a quarter of the block. The memory grows by
about 1.2 GB for every percent of the units until that batch is
committed, the same on two and four threads and with
``MALLOC_ARENA_MAX=2`` (record of the closure runs, section 4). Only the
first three passes route every clip; later passes skip clips without
violations, and their batches hold little.

The router's stepping interface runs a pass with a given clip size. The
first three passes now take clips of 3 GCells (1.6 um). A class then
holds about 6,100 units, a batch of 1,024 covers about a twentieth of the
block, and each unit's clip and margin are half the area of a stock one.
The later passes keep the stock schedule, and the ECO round takes the same
schedule with unrouted nets only in its first three passes.

4. Release run R7, stopped after its first routing pass
=======================================================

R7 ran ``make signoff THREADS=12`` from a clean checkout of ad74325. It
was stopped after the first pass of detailed routing, since the second
and third passes could not end within the session, so it gives no sign-off figures. Its figures up to there are
the flow's own, at SS.

===========================  ============  ============  ============
Figure                       Placement     Clock tree    Global route
===========================  ============  ============  ============
Setup WNS                    +1.2 ps       -4.7 ps       +0.1 ps
Setup TNS                    0             -4.7 ps       0
Hold WNS                     -6.7 ps       +5.6 ps       -4.2 ps
Cells                        120,855       132,495       133,468
Utilization                  55.8%                       58.6%
Overflow                                                 none
Stage time                   561 s         1,063 s       4,392 s
===========================  ============  ============  ============

Global placement took 2,396 s. At global route the port registers were
within 24.1 ps (cpl), 16.5 ps (gnt), 46.8 ps (ft) and 34.4 ps (ahb) of
their mean arrival; the ft stage is over the flow's own window of 40 ps,
but inside the specification's 60 ps. Global routing used 42.1% of M2,
41.1% of M3 and 30.4% of M6, 1,491,081 um in all.

The first routing pass with clips of 3 GCells on 12 threads:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 6628 violations.
       elapsed time = 00:05:19, memory = 19697.84 (MB).
       Completing 20% with 17160 violations.
       elapsed time = 00:11:24, memory = 25751.49 (MB).
       Completing 50% with 42748 violations.
       elapsed time = 00:42:43, memory = 28540.66 (MB).
       Completing 90% with 64744 violations.
       elapsed time = 02:03:43, memory = 35616.97 (MB).
   [INFO DRT-0199]   Number of violations = 95907.
   [INFO DRT-0267] cpu time = 26:22:18, elapsed time = 02:22:35, memory = 34155.54 (MB), peak = 37318.47 (MB)

==================================  =====================  ===================
First pass                          R5 (stock, 7 GCells)   R7 (3 GCells)
==================================  =====================  ===================
Threads                             4                      12
Memory at the end of the pass       44.0 GB                34.2 GB
Peak                                44.6 GB                37.3 GB
Elapsed                             1 h 29 min             2 h 23 min
Violations                          51,850                 95,907
==================================  =====================  ===================

The small clips brought the first pass's peak 7.3 GB lower, but not
safely under the machine's 47 GB. The pass took 26.4 CPU hours, about
five times R5's thread-hours, and left nearly twice the violations, most
of them at clip borders for the later passes to repair. The memory still
grew after the first batches were committed, from 25.8 GB at 20% to
35.6 GB at 90%, so the committed routes
and markers, not only the held units, carry part of the peak; this was
read from the log and not measured apart. The smaller clips also
leave more violations at their borders for the later passes. The
schedule stays in the flow as the best measured peak, and a pass of
5 GCells, which keeps a class above the 1,024-unit batch, is the next
trial.

5. Not run
==========

Passes after the first, the ECO round, the views, the sign-off command
and the own scripts did not run on R7. No database of this record was
kept.
