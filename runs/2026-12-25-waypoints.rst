.. ----------------------------------------------------------------------
.. 2026-12-25-waypoints.rst    Runs R11 to R13: the feedthrough led round the slices
.. ----------------------------------------------------------------------

===========================================================
Feedthrough waypoints and channel blockages (R11 to R13)
===========================================================

Run R10 placed the present freeze, d35f0a3, and its global routing left
74 overflowed edges after all 50 of the router's extra passes. This record
gives the cause, the changes made for it (9f2933b, d23ff30, 306a208,
e3c26c9) and the runs made with them: R11 and R12 from the floorplan, R11b
from R11's tree database, and R13 from the floorplan.

1. Cause of R10's overflow
==========================

R10's final congestion report put 65 of its 74 overflowed edges at two
macro corners: the south-east corner of ``u_req_queue.g_bank[3].u_desc``
(x 280.5 um, y 112.9 um) and the north-west corner of
``u_wfq_sched.g_slice[0].u_slice`` (x 293.6 um, y 86.2 um), which face each
other across a channel 13 um wide. Its wire was 1,694,339 um against
1,491,081 um for R8, whose placement had about the same length (legalized
HPWL 910,591 um against 905,293 um).

Global routing of R10's tree database was repeated with three extra
passes only (1 min 43 s), and the nets whose guides cross x = 300 um were
listed. The three passes left 2,067 units of overflow, 1,715 of them in
the 20 um column over ``g_slice[0]`` (x 290 to 310 um, y 0 to 90 um),
mostly on M6 (1,303) and M4 (521). Over a macro M1 to M4 are blocked, so
M6 is the only horizontal layer there. 816 nets crossed x = 300 um below
the slice's top edge; by the units of their pins:

============================================  =====
Nets crossing x = 300 um below y = 86 um, by    Count
the units named on their pins
============================================  =====
cells without a unit name only (repeaters,    411
glue logic)
a feedthrough register                        222
a scheduler slice's own pin                   93
other scheduler registers                     70
the eligibility list                          13
other                                         7
============================================  =====

The feedthrough's middle segment ran from the west stage (held at the
ft_in pins, y 4 to 62 um) to the east stage (held at the ft_out pins, the
same heights), so its 258 bits crossed both slices at the height of the
south macro row; R8 had its east stage misplaced 290 um from its pins,
near the logic channel, and did not load the slices this way. The
router's extra passes moved the excess round the slice's corner and left
it at the channel's two corners.

2. Changes
==========

9f2933b makes three changes, each from the cause above or from an
earlier trial:

