.. ----------------------------------------------------------------------
.. 2026-12-24-closure.rst    Setup closure runs B4 and R4
.. ----------------------------------------------------------------------

==================================
Setup closure runs B4 and R4
==================================

R3's databases were not kept, so its failing endpoints could not be read
again. Run B4 placed the RTL of the previous freeze (6bd80ba) once more,
with the flow of 9f46b2d and four threads, through the clock tree and
global routing, and gave the classes below. Run R4 takes the revised RTL
(c999365) and the flow of 6a16ffd through global routing. No run of this
record was routed in detail.

1. Failing endpoints by class, RTL of the previous freeze
=========================================================

The classes below are the failing endpoints of B4 after the clock tree, by
the unit of their start and end register, at SS with OCV and uncertainty.
Launch and capture count the clock arrivals with the OCV derates.

==============================================  =====  ============  ===========================
Class (start unit to end unit)                  Count  Worst (ps)    Cause
==============================================  =====  ============  ===========================
grant ready pin to output register              173    -55.0         input budget, fanout, and
                                                                     the registers 145 um from
                                                                     their pins on average
scheduler to eligibility list                   2,417  -31.9         logic depth (up to 36 cells)
scheduler to scheduler                          433    -37.2         logic depth (up to 37 cells)
scheduler to request queue                      21     -38.5         logic depth (up to 38 cells)
core reset to east valid outputs                2      -44.5         reset tree, 9 cells
scheduler to slice and calendar SRAM address    27     -11.7         logic depth (27 to 28 cells)
descriptor SRAM read to scheduler               10     -11.2         logic depth (20 cells)
delay filter, internal                          3      -15.2         logic depth (24 cells)
==============================================  =====  ============  ===========================

Each class of logic depth was fixed in the RTL (c999365): the scheduler
forms its serve decision in the cycle between serves, and the request
queue, completion ingest, delay filter, rate controller and pacer form
their deepest terms a cycle ahead. The east valid outputs take a reset
synchronizer of their own, and the grant output register with its ready
logic is held beside its pins. The depths before and after, with ideal
wires on the synthesized netlist, are given below.

==============================================  ======================  ======================
Class                                           Before (worst, depth)   After (worst, depth)
==============================================  ======================  ======================
scheduler to eligibility list                   76.3 ps, 36             283.1 ps, 29
scheduler to scheduler                          81.4 ps, 37             274.2 ps, 29
scheduler to request queue                      84.7 ps, 38             304.5 ps, 27
slice SRAM address                              68.5 ps, 28             263.5 ps, 26
descriptor SRAM address                         118.5 ps, 32            323.5 ps, 23
request queue, internal                         111.7 ps, 34            383.6 ps, 22
queue-slice SRAM read to request queue          113.9 ps, 24            335.9 ps, 18
core reset to ``gnt_valid``                     -2.0 ps, 9              248.4 ps, 3
==============================================  ======================  ======================

2. Global routing on high-resistance layers
===========================================

B4 lost 0.69 ns between the clock tree and global routing. The router's
layer assignment had put long nets on M2 and M3, which have three to four
times the resistance of M6 and M7. The worst path, from the scheduler's
``src_park`` to its ``ir`` register, ran 517 um with 588 ps of wire delay.
Resistance-aware assignment of the worst 30% of nets moved wire to M6 and
M7 and removed the loss.

==========================  =========================  ============================
Figure (B4, SS)             Global route as before     Resistance-aware (30%)
==========================  =========================  ============================
WNS before repair           -743.8 ps                  -57.6 ps
TNS before repair           -2,575 ns                  -48.1 ns
M2 / M3 usage               46.2% / 37.5%              42.4% / 33.0%
M6 / M7 usage               24.8% / 4.5%               35.4% / 9.3%
Wire length                 1.504 m                    1.446 m
WNS, TNS after repair       not run (R3: -182.5 ps)    -14.4 ps, -0.47 ns
Hold after repair                                      +9.9 ps
==========================  =========================  ============================

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 1446108 um
   worst slack max -57.55
   tns max -48074.22

3. Placement, clock tree and global route of the revised RTL (R4)
=================================================================

R4 synthesized the frozen RTL to 121,468 cells (R3: 137,173) and fixed
the outline at a die of 393.12 x 157.14 um at 53.0%. The port registers
were placed beside their pins before global placement (west feedthrough
267 cells, east feedthrough 267, completion port 37, grant port 133, each
within 10 um of its pin row).

