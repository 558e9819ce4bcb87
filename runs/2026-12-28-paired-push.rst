.. ----------------------------------------------------------------------
.. 2026-12-28-paired-push.rst    Run R22: paired pushes at equal stamps
.. ----------------------------------------------------------------------

======================================================================
Paired pushes at equal stamps (R22)
======================================================================

With 128 senders of both scheduler banks at one weight, the grant rate fell
below one grant every two cycles while restamps landed beyond the current
calendar slot. efbd8ca lets an entry of the push queue with the head's
stamp pass the head as a pair. R22 lays out the RTL of efbd8ca from a
clean checkout of that commit.

1. Equal stamps in the push queue
=================================

Senders at one weight that were stamped from one V keep sharing finish
times, so most front entries of the push queue carry the head's stamp. An
entry could start ahead of the head only when no entry ahead of it had its
stamp, which keeps equal stamps in push order for the tie marks. While the
head waited for its slice bank, the other bank's pushes waited behind it
and that bank idled. The queue then reached its limit, and the serve test
(``push_count_next <= PUSH_DEPTH - 6``) refused serves.

The bench test ``shared_weight`` draws 64 senders of each bank in a random
order, writes one weight from 16,384 to 65,535 to all of them, answers
every grant 40 to 200 cycles after its transfer, queues one request of 40
one-unit pulls per sender with the grants held, and counts grants over
2,400 cycles. Ordering the senders by bank in turns hides the miss, since
the push queue's banks then alternate.

An entry with the head's stamp now goes as a pair. It becomes the slot
head and writes the head's sender as its link, and the link that it found
is kept for the head. The head then writes its slice row with that link
and without a calendar access, and a pop of the head waits for the write.
The slot holds the two as a landing in push order would have left them.
Only one pair is pending at a time, and while it is pending only the head
goes (assertion ``pair_head``; ``pair_pop`` checks that no pop reads the
pending row).

An arbitration in which a pop yields its bank to the push head while the
queue holds six or more entries was tried on the bench first. It reached
the bar in 15 of 16 seeds, but took seed 327 of ``far_restamps`` from
1,190 to 1,152 grants, and was left out.

2. Bench figures
================

Each figure comes from the bench built as ``tests/test_order_skew.py``
builds it.

====================================  ===============  ===============
Run                                   55f19f1          efbd8ca
====================================  ===============  ===============
``shared_weight``, seeds 1 to 400     396 short        0 short
                                      (1,121 to 1,198)  (1,199 to 1,200)
``shared_weight``, weight 35,344      1,152            1,200
``shared_weight``, LIST_DEPTH 64,     4 short          0 short
seeds 1 to 4
``far_restamps``, seeds 1 to 400      1 short (327)    1 short (327:
                                                       1,190 grants)
====================================  ===============  ===============

``tests/test_shared_weight.py`` runs seeds 1 to 16, weight 35,344 and
seeds 1 to 4 with a 64-entry list, and all 21 cases fail on 55f19f1. On
efbd8ca ``make test`` gives 157 passed and 6 expected failures. Beside it,
700 further runs of the bench on efbd8ca (``far_restamps`` seeds 1 to 400,
60 seeds of ``tie_drain``, 200 settings of ``park_ties`` and 40 seeds of
``one_pull_draws``) all pass apart from seed 327 of ``far_restamps``, and no
assertion fired.

3. R22 to detailed routing
==========================

R22 was made from a clean checkout of efbd8ca with ``make grt THREADS=8``
and ``make route THREADS=12``.

======================  ==========  =========  ===========  =========  ==========  =========
Stage                   Cells       Setup      TNS          Hold       Util.       Time
======================  ==========  =========  ===========  =========  ==========  =========
synthesis               137,080                                                    116 s
floorplan               137,062     +53.3      0            -28.4      55.7%       10 s
global placement        140,621     -245.4     -527.6 ns    +12.3      59.0%       1,129 s
placement               140,716     -30.2      -3.7 ns      +12.3      59.1%       496 s
clock tree              152,967     -49.6      -3.9 ns      +3.8       61.7%       678 s
global route            153,622     -9.3       -71.3 ps     +4.6       61.8%       777 s
detailed route          153,622     -31.0      -2.95 ns     -1.3       61.8%       5,661 s
======================  ==========  =========  ===========  =========  ==========  =========

Slacks are the flow's own, in ps, at SS for setup and FF for hold. The
routed figures are those of the final block written from the routed one
without repairs (``make eco ECO_ROUNDS=0``), on its extracted wires. The
placement's worst paths run from ``pk_idx`` into the list insert's payload registers
(-30.2 ps), where R21 placed at -93.5 ps with the fit test's sum worst.
The clock tree stage inserted 7,765 hold buffers. Global routing ended
without overflow (1,652,236 um). Detailed routing ended with no violation
after nine passes (60,743 after the first), 1,377,302 um and 1,876,508
vias, 44.9 GB peak.

