.. ----------------------------------------------------------------------
.. 2026-12-26-revision.rst    Revision 056b57a, runs R14 and R15: order, rates, gate enables
.. ----------------------------------------------------------------------

======================================================================
Scheduler order and rates, clock-gate enables and hresetn (R14, R15)
======================================================================

The revision frozen at 056b57a mends the scheduler's order and grant rate,
the request rate of one-pull messages, the clock-gate enables that took the
asynchronously asserted core reset, and the timing of ``hresetn``. This
record gives the bench figures before and after, what the gate-enable check
found, and the placement runs made on this machine: the previous freeze
again as a baseline, the gate-enable commit alone, R14, an earlier state of
the revision (b5129fc) through global routing, and R15, the revision
itself.

1. Bench figures
================

Each figure below comes from a test that the top-level testbench gained for
it, run on the RTL of 908dfe5 (the previous freeze d35f0a3 with its layout
changes) and on 056b57a.

=======================================  ===================  ======================  ===================
Test (bench run)                         Bar                  908dfe5                 056b57a
=======================================  ===================  ======================  ===================
``starve`` (``senders1024,starve``)      one slot width       100 of 1,695 grants     none out of order
                                                              out of order, lead
                                                              17,408 units
``handover`` (``core_reset,handover``)   exact order at 16    310 of 3,811 grants     none out of order
                                         senders              out of order
``tie`` (LIST_DEPTH 64, pytest)          stamp order on ties  54 of 793 grants        none out of order
``bank_rate``, both banks                2.0 cycles a grant   3.000                   2.000
``bank_rate``, one bank                  2.0 cycles a grant   3.000                   2.000
``one_pull``, requests and grants in     at least 2,996       2,678 and 2,677         3,000 and 2,997
6,000 cycles
``calendar``, one-bank phase             2.0 cycles a grant   2.98                    2.99, missed
``calendar``, calendar phase             2.0 cycles a grant   2.06 (not checked)      2.00
``calendar``, push bursts                one request in two   595 and 826 cycles for  1,105 and 1,104,
                                         cycles               192 activations         missed
=======================================  ===================  ======================  ===================

The handover test's drain first used weights of 5,000 to 5,250 and passed
b5129fc, which still served senders out of exact order once a pull moved a
finish time by more than a slot width (331 of 631 drain grants at weights
of 6,000 to 7,000, found by a sweep of a scratch copy of the bench). The
drain now spreads the weights over 6,000 to 7,000, and f107248 holds every
serve while the calendar drains into an uncrowded list.

The one-bank phase of ``calendar`` is missed by the architecture: each
grant reads the pushed sender's slice row (two senders share a row and the
macro has no write mask), writes it back, and reads the popped sender's
row, all in one single-port memory. ``bank_rate``'s one-bank phase reaches
2.000 because its restamps land in the current slot, where the pop takes
the pushed sender without a read.

2. Clock-gate enables
=====================

``scripts/check_gate_enables.tcl`` follows each gate's enable back to
flops through the RTL as Yosys reads it. On 908dfe5 it failed 119 of 394
gates:

.. code-block:: text

   gate: u_feedthrough.g_slice[0].u_east_gate.u_icg <- gorse_pac/rst_n
   gate: u_ahb_bridge.u_pending_gate.u_icg <- gorse_pac/hresetn
   GATES FAIL: 119 of 394 clock gates take an asynchronous reset in their enable

They were the east feedthrough gates, gates that open in reset (pass
counters, configuration registers, counters, backlog slices, the rate
hold) and gates fed by internal valid, ready and acknowledge signals
ANDed with the reset. The first mend took the reset of the pass counters'
gates from a flop, one edge late. The bench's ``core_reset`` run then
failed: after each one-cycle reset in test mode, where the pin reaches the
flops directly, ``cpl_ready`` rose one cycle after the release, because
the gated pass counter never saw the reset. The pass counters now run on
the free clock, and the other gated registers take the reset as
``!rst_n || reset_q``. The check then passed on 391 gates (394 on
056b57a), and it fails the nine east gates with the reset put back in their
enable (``tests/cases/gate_enable_reset.patch``).

3. hresetn
==========

The func constraints now give ``hresetn`` the AHB port's input delays
against ``hclk``. ``signoff run --early`` on the global placement of
f890e1f then failed one item of its sdc check:

.. code-block:: text

   fail input_delay/func: hresetn: no [[timing.port]] gives input_ns (the SDC has [0, 1.25] ns as written at SS)

The locked port entries cover the ``ahb_`` prefix alone. An entry in the
sign-off configuration gives ``hresetn`` the same 50% (715e828), and the
same run then passed lock, taps, sdc (21 of 21), constrained and
exceptions.

4. Placement
============

The machine was replaced before this work, and every build was made again
from committed files. Each run below is ``make`` from the floorplan on
eight threads.