===========================  ==========  ==========  =============  =============
Figure (SS, OCV)             Global      Placement   Clock tree     Global route
                             placement
===========================  ==========  ==========  =============  =============
WNS                          -80.1 ps    -7.4 ps     -7.4 ps        +0.4 ps
TNS                          -2.5 ns     -0.26 ns    -0.07 ns       0
Hold WNS                     -6.7 ps     -6.7 ps     -44.8 ps       -40.6 ps
Cells                        121,143     121,382     140,334        142,224
Utilization                  55.9%       56.0%       59.3%          59.7%
Overflow                                                            none
===========================  ==========  ==========  =============  =============

After global placement only the pacer's token loop failed (-80.1 ps,
25 cells from ``pull_read`` to ``term_tokens``), which placement repair
removed. The clock tree put 394 gates and the free registers on one tree,
balanced the free subtree to the latest gated one in one round (free
489.5 ps, gated 513.0 ps), and gave arrivals of 383.6 to 530.0 ps at the
port registers against a mean of 465.3 ps. Hold repair after the tree
inserted 647 buffers and left -44.8 ps (RSZ-0064). At global route,
resistance-aware, setup repair reached +0.4 ps with no failing endpoint,
but hold stayed at -40.6 ps. The worst hold paths run from ``ft_in_data``
straight into the west feedthrough stage:

.. code-block:: text

   Startpoint: ft_in_data[248] (input port clocked by clk)
   Endpoint: u_feedthrough.g_slice[8].west_data[20]_reg
    419.0  419.0   clock network delay (propagated)
      0.0  419.0 v input external delay
    450.7  450.7   clock network delay (propagated)
          -40.6   slack (VIOLATED)

The port budgets give these inputs a minimum delay of 0 from the mean
clock arrival (419 ps), and the gated stage is clocked 31.7 ps after it.
The pin nets were held free of any cell from placement on, so hold repair
could not add delay (RSZ-0064). The nets now stay free of port buffers
only, and hold repair may put a delay cell beside the register (run R4c,
from R4's global placement).

R4c, from the same global placement with that change and the macro clock
buffers below, repaired hold at global route with 1,228 delay cells:

==============================  ==========  ==========
Figure (global route, SS)       R4          R4c
==============================  ==========  ==========
Setup WNS                       +0.4 ps     -4.2 ps
Setup TNS                       0           -4.7 ps
Hold WNS                        -40.6 ps    -1.1 ps
Cells                           142,224     142,352
Overflow                        none        none
==============================  ==========  ==========

R4c's worst setup path (-4.2 ps, 12 cells) runs from the enable register
of a delay-filter gate into the average register, and the port registers'
clock arrivals spread 367.4 to 519.4 ps against a mean of 456.9 ps. Both
are left to the ECO round on the routed database.

The first clock tree hung the SRAM clock pins on the nearest leaf that no
gate drives, up to 53.5 um away, because most registers beside the macros
are now behind gates. Each macro now gets a buffer of its own beside it,
fed from the input of that leaf's buffer (run R4b, same placement).

4. Router memory
================

The router's memory grew linearly through its first iteration, by about
1.2 GB for each percent of the work units, and the same with two threads
as with four:

.. code-block:: text

   4 threads:  Completing 10% ... memory = 12245.46 (MB)
               Completing 20% ... memory = 24645.27 (MB)
   2 threads:  Completing 10% ... memory = 11776.06 (MB)
               Completing 20% ... memory = 24291.44 (MB)

The router routes its work units in four checkerboard batches and keeps
every unit of a batch, with its routing grid, until the batch is committed.
A third trial, four threads with ``MALLOC_ARENA_MAX=2``, gave the same
growth (12.2 GB at 10%, 24.5 GB at 20%). Once the first batch was
committed, the memory stopped growing (31 GB held from 30% to 40% of the
units) and rose again only slowly with the committed routes (36.3 GB at
50%, where the trial was stopped to free memory for R4c). The peak thus
follows the area of a quarter of the block and the routes already laid, not
the thread count. R3 peaked at 46.1 GB on four threads with the layer
assignment before resistance awareness, which left more wire on M2 and M3
(in B4, 46% and 38% of their tracks against 42% and 33%); eight threads
ran out of memory in R1. A whole detailed route of
the present flow has not been run, so its peak is not measured.

5. Not run
==========

Detailed routing, the ECO round, the sign-off command and the own scripts
were not run on R4. Clock slew, slew and load, and hold at FF are known
only from R3.
