.. ----------------------------------------------------------------------
.. 2026-12-22-first-synthesis.rst    First synthesis and the list depth
.. ----------------------------------------------------------------------

=====================================
First synthesis and the list depth
=====================================

The whole RTL was synthesized flat to ASAP7 at the slow corner for 1.205 ns
with ``flow/synth.tcl`` (LVT and RVT, ABC area script with a delay target,
clock gates inferred for enables of 16 flops or more), once with the planned
``LIST_DEPTH`` of 48 and once with 32, the smallest the specification
accepts. The scheduler RTL still had names used before their declaration,
so both runs read it with ``--allow-use-before-declare``.

The tool's own lines (``reports/synth_stat.rpt``):

.. code-block:: text

   LIST_DEPTH 48:  122084 cells   Chip area for module '\gorse_pac': 31150.331460
                   19532   DFFHQNx1_ASAP7_75t_L
   LIST_DEPTH 32:  110610 cells   Chip area for module '\gorse_pac': 29646.054540
                   17347   DFFHQNx1_ASAP7_75t_L

The counts below include buffers, ties and the 18 macros.

============  =======  =======  ============  ===============
LIST_DEPTH    Cells    Flops    Area (um2)    Cell area (um2)
============  =======  =======  ============  ===============
48            122,084  19,532   31,150        14,903
32            110,610  17,347   29,646        13,399
============  =======  =======  ============  ===============

Diagnosis. Both counts are more than twice the 50,000-cell estimate. The
flops dominate: the eligibility list holds 158 bits an entry (7,613 flops at
48 entries), the scheduler 4,737 (its 512-bit calendar occupancy vector and
its pipelines) and the request queue 2,812 (1,024 backlog bits among them).
The ASAP7 flops have only an inverted output, so most flops bring an
inverter (16,782 INVx1 at 48 entries), and ABC's buffering of the wide list
broadcast adds about 10,000 buffers.

Decision. ``LIST_DEPTH`` is set to 32, which comes nearest to 50,000 cells.
The throughput does not depend on it. The size check of the sign-off
command allows 1.5 times the 100,000 cells of the limits, so neither count
fails it, but the estimate of the requirements is missed and stays an open
item with its figure.
