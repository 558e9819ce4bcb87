.. ----------------------------------------------------------------------
.. 2026-12-26-routed-revision.rst    Run R16: the revision routed, ECO round, sign-off
.. ----------------------------------------------------------------------

======================================================================
The revision routed and signed off (R16)
======================================================================

R16 takes R15's global-route database of the revision (RTL 056b57a) through
detailed routing, fill, the ECO round, GDS, the views and the sign-off
command. It ran in the build of R15 on this machine, alone on it during
detailed routing.

1. Detailed routing
===================

``make route THREADS=12`` started from R15's global-route database, with
jemalloc and the stock first passes in clips of 7 GCells. It ended with no
violation after eight passes, in 5,048 s (1 h 24 min), against R8's 4 h 45
min for the previous freeze on the same schedule. The figures below are the
router's own (elapsed and CPU time, violations after the pass) and the
process's peak resident memory.

=====  =====  =======  ==========  ==========  ==========  ==========
Pass   Clip   Ripup    Elapsed     CPU         Violations  Peak
=====  =====  =======  ==========  ==========  ==========  ==========
0      7      all      26 min      4.97 h      51,911      41.7 GB
1      7      all      34 min      6.43 h      8,953       42.5 GB
3      7      markers  17 min      3.17 h      326         42.5 GB
4      7      markers  2 min 30 s  0.38 h      11          42.5 GB
5      7      markers  4 s         0.00 h      1           42.5 GB
6      7      markers  0 s         0.00 h      1           42.5 GB
7      7      markers  31 s        0.09 h      0           42.5 GB
=====  =====  =======  ==========  ==========  ==========  ==========

Pin access took 2 min 48 s and track assignment 30 s. The routed block has
1,180,105 um of wire (M2 216,840, M3 357,513, M4 278,291, M5 110,424, M6
195,918, M7 21,116) and 1,628,456 vias. The router's own peak was 43.5 GB
and the machine's use peaked at 45.0 GB of 47.2 GB, with two bench runs
of two threads beside it. A 32 GB swap file was switched on as a guard
before the route (development only, no committed file makes one); at most
1.4 MB of it was used. The headroom at this peak is not safe for a
release run on a machine of this size, and the pass schedule is unchanged
from R8.

2. Sign-off before the ECO round
================================

The finished block was written as the final one (``make eco ECO_ROUNDS=0``,
``make gds``) in a second build, and ``signoff run --record -j 6`` judged
it on the checkout of ef437b5 (3,600 s). Verdict SIGNOFF FAIL, with 20
checks passed. The failures and what was done about each:

=================  ==================================================  ==========================================
Check              Result                                              Action
=================  ==================================================  ==========================================
crossings          ``reset/hresetn``: the entry for ``hresetn`` into    entry removed (5cd7010): the func SDC
                   the AHB half's one-stage synchronizer needs two      times ``hresetn`` as an ``hclk`` input,
                   stages under the reset scheme                        which the check takes as synchronous
slack, recovery    -496.9 ps at SS, ``hresetn`` into                    own bound of the input budget plus one
                   ``u_bridge_reset_sync``: the path starts at its      clk period, 2,455 ps (8a942f0)
                   1,250 ps input delay against the one clk period
                   crossing bound
slack, setup       -3.9 ps at SS, 4 of 39,387 endpoints, TNS -11.5 ps   ECO round
slack, hold        -5.2 ps at FF, 5 endpoints into a scheduler          ECO round
                   slice's ``wd_in``
electrical         48 pins over the 320 ps slew limit at SS (worst      ECO round
                   1.354 ns, an INVx1 at x = 121 um driving six
                   loads up to x = 390 um); 79 fF against 46 fF on
                   the same driver in shift mode
gatesim            ``calendar,wrap`` fails on both netlists, as it      pending rows
                   fails on the RTL
clocks, slack,     pending rows of R8 with nothing failing under them   rows removed
electrical         (port skew, clock slew, output setup, port
                   buffers)
=================  ==================================================  ==========================================

The clock checks passed at every corner: port registers within 43.8 ps of
the mean at SS against 60.25 ps, clock slew 32.1 ps at TT against 60 ps.
Static IR drop was 1.58% (VSS) and 1.06% (VDD), power 111.4 mW on
``workload`` at TT, and drc, lvs, routing, equiv, rtl, placement, macros,
grid, power, parasitics, corners, sdc, constrained, exceptions and goals
passed.

3. ECO round
============

The round reads the finished block with its extracted parasitics
(``make eco``, C library allocator). Its edits were the same in each
attempt: repair_design inserted 11 buffers on 8 nets, setup repair resized
187 cells (180 of them to a faster Vt) on the 217 endpoints that its own
timing found failing, and hold repair inserted 214 buffers. About 137,700
cells were held in place.

=======  ========  =====================================================
Attempt  Threads   Outcome
=======  ========  =====================================================
1        8         first pass in clips of 14 GCells stopped after 21
                   min at DRT-1231 on ``u_wfq_sched.g_rab[0].fields[26]_reg/D``;
                   the retry could not read the pin from the error, which
                   carries only its code (fixed in 8a942f0)
