.. ----------------------------------------------------------------------
.. 2026-12-23-first-pass.rst    First pass of the frozen RTL
.. ----------------------------------------------------------------------

==============================
First pass of the frozen RTL
==============================

Run R1 takes the RTL of ba6703d through the flow with no inferred clock
gates, on 8 threads, at the slow corner with 5% OCV and 35 ps setup
uncertainty, and the fast corner for hold. The stages after placement were
started one by one with ``flow/run.sh`` while their scripts were being
finished, so each ran with the scripts of the commit named below. The
synthesis of R1 predates the change that keeps RTL register names (2fd568d),
so its netlist fails the rtl check by name and R2 repeats the pass.

==============  ===========  ========  =========  ==========  ===========  ========
Stage           Scripts      Cells     WNS (ps)   TNS (ns)    Hold (ps)    Time (s)
==============  ===========  ========  =========  ==========  ===========  ========
synthesis       68d71b2      135,550   -22.4      not timed   not timed    133
placement       68d71b2      138,497   -100.2     -25.1       12.3         2,187
clock tree      d83674b      146,885   -39.5      -6.8        8.6          1,207
global route    2fd568d      148,436   -188.2     -692.6      7.2          1,714
==============  ===========  ========  =========  ==========  ===========  ========

The synthesis slack is the floorplan stage's, with ideal clocks and no
wires. Placement ended its repair at -35.8 ps, and legalization then lost
65 ps on the high-fanout nets that repair had buffered.

Clock tree. The register tree holds 17,826 of the 18,340 core-clock
registers. On a separate tree of the same placement, two buffers at its
root brought it level with the feedthrough's two gated trees (418 against
472 and 483 ps). In the stage itself the balance step saw no gated tree,
and its single buffer came from a step that always inserted one; that is
mended, and why the gated trees went unseen is open. The port registers then lie within 44 ps
(``req_``), 39 (``cpl_``), 37 (``gnt_``), 83 (``ft_``) and 11 ps (``ahb_``)
of their clock's mean arrival. Hold repair at both corners inserted 5,312
buffers, most of them on the SRAM inputs and the feedthrough's input
registers.

Global route. Nothing overflows, and M2 is the fullest layer:

.. code-block:: text

   M2             1223481        558953           45.69%             0 /  0 /  0
   M3             1637990        613628           37.46%             0 /  0 /  0
   M7             1049901         42180            4.02%             0 /  0 /  0
   Total          7596040       2082343           27.41%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1478853 um

Setup reads 150 ps worse than after the tree. The worst paths, from
``reports/grt.worst.rpt``:

.. code-block:: text

    slack_ps  depth  startpoint                            endpoint
      -188.2     13  u_delay_filter.s1_sender[9]_reg/CLK   u_delay_filter.s2_samples_read[2]_reg/D
      -139.8     35  u_wfq_sched.src_park[0]_reg/CLK       u_wfq_sched.u_elig_list.entry_payload[2][72]_reg/D

The first runs from one register through a buffer tree of 200 loads, the
bank select of the four delay-sample macros, into the read register. The
second is the scheduler's serve decision into the list's shift. Both were
near-critical before the tree and are the first candidates for the next
RTL change (a duplicated select register, and a registered serve
decision). Detailed routing was started on this database to give the first
routed figures, although timing is not nearly met. On 8 threads the router
passed 44 GB, 80% into its first iteration with 27,896 violations, and the
kernel killed it:

.. code-block:: text

       Completing 80% with 27896 violations.
       elapsed time = 00:19:15, memory = 42751.06 (MB).
   Out of memory: Killed process 31147 (openroad.bin) total-vm:44900500kB

The router now runs on four threads. Fill, the ECO round, the GDS and the
full sign-off run have not been made on the design.

Run R2 repeats synthesis (2fd568d, register names kept), placement and the
tree with the later scripts. Its placement passes the floorplan check,
``signoff run --early`` and size, structure, crossings, equiv and rtl.

==============  ===========  ========  =========  ==========  ===========
Stage (R2)      Scripts      Cells     WNS (ps)   TNS (ns)    Hold (ps)
==============  ===========  ========  =========  ==========  ===========
synthesis       2fd568d      137,250   not timed  not timed   not timed
placement       2fd568d      140,646   -88.2      -99.0       12.3
clock tree      b39c4c0      149,518   -51.6      -28.7       7.0
global route    92d6a7d      151,979   -146.8     -563.9      4.7
==============  ===========  ========  =========  ==========  ===========

R2's global route has no overflow either (28.5% of resources used, 58.6%
utilization). Its worst paths start at the scheduler's serve decision and
run 40 cells deep into the request queue's ready and backlog flops:

.. code-block:: text

    slack_ps  depth  startpoint                          endpoint
      -146.8     40  u_wfq_sched.src_park[1]_reg/CLK     u_req_queue.ready_q_reg/D
      -136.7     27  u_wfq_sched.src_park[1]_reg/CLK     u_wfq_sched.u_elig_list.entry_payload[25][96]_reg/D

