.. ----------------------------------------------------------------------
.. 2026-12-26-refill-ring.rst    Run R17: the refill ring and the write-back bound laid out
.. ----------------------------------------------------------------------

======================================================================
The refill ring and the write-back bound laid out (R17)
======================================================================

R17 lays out the RTL of 8710f6d from synthesis to the sign-off command. It
differs from R16's RTL (056b57a) in two units. The scheduler's six refills
in flight form a ring in pop order, so refills reach the former in the
calendar's order (bench ``push_order``: 1,040 of 2,816 grants out of order
before, none after, largest lead 0 units). The completion ingest's
write-back buffer has eight entries and launches no completion while it
holds five or more, which bounds it at seven (bench ``grant_bursts``: 58
overflows and 158 of 2,689 completions counted stale before, 0 after). The
flow is that of a574a61, which runs the repair of the test ports' nets
(277c21b) in placement, global routing and the ECO round for the first time
from a fresh start.

``make grt THREADS=12`` ran on a checkout of 8710f6d (flow unchanged up to
a574a61) beside the second ECO round of R16 on twelve threads, and ``make
route THREADS=12`` beside a CI run on eight threads at lower priority.

1. Synthesis to global route
============================

======================  ==========  =========  =========  =========  ==========  =========
Stage                   Cells       Setup      TNS        Hold       Util.       Time
======================  ==========  =========  =========  =========  ==========  =========
synthesis               135,067                                                  273 s
floorplan               125,942     +103.8     0          -28.4      53.2%       25 s
global placement        128,807     -274.3     -154.8 ns  +12.3      56.3%       2,291 s
placement               128,831     -28.8      -29.6 ps   +12.3      56.4%       345 s
clock tree              141,650     -141.8     -403.3 ps  +5.2       not kept    944 s
global route            142,132     +0.7       0          +6.3       59.1%       1,278 s
======================  ==========  =========  =========  =========  ==========  =========

Slacks are the flow's own, in ps, at SS for setup and FF for hold; before
the tree with ideal clocks. R15 (RTL 056b57a) had 133,324 cells at
synthesis, -218.3 ps after global placement, +0.3 ps placed, -29.1 ps after
the tree and +0.5 ps at global route with 137,911 cells.

The placed block's worst path ran 38 cells from ``u_wfq_sched.ph_busy_reg``
into ``u_wfq_sched.fits_q_reg`` (-28.8 ps), the scheduler's registered test
that every backlogged sender fits in the list, a 12-bit sum of the list,
refill, park, stage, calendar and push-queue counts; it was the 15th worst
path of R15's placement (+4.7 ps). After the tree, the worst paths ran into
the write data of the descriptor SRAMs of banks 1 and 2 (-141.8 ps from
``u_req_queue.rmw_held[2]_reg``): the tree stage's hold repair (5,514
buffers) had put ten hold buffers on the shared part of such a path. Global
routing then ended without overflow after nine extra passes (1,517,860 um),
and its setup repair removed 28 buffers, resized 802 cells and met setup
(+0.7 ps after legalization); hold repair inserted 363 buffers. The port
registers lay within 42.4 ps of their interface's mean at global route
(ft), against 60.25 ps.

2. Detailed routing
===================

``make route THREADS=12`` from the global-route database ended with no
violation after eight passes in 6,674 s (1 h 51 min, with CI beside it),
against R16's 5,048 s alone on the machine.

=====  =====  =======  ============  ==========  ==========
Pass   Clip   Ripup    Elapsed       CPU         Violations
=====  =====  =======  ============  ==========  ==========
0      7      all      32 min 32 s   6.19 h      55,910
1      7      all      45 min 54 s   8.71 h      9,968
3      7      markers  22 min 12 s   4.12 h      478
4      7      markers  5 min 0 s     0.66 h      11
5      7      markers  3 s           0.00 h      3
6      7      markers  0 s           0.00 h      3
7      7      markers  45 s          0.12 h      0
=====  =====  =======  ============  ==========  ==========

The figures are the router's (elapsed and CPU time of each pass, and the
violations after it as the stage counts them).