2        8         stopped at the same pin; the retry cleared the
                   register's five nets and routed what was still
                   unrouted, and its first pass ended with 6,782
                   violations and 240 broken nets (DRT-0206)
3        12        the register's nets cleared up front, 761 nets
                   rerouted: 3,985 violations after the first pass,
                   696, 9 and 0 after the marker passes (peak 46.4 GB,
                   5 GB of it in the guard swap); then the final
                   placement check failed on the one-site padding of the
                   new cells (3,778 held neighbours, DPL-0033) before the
                   database was written
4        12        as 3, with the padding taken off after legalization
                   (b915f30): 0 violations after six passes, final
                   database written, 4,149 s for the stage
=======  ========  =====================================================

A retry now clears every net the round was routing (dbd319d). The fourth
attempt's route took pin access 4 min 57 s, its first pass in clips of 14
GCells 17 min 47 s (3,985 violations, 33.5 GB peak), the first marker
pass 30 min 51 s (696) and the next two 3 min 33 s (9, then 0). Under the
C library's allocator the round kept 27.5 GB resident after its first
pass and peaked at 47.6 GB by the router's count (46.5 GB by
``/proc``), with up to 6 GB in the guard swap while CI ran beside it.

The final block has 138,145 cells (18,524 um2, 58.5%, SLVT 1.6%). The
flow's own timing of it on its extracted wires, at SS for setup and FF
for hold:

.. code-block:: text

    setup  +3.7 ps, TNS 0
    hold   -7.1 ps  u_delay_filter.g_hist_word[2].slice_near[15]_reg
                    -> u_delay_filter.u_slice.u_macro/wd_in[79]
    slew   1,357.7 ps at _192494_/B against 320 ps, on the net of the
           INVx1 _157231_ behind test_mode; 21 pins over in all

The ECO round's repair_design buffered eight nets and left the test_mode
nets, which the flow's constraints hold at 0 by case analysis, so that the
repair takes them as constant; the sign-off command judges their slew in
both modes. 277c21b lifts that case analysis for repair_design in the
place, global-route and ECO stages; it has not yet run.

4. Views and own scripts
========================

``make views`` wrote the hand-off views from the final block in six
sessions, one corner each (28 to 207 s), and ``make check-views`` read them
back and passed: the LEF and the GDS agree on 393.12 x 157.14 um and 812
pins, the timing models give the block's port arcs at SS, TT and FF to 0.0
ps (66 figures), all 18,711 clock pins are reached in both modes, and the
stand-alone func SDC gives setup +3.7 ps and hold +25.5 ps at SS.

``make own-checks`` on the final block: cells (SLVT 2.3% of 138,145),
floorplan, scan shift (17 chains, 18,686 scan flops, longest 1,163) and
the four-state reset check pass. ``bus_plan.py`` fails 11 of 58 items, as
before the ECO round: the west feedthrough stage counts 257 registers
against the plan's 258, the ``ft_mid`` segment does not reach
``u_feedthrough.east_valid_reg``, and nine layer items, most of them the
467 ``ft_mid`` nets that run partly below M4.

5. Sign-off of the final block
==============================

``signoff run --record -j 8`` judged the final block on the checkout of
b915f30 (the flow that made it) with the pending list of 277c21b, in
3,747 s beside the views and the own scripts. Verdict SIGNOFF OPEN: 22
checks passed and every miss stood on the pending list.

=====================  ====================  ====================
Figure                 Before the ECO round  Final block
=====================  ====================  ====================
Setup, func, SS        -3.9 ps (4 paths)     +3.7 ps
Hold, FF               -5.2 ps (5 paths)     -7.1 ps (1 path)
Recovery, SS           -496.9 ps             +756.0 ps
Slew pins over, SS     48                    21
Port clock skew, SS    43.8 ps               39.9 ps
Clock slew, TT         32.1 ps               32.1 ps
crossings              fail                  pass
=====================  ====================  ====================

The open checks are bench, gatesim, coverage and mutants (the run
``calendar,wrap,push_order,grant_bursts``), slack (the hold miss into
``u_delay_filter.u_slice.u_macro/wd_in[79]``) and electrical (the nets
behind ``test_mode``). drc, lvs, routing, equiv, rtl, crossings, clocks,
ir (1.58% and 1.06%), power (111.4 mW), sdc, constrained, exceptions and
the rest passed.

6. ECO round with the test ports' case analysis lifted
======================================================

The round ran once more on R16's finished block with 277c21b, in a copy
of the build with the stage stamps renewed by hand (``make eco
THREADS=12`` on the checkout of 02931b9, 4,684 s, beside R17's first
stages). repair_design found 10 slew violations (8 before) and inserted
16 buffers on 10 nets; setup repair resized 187 cells and hold repair
inserted 214 buffers, as before, and the route ended with no violation
after six passes (45.7 GB peak). The flow's own timing of that block:
setup -4.7 ps, TNS -4.7 ps, hold -4.9 ps. The sign-off command did not
judge it, since R17 lays out the RTL that follows.

7. Not run
==========

The mutants and coverage checks cannot judge the revision while its
failing bench run stands. The route stage's
and the ECO round's peaks (43.5 and 47.6 GB) leave no safe headroom on a
machine of 47.2 GB without the guard swap.