=====================  ===========  =========  ==========  ==================  ============
Run                    RTL          Cells      gpl WNS     gpl TNS             place WNS
=====================  ===========  =========  ==========  ==================  ============
baseline               908dfe5      120,029    -23.2 ps    -1.4 ns             not run
gate enables           f890e1f      122,173    -315.9 ps   -88.8 ns            not run
R14                    b5129fc      122,462    -200.9 ps   -170.9 ns           -3.9 ps
R15                    056b57a      124,809    -218.3 ps   -307.1 ns           +0.3 ps
=====================  ===========  =========  ==========  ==================  ============

R14 went on through the tree stage and global routing. Its global routing
ran from the tree database with ``flow/run.sh grt``, since the checkout had
moved on to later RTL by then; the stage's scripts and settings were those
of b5129fc.

===========================  =============  =============  =============
Figure                       R14            R11b           R11
                             (b5129fc)      (d35f0a3)      (d35f0a3)
===========================  =============  =============  =============
Setup after the tree         -0.9 ps        as R11         -17.8 ps
Hold after the tree          +6.8 ps        as R11         +6.5 ps
Hold buffers                 4,756          as R11         4,483
Port registers from mean     38.5 ps        as R11         39.6 ps
Global-route overflow        none, 4 extra  none, 5 extra  25 units
                             passes         passes
Wire                         1,398,871 um   1,455,635 um   not kept
Setup after global route     -1.3 ps        0.0 ps         not run
                             (TNS -2.4 ps)
Hold after global route      +9.7 ps        +8.0 ps        not run
Cells                        135,126        133,243        132,750
Port registers from mean     48.5 ps        58.4 ps        not run
===========================  =============  =============  =============

Global routing took 6 min 6 s on eight threads. Its worst paths run from
the descriptor memory of request-queue bank 0 into the parks' landing
words (15 cells):

.. code-block:: text

    slack_ps  depth  startpoint                                         endpoint
        -1.3     15  u_req_queue.g_bank[0].u_desc.u_macro/clk           u_wfq_sched.g_park[0].g_land[0].q[5]_reg/D
        -1.2     15  u_req_queue.g_bank[0].u_desc.u_macro/clk           u_wfq_sched.g_park[1].g_land[0].q[5]_reg/D
         1.0     43  u_wfq_sched.g_fm[0].u_gate.u_icg/CLK               u_wfq_sched.pk_take_reg/D

The baseline repeats the cell count and setup figure of R11's global
placement (120,029 cells, -23.2 ps), so the flow gives the same result on
this machine. On f890e1f the worst paths ran from ``u_wfq_sched.wt_sender_q``
into the scheduler slices' addresses, 33 cells deep, through a first net of
36.6 fF: global placement had put those registers 50 um west of where the
baseline put them. With ideal wires the same path had 305 ps of slack
against 313 ps on 908dfe5, so the logic did not grow.

R14's logic did grow. With ideal wires at SS, 5,320 endpoints of b5129fc
have less than 200 ps of slack, against 64 on 908dfe5. Most are list
entries loaded from a park taken into the list: 3,981 paths from
``u_wfq_sched.pk_idx`` into ``u_elig_list.entry_payload`` and 702 into
``entry_key``, where the insert compare now also tests equal keys against
the park marks. The place stage's repair brought R14 to -3.9 ps (TNS -13.4
ps, hold +12.3 ps, 122,511 cells; R11: -4.2 ps), with these worst paths:

.. code-block:: text

    slack_ps  depth  startpoint                                         endpoint
        -3.9     26  u_wfq_sched.g_s1[6].u_gate.u_icg/CLK               u_wfq_sched.u_elig_list.entry_payload[0][108]_reg/D
        -2.7     27  u_wfq_sched.s1_link_reg/CLK                        u_wfq_sched.u_elig_list.entry_payload[21][78]_reg/D
        -2.3     36  u_wfq_sched.wt_busy_reg/CLK                        u_wfq_sched.fits_q_reg/D

5. Calendar phase and push bursts
=================================

The descriptor spread of 426fcbc slowed two phases of the ``calendar``
run. Built on the RTL of each commit with the present bench:

===========  ==============  ==============  =========================
RTL          calendar phase  one-bank phase  push bursts, cycles for
                                             192 activations
===========  ==============  ==============  =========================
908dfe5      2.059           2.984           595 and 826
a75f1dc      2.055           2.975           593 and 790
426fcbc      2.170           2.969           1,105 and 1,105
056b57a      2.000           2.986           1,105 and 1,104
===========  ==============  ==============  =========================

426fcbc started the descriptor bank's tie from the sender's two low bits,
and in the calendar phase the weight follows exactly those bits, so all 64
senders of weight 256, which take three quarters of the grants, drew their
first descriptor from bank 0. A trace of 3,000 cycles showed that bank with
879 scheduler reads and 435 of the 669 offset write-backs, and the
write-back scoreboard full in 913 cycles. ade3620 takes the tie's start
from a 7-bit LFSR that steps at each issue, and the phase gives 2.000.