Pin access took 3 min 22 s. The routed block has 1,269,136 um of wire (M2
215,028, M3 374,731, M4 278,005, M5 133,166, M6 227,493, M7 40,710) and
1,695,122 vias; the router's peak was 43.3 GB (R16: 1,180,105 um,
1,628,456 vias, 43.5 GB).

3. ECO round
============

``make eco THREADS=12`` (C library allocator, guard swap on) read the
finished block with its extracted parasitics. repair_design, with the test
ports' case analysis lifted (277c21b), found 18 slew violations and
inserted 11 buffers on 18 nets; setup repair worked on 35 of the 177
endpoints its timing found failing and resized 64 cells (58 to a faster
Vt); hold repair inserted 210 buffers. 142,071 cells were held in place and
the wires of 421 nets were removed for rerouting.

=======  ==================================================================
Attempt  Outcome
=======  ==================================================================
1        first pass in clips of 14 GCells: 4,055 violations after 19 min
         53 s (34.2 GB peak); the first marker pass stopped 15 min in at
         DRT-1231 on ``u_wfq_sched.u_elig_list.entry_payload[31][118]_reg/SE``
         (47.2 GB by the router's count); the retry cleared 649 nets
2        first pass: 6,362 violations (46.6 GB peak); the first marker pass
         stopped at DRT-1231 on ``u_wfq_sched.g_park[0].g_start[0].q[3]_reg/SE``;
         the retry cleared 654 nets
3        running when the work of 99154b1 was landed; stopped with it
4        ``make eco THREADS=8`` on 99154b1, both registers cleared up
         front: the same repairs, the wires of 431 nets removed; first
         pass 4,096 violations (31.3 GB peak), 0 after seven passes
         (44.7 GB peak, up to 15 GB of it in the guard swap beside four
         bench builds); 7,758 s in all
=======  ==================================================================

The fourth attempt cleared both registers with the one that stopped
R16's round (flow/gorse_pac/eco.tcl) and routed without a stop. Why a
scan-enable pin loses its access points only in a marker pass, after the
first pass routed it, has not been traced. The round's own timing on the
final block gives setup -57.9 ps (TNS -268.6 ps) and hold +8.0 ps.

4. Sign-off
===========

``make gds THREADS=6`` and ``signoff run signoff/gorse_pac.toml -j 6``
(signoff 1.6d, without ``--record``, 5,407 s) judged the final block:
SIGNOFF FAIL, with 22 checks passed. The checks that did not pass are
listed below.

============  ======  ===============================================================
Check         Result  Cause
============  ======  ===============================================================
slack         FAIL    setup -57.9 ps at SS on 18 of 39,794 endpoints (TNS -268.6
                      ps), ``u_req_queue.rmw_held[1]_reg/QN`` into the write data of
                      the descriptor bank 1 macro (``wd_in[46]``); hold met, so the
                      pending hold row has nothing under it
electrical    FAIL    slew over 320 ps on 92 pins at SS (78 at TT, 76 at FF), in
                      both modes: 0.99 ns on the single TIEHIx1 net that sets the
                      four reset synchronizers, and up to 495 ps on the 80 loads of
                      the placement buffer ``place30051``; the capacitance row has
                      nothing under it
record        FAIL    the figures differ from the recorded R16 ones (setup slack,
                      synthesis cells 125,940, wire 1,269,900 um, excepted endpoints)
bench         OPEN    ``calendar,wrap,push_order,grant_bursts`` on its rate bars, as
                      listed; coverage, mutants and gatesim open on the same run
============  ======  ===============================================================

The round's own report shows the slew misses too (92 pins), while the
grt stage reported 5, all on the tie net: the 80-load net stayed under
the limit on global-route parasitics and went over it once routed.
df16538 gives every tie load a cell of its own and keeps a 20% slew and
load margin in the global-route repair; the next run carries both. The
setup miss lies on a macro write-data path behind hold buffers, where the
tree stage of R17 already stood at -141.8 ps.

5. Not run
==========

The views and the own scripts have not run on R17's final block, since the
revision after it replaces its RTL.