- The east stage's 258 inputs each pass two BUFx4 buffers held before
  global placement in the open area above the slices (x 283 to 291 um and
  343 to 354 um, heights 90 to 150 um in the registers' pin order), so the
  segment climbs west of the first slice and drops east of the second
  (Gorse-PAC Bus Plan, section 5).
- Where a north macro ends within 30 um of a south macro of the other
  height, a soft placement blockage covers the channel between their
  halos (three places, y 88.2 to 110.9 um). Global placement keeps out of
  them; repair and legalization may use them.
- The tree stage regroups the scan chains in 10 ps bands of clock arrival
  at FF, the trial of section 5 of the run record "Port cells, port clocks
  and the ECO round (R9, R10)".

The same three-pass global routing on the placed databases, before the
tree (2 threads each):

==========================  ==========  ==========
Figure, after three passes  R10 placed  R11 placed
==========================  ==========  ==========
Overflow, all layers        2,328       87
Overflow on M4              1,778       76
Overflow on M6              496         9
Worst 20 um column          735         17
==========================  ==========  ==========

3. Run R11
==========

R11 is a clean checkout of 9f2933b with a build folder that took R10's
synthesis (its inputs are unchanged), on 12 threads.

===========================  ===============  ===============
Figure                       R10              R11
===========================  ===============  ===============
Global placement, seconds    2,235            2,561
Cells after gpl              119,423          120,029
Setup at SS after gpl        -39.1 ps         -23.2 ps
Setup at SS placed           +2.5 ps, TNS 0   -4.2 ps, TNS -4.2 ps
Cells after the tree         133,038          132,750
Setup at SS after the tree   -4.1 ps          -17.8 ps, TNS -94.8 ps
Hold after the tree          +5.0 ps          +6.5 ps
Hold buffers in the tree     4,562            4,483
stage
Port registers, worst        41.9 ps (ft)     39.6 ps (ft)
offset from the mean
===========================  ===============  ===============

R11's seven worst paths after the tree run from the completion ingest's
initialization gate (``u_cpl_ingest.u_init_gate``) into the address pins
of ``u_cpl_ingest.g_bank[2]``, up to -17.8 ps; the next are the request
queue's backlog bits at +3.3 ps.

The same three-pass global routing on R11's tree database left 77 units
of overflow (R10's: 2,067). 658 nets crossed x = 300 um below the slice's
top edge (R10: 816), none of them with a feedthrough register or a
waypoint on it.

R11's global-route stage then needed all 50 extra passes (about 65 min)
and left 25 units of overflow on 1,622,902 um of wire (R10: 74 on
1,694,339 um). Its congestion report places 22 of its 23 units in two
GCells, at the same two corners as R10's: 14 in the GCell at x 279.87 um,
y 112.86 um, inside the south-east corner of ``g_bank[3]`` (horizontal:
capacity 7, usage 20; vertical: 1 more), and 8 in the GCell at x 293.55
um, y 85.50 um, inside the north-west corner of ``g_slice[0]`` (vertical:
capacity 10, usage 17; horizontal: 1 more). In a global routing of R11's
tree database with eight extra passes, 78 nets had guides in the first
corner, most of them the eligibility list's: its entry registers and their multiplexers stand on both sides of the
corner, below the descriptor row at y 104 to 110 um and beside
``g_bank[3]``'s east side at y 113 to 125 um, and their nets turn round
the corner. The soft blockage covered only the channel between the
halos (y 88.2 to 110.9 um). R11 was not routed in detail.

d23ff30 extends each channel blockage 15 um past the corners along the
macros' sides (y 73.2 to 125.9 um), and run R12 repeats the flow from the
floorplan with it.

Run R12 (clean checkout of d23ff30, R11's synthesis) placed at -3.2 ps
(TNS -5.5 ps) but ended the tree stage at -118.2 ps (TNS -666.5 ps), on
20 paths from ``u_wfq_sched.s1_valid_reg`` into the write data of
``u_req_queue.g_bank[2]`` and ``[3]``, whose logic the longer blockage
had pushed away from the macros. The three-pass global routing of its
placed database left 301 units (R11's: 87), and its global-route stage
was still in its 15th extra pass after 845 s. R12 was stopped, and the
reach was set back to 0 in 306a208.

4. The cause in the two corners
===============================

The first waypoints of R11 stood in the gap between ``g_bank[3]`` and
``g_slice[0]`` at 90 to 150 um, so each bit climbed from its pin height
(4 to 62 um) to its waypoint inside that gap, 9 um wide between the
halos, and passed between the two corners on the way; the eight-pass
routing of R11's tree database had waypoint nets among the nets of the
first corner. Two changes followed:

- 306a208 moves the first waypoint column below the descriptor row,
  west of the slices (x 268 to 280 um, heights 88.5 to 110 um), and
  spreads the second (x 343 to 354 um) over 88.5 to 140 um, so the bits
  climb in the open channel west of the gap and cross the gap level.
- e3c26c9 withholds 10% of M6 and M7 in global routing instead of 25%.
  Over the macros M1 to M4 are blocked, so M6 is the only horizontal
  layer and M5 and M7 the only vertical ones there, and neither M6 nor
  M7 carries a cell pin. A global routing of R11's tree database with
  these settings and the other layers at 25% met capacity after four
  extra passes (1 min 37 s on two threads, 1,463,769 um, without the
  stage's timing-driven layer assignment).

5. R11b: R11's tree database with the new adjustments
=====================================================

R11b is R11's global-route stage run again on R11's tree database
(9f2933b) with e3c26c9's adjustments alone changed, on 12 threads. Its
stages up to the tree are therefore those of 9f2933b, with the first
waypoints in the gap.

The global routing met capacity after five extra passes (9 min 33 s)
with 1,455,635 um of wire, less than R8's 1,491,081 um, and the stage
ended in 1,328 s:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1168274        483061           41.35%             0 /  0 /  0
   M3             1564193        606722           38.79%             0 /  0 /  0
   M4             1208725        375878           31.10%             0 /  0 /  0
   M5             1302041        219373           16.85%             0 /  0 /  0
   M6             1323049        349781           26.44%             0 /  0 /  0
   M7             1154868         50512            4.37%             0 /  0 /  0
   Total          7721150       2085327           27.01%             0 /  0 /  0

Design repair found 29 slew violations (R8: 347) and inserted 62 buffers.
Setup repair on global-route parasitics took the worst 20% of 1,557
failing endpoints from -101.5 ps to met, and hold repair took 462
endpoints from -7.7 ps to +10.0 ps with 409 buffers. After the final
incremental routing:

===============================  ================================
Figure, R11b global route        Value
===============================  ================================
Cells                            133,243
Utilization                      58.2%
Setup at SS                      0.0 ps, TNS 0
Hold                             +8.0 ps
Overflow                         none
Port registers, worst offset     58.4 ps (ft), 31.8 (cpl), 27.7
from the mean clock arrival      (gnt), 24.9 (req), 2.6 (ahb)
===============================  ================================

The feedthrough's port registers spread from 392.2 to 482.8 ps with
global-route parasitics, against 420.0 to 497.9 ps after the tree; the
sign-off command's limit is 60.25 ps, and the ECO round rebalances the
port registers on the routed block. R11b has not been routed in detail.

6. Run R13
==========

R13 is a clean checkout of 306a208 with R11's synthesis, which took
e3c26c9 (a change to the global-routing settings alone) before its
global-route stage began, on 12 threads.

Its global placement took 1,905 s, and check_floorplan.tcl and
``signoff run --early`` (4 checks) pass on it. Its global routing met
capacity after nine extra passes (13 min 01 s) with 1,509,791 um. Setup
repair then took the worst fifth of 1,475 failing endpoints from -143.5 ps
to -0.02 ps, but after hold repair, legalization and incremental routing
two paths into the descriptors' write data stood at -241.2 ps
(``u_req_queue.g_rmw[1].g_word[0].u_gate`` to ``g_bank[1]``) and -132.1 ps
(``rmw_held[2]`` to ``g_bank[2]``):

==============================  ===================  ===================
Figure                          R11b                 R13
==============================  ===================  ===================
Setup at SS placed              -4.2 ps (R11)        -6.5 ps, TNS -13.0
Setup at SS after the tree      -17.8 ps (R11)       -116.8 ps, TNS -1,817
Hold buffers in the tree stage  4,483 (R11)          5,472
Extra global-route passes       5                    9
Wire after global routing       1,455,635 um         1,509,791 um
Cells after global routing      133,243              134,732
Setup at SS, global route       0.0 ps, TNS 0        -241.2 ps, TNS -426.8
Hold, global route              +8.0 ps              +8.8 ps
Port registers, worst offset    58.4 ps (ft)         36.5 ps (ft)
==============================  ===================  ===================

With both layouts free of overflow once M6 and M7 keep 90% of their
capacity, R11's waypoint columns gave the better placement, and 9944a53
puts them back. Up to the tree stage the flow at 9944a53 takes the same
columns, blockages and settings as 9f2933b, and CI's clean checkout of
859303b (eight threads) gave a global placement report and worst paths
equal to R11's; the later stages were not rerun. R11b's database is the one to route; R13 is not routed.

7. Not run
==========

No run of this record has been routed in detail, and no sign-off command
ran on any of them.