In the push bursts every sender falls in scheduler bank 0. Each activation
takes a weight read and a calendar push of that bank's slice memory, and
since the faster heavy phase before the burst leaves the light senders'
stamps on the list's last key, each restamp goes through the calendar as a
push and a pop. Serves and activations alternate in a six-cycle pattern
(188 grants and 183 activations in 1,103 cycles), and the bank is busy in
920 of them. The bench now fails both bursts against one request every two
cycles, beside the one-bank phase.

6. R15
======

R15 is ``make grt THREADS=8`` on the checkout of 046988d (the RTL of
056b57a), run beside CI's own run of c3df243. Synthesis gave 122,492 cells
(31,040 um2), 18,693 registers and 394 clock gates. After global placement
the worst paths ran in the pacer, from ``pull_read[0]`` into ``id_read``
(24 cells, -218.3 ps), and from ``u_wfq_sched.ph_d`` into ``fits_q`` (39
cells, -190.0 ps). The place stage's repair met setup (+0.3 ps, TNS 0, hold
+12.3 ps, 124,839 cells):

.. code-block:: text

    slack_ps  depth  startpoint                                         endpoint
         0.3     35  u_wfq_sched.ph_d[14]_reg/CLK                       u_wfq_sched.g_slice[0].u_slice.u_macro/addr_in[7]
         1.1     29  u_wfq_sched.rf_valid[3]_reg/CLK                    u_wfq_sched.sb_pend[2][2]_reg/D
         1.5     28  u_wfq_sched.g_s1[6].u_gate.u_icg/CLK               u_wfq_sched.u_elig_list.entry_payload[17][106]_reg/D

The tree stage ended at -29.1 ps (TNS -583.7 ps) with hold +4.5 ps after
8,547 hold buffers, against R14's 4,756, and 137,536 cells; the port
registers lay within 38.3 ps of the mean clock arrival. Its worst paths:

.. code-block:: text

    slack_ps  depth  startpoint                                         endpoint
       -29.1     21  u_pacer.pull_read[0]_reg/CLK                       u_pacer.id_read[1]_reg/D
       -21.8      7  gnt_ready                                          gnt_data[63]_reg/D
       -19.8      7  gnt_ready                                          gnt_data[38]_reg/D

Global routing met capacity after four extra passes (5 min 46 s) with
1,424,905 um of wire, and its repair ended at setup +0.5 ps (TNS 0) and
hold +8.6 ps on 137,911 cells, with the port registers within 41.8 ps of
the mean (limit 60.25 ps). CI's clean run of c3df243, the same RTL and
flow, gave the same global placement (124,809 cells, -218.3 ps, the same
worst paths).

.. code-block:: text

    slack_ps  depth  startpoint                                         endpoint
         0.5     25  u_wfq_sched.src[0]_reg/CLK                         u_wfq_sched.g_s1[2].q[70]_reg/D
         0.9     24  u_req_queue.finish_valid_reg/CLK                   u_req_queue.backlog[960]_reg/D
         1.2     22  u_wfq_sched.src[0]_reg/CLK                         u_wfq_sched.g_s1[3].q[102]_reg/D

The tree stage needed almost twice R14's hold buffers; their cause has not
been traced.

7. Completion wait
==================

The Interface Specification gives the idle delays of a completion, 2 cycles
from its transfer to the lookup of its slot and 13 to the rate update, and
no upper bound while other completions, write-backs or sweep reads are
queued (sections 4.3 and 4.4). On 056b57a the bench runs reach 25 cycles to
the lookup (``timeout``) and 23 to the update (``workload``, with
back-to-back ``DELAY`` reads). A stress run of the completion path with legal
input, made outside the project on 056b57a, reached 38 and 35 cycles, with
stale completions crowding one table bank while its sweep reads were
pending. An induction of the lookup bound did not close in 27 minutes.
No bound is needed: a rate cut is limited to one in each round trip, and
the round trip is counted from the cut's own update.

8. Not run
==========

R15 has not been routed in detail (R8 took 4 h 45 min on 12 threads); the
ECO round, the sign-off command
after routing, the views and the own scripts on a routed block have not
run on any state of the revision. The mutants and coverage checks cannot
judge it while ``calendar,wrap`` fails. In a copy of 710df70 outside the
project, with that run replaced by ``wrap`` alone, the command passed
coverage (99.5% of lines, 98.2% of branches) and both mutant bars, with 25
of 30 and 19 of 20 caught by the top-level bench alone. Survivor 0 inverts
the free-place insert rule (``fits_q & last_valid & !list_full`` and the
slot test), and survivor 105 keeps a new park from recording its order
against an older one; both are new in this revision and want better tests.
``make formal`` ran ``queue_slice_ce`` on 3f37bcf and on ade3620 (PROOF
PASS both times), and not ``cpl_launch_init``.