Before this run, a synthesis with the Yosys default ABC script for a
delay target (``abc -D``) in place of the area script was taken to global
placement beside it: ABC reported 1,202.5 ps against 14,225.8 ps, and the
netlist was smaller, but global placement gave -559.0 ps and TNS
-1,430.0 ns against -245.4 ps and -527.6 ns, so the area script stays.

4. ECO round
============

``make eco THREADS=12`` ran one round on the routed block, with the setup
margin of 20 ps and the grouping of slow clock-leaf pins of this revision's
flow. It moved one clock leaf for the port clocks, split the 15 pins of the
weight-start gate's two leaves onto three buffers, buffered 2 slew nets,
resized 1,178 cells for setup (1,092 of them to a faster Vt, 86 up), swapped
pins on 46, cloned 2 and inserted 162 hold buffers. The setup repair ended
at +14.2 ps on 42 endpoints below its margin. Its first line gave -65.1 ps
where the routed block gives -31.0 ps, and the repairs ran under the
warning that no parasitics were estimated (EST-0027), so they were not
decided on the routed wires. This has not been traced.

Rerouting the 3,128 nets that the edits touched stopped twice at a scan
enable pin without an access point (DRT-1231, ``u_wfq_sched.occ[49]_reg/SE``
and ``u_wfq_sched.g_ph[2].q[75]_reg/SE``). The third attempt rerouted all
3,526 nets and ended after 65 passes with 3,699 violations, the same
number since its fifth pass: 1,617 shorts, 832 metal spacing, 824
end-of-line keep-out, 248 cut spacing and 178 others. 637 of the markers
name VDD or VSS, many of them beside clock nets near the west edge
(``u_feedthrough.g_slice[2].u_west_gate.gclk``, the completion ingest's
clock nets). On its wires the flow's timing gave setup -57.4 ps (TNS
-8.7 ns) and hold -3.3 ps. The round took 8,050 s with a peak of 46.2 GB
in 32 GB of swap.

That final block is not signed off. The sign-off command was run on the
routed block written without repairs (``make eco ECO_ROUNDS=0``), which
has no routing violation.

5. Sign-off of the routed block
===============================

``signoff run signoff/gorse_pac.toml -j 12 --record`` (signoff 1.6d, about 3,000 s)
judged the block written without repairs, from a checkout of 57259d8 whose
bench runs include ``slot_gap``. SIGNOFF FAIL, with 21 checks passed
(lock, size, structure, design, equiv, crossings, lvs, drc, placement,
parasitics, corners, rtl, grid, power, exceptions, sdc, constrained,
macros, ir, routing and goals).

============  ======  ===============================================================
Check         Result  Cause
============  ======  ===============================================================
slack         FAIL    setup -31.0 ps at SS in func on 303 of 41,102 endpoints
                      (2,954 ps in all), ``u_pacer.pull_read[0]_reg`` into
                      ``u_pacer.term_tokens[12]_reg``; hold -1.3 ps at FF on 4
                      endpoints in both modes (2.7 ps in all),
                      ``u_delay_filter.g_hist_word[1].slice_near[7]_reg`` into
                      ``u_delay_filter.s3_slice[39]_reg``
electrical    FAIL    slew over 320 ps at SS on 6 pins in both modes, worst
                      353.9 ps at ``_206724_/A2``
clocks        OPEN    clock slew 75.8 ps at TT on 2 of 19,533 pins of the
                      weight-start gate's leaf (``u_wfq_sched.wt_bank_reg``)
bench         OPEN    ``calendar,wrap,push_order,grant_bursts`` on its listed
                      rate bars (2.846 cycles a grant, push bursts of 1,103 and
                      1,104 cycles); the other eleven runs pass
gatesim       OPEN    the same run on the synthesized and final netlists
coverage,     OPEN    not judged while that run fails
mutants
============  ======  ===============================================================

Passed figures: port clock skew 46.2 ps at SS, static IR drop 1.57%,
workload power 115.2 mW at TT, 0 DRC violations, LVS clean. The hold and
slew misses had no pending row at the run and failed; they are listed
since, and the setup and clock-slew rows now give this run's figures. The
command has not been run again with the new rows.

The views of this block were written by ``make views`` (one corner a
session) and ``scripts/check_views.py`` passed on them. The own scripts
on it: cells (SLVT 4.0% of 153,622 cells), floorplan, scan shift (17
chains, 19,526 scan flops, longest 1,215) and xcheck pass; ``bus_plan.py``
fails 7 of 58 items, all layer items (415 of ``ft_mid``'s nets partly below
M4, up to 148.8 um). ``check_floorplan.tcl`` and ``signoff run --early``
(5 passed) pass on the globally placed database.

6. Not run
==========

No ECO round reached a block without routing violations, so setup, hold
and the slew misses were not repaired. The cause of the round's stuck
shorts and of its repair timing on wire-load estimates has not been traced.
