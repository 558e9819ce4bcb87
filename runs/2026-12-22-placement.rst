.. ----------------------------------------------------------------------
.. 2026-12-22-placement.rst    First placement of the full RTL
.. ----------------------------------------------------------------------

===================================
First placement of the full RTL
===================================

The whole RTL with ``LIST_DEPTH`` 32 was taken through ``make place``
(synthesis, floorplan, scan flop swap, power grid, timing-driven global
placement, scan stitching by location, ``repair_design``, legalization) at
the slow corner with 5% OCV and 35 ps setup uncertainty, on 8 threads. The
RTL is that of commit e128bb8 with the park-entry write of the scheduler
unrolled (see the first fix below). The stage took 1,965 s (run P1).

The first attempt stopped in the scan stage, as the flow must on an
unconstrained endpoint:

.. code-block:: text

   Warning: There are 76 unconstrained endpoints. (76 not waived)
     u_wfq_sched.park_key[3][10]_reg/SI
   Error: scan.tcl, 22 timing setup is not clean

Synthesis had built a fourth park entry, written through an index that
never reaches it. Its clock gate had its enable tied low, so OpenSTA saw no
clock on its 76 registers. The write is now made entry by entry, and the
unused registers are gone.

The tool's own lines from the placement stage (``reports/place.rpt``,
``reports/place.worst.rpt``):

.. code-block:: text

   core                   377.9 x 151.2 um
   cells                  115485
   utilization            56.8 %
   wns                    -237.6 ps
   tns                    -1004476.4 ps
   hold_wns               12.3 ps
    -237.6     32  u_req_queue.u_queue_slice.u_macro/clk   u_req_queue.backlog[917]_reg/D

Worst slack by endpoint group, from a report of every failing endpoint on
the placed database with placement parasitics:

==============================================  =========  ==========
Endpoints                                       Count      WNS (ps)
==============================================  =========  ==========
``u_req_queue.backlog[*]``                      1,024      -237.6
``u_elig_list.entry_payload``, ``entry_key``    4,991      -180.5
scheduler serve source, list head               139        -168.0
clock gate enables in the scheduler             about 40   -167.1
scheduler slice and calendar macro inputs       36         -161.7
request queue counters and descriptor inputs    160        -140.7
``gnt_valid``                                   1          -64.5
==============================================  =========  ==========

Diagnosis. The backlog path runs from the queue slice's read data through
the retire decision and a 1,024-way decode into the backlog bits (32
levels). The eligibility list compares the broadcast insert key against
every entry and shifts in the same cycle. The scheduler's serve decision
compares the list head, the former's result and the parked restamps and
then drives the slice and calendar addresses. None of these is a wire
problem: the core is uniformly filled (see the picture) and the paths are
deep in logic.

Fixes. Setup repair was added to the placement stage
(``repair_timing -setup -repair_tns 20``, utilization bound 70%), and run
again from the same power-grid database (run P2). The backlog clear is
also registered once after the retire decision in the RTL, and a read of
the bit in the following cycle sees the waiting clear. That change came
after P2 and is not in its netlist.

The repair's own lines (P2, ``logs/place.log``):

.. code-block:: text

   [INFO RSZ-0094] Found 7665 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 1533 out of 7665 (20.00%) violating endpoints...
          0* |  0 |    0 |  0 | 0 |  0 | +0.0% | -235.774 | ... | 7665 | u_req_queue.backlog\[86\]_reg/D
       final |  7 | 2014 | 34 | 9 | 92 | +0.0% |   -0.950 | ... |    6 | u_req_queue.fresh\[3\]\[0\]_reg/D
   [INFO RSZ-0051] Resized 2014 instances: 204 up, 0 up match, 0 down, 1810 VT

Most of the gain came from moving cells on the failing paths to faster
threshold flavours. After legalization the worst paths are in the
eligibility list's shift and the request queue's bank allocator:

.. code-block:: text

   wns                    -5.4 ps
   tns                    -39.2 ps
     -5.4     31  _196361_/CLK                 u_wfq_sched.u_elig_list.entry_payload[2][108]_reg/D
     -4.6     31  u_req_queue.fresh[0][5]_reg/CLK   u_req_queue.fresh[3][0]_reg/D

==================  ===========  ===========  ==============
Figure              P1           P2           Target
==================  ===========  ===========  ==============
Placed WNS at SS    -237.6 ps    -5.4 ps      at least -60 ps
Placed TNS at SS    -1,004 ns    -0.039 ns
Hold WNS (SS)       12.3 ps      12.3 ps      at least 0
Utilization         56.8%        56.8%        53% at floorplan
SLVT share          0.0%         1.4%         at most 32%
Cells               115,485      115,521      about 50,000
Stage time          1,965 s      2,369 s
==================  ===========  ===========  ==============

The floorplan and scan rules (``scripts/check_floorplan.tcl``) pass on P2,
and ``signoff run --early`` passes lock, sdc, constrained, exceptions and
taps on P1. Not checked in these runs: the fast corner, the clock tree and
routing. The 29 ns of start-point TNS that the repair reports against
2.3 ps at endpoints shows how many paths still sit near zero slack, so
the list broadcast and the serve decision stay candidates for another
register stage.

A third placement (P3) came from ``make ci`` on a clean checkout of commit
79677b7, whose RTL is that of 8977768 (the scheduler keeps a sender at the
list head across message boundaries). Its stage report:

.. code-block:: text

   cells                  112072
   utilization            56.8 %
   slvt_share             1.4 %
   wns                    -18.3 ps
   tns                    -961.5 ps
   hold_wns               12.4 ps

The whole CI run took 76 minutes, of which the placement stage took
2,623 s on 4 threads.
