.. ----------------------------------------------------------------------
.. 2026-12-23-clock-tree.rst    First clock trees of the full block
.. ----------------------------------------------------------------------

================================
First clock trees of the block
================================

The first tree (run C1) was built on the placement of a131341 with the
stage as written before, at the slow corner with placement parasitics and
clock wires modelled on M5. Synthesis then put about 200 inferred clock
gates in front of most registers. The tree builder gave the gates a tree of
their own, hung each gated subtree below its gate, and balanced the two
coarsely:

.. code-block:: text

   Clock clk
    559.27 source latency u_delay_filter.s3_valid_reg/CLK ^
   -232.01 target latency _195521_/CLK ^
    362.26 setup skew
   [INFO RSZ-0094] Found 6706 endpoints with setup violations.

Register arrivals spread from 475 to 600 ps, and each gate was clocked about
330 ps before the registers that drive its enable. The failing endpoints by
kind, from a report of every failing endpoint after the tree:

============================  =======  =========  ============
Endpoints                     Count    WNS (ps)   TNS (ps)
============================  =======  =========  ============
registers                     6,502    -129.9     -397,034.8
clock gate enables            98       -247.8     -8,832.1
SRAM inputs                   93       -86.9      -3,165.6
scan outputs                  16       -279.4     -2,652.4
============================  =======  =========  ============

Three fixes went into the next run (R1, RTL ba6703d):

- Synthesis infers no clock gates. Only the feedthrough's two RTL gates
  remain, and 17,826 of the 18,340 core-clock registers hang on one tree.
  The enables become multiplexers in the data path, and the synthesized
  netlist grows from 112,454 to 135,550 cells.
- The scan port bounds leave out the tree latency. The scan outputs had
  failed only because the functional-mode bound counted it.
- The feedthrough's gated trees came out about 60 ps after the free tree
  (418 ps against 472 and 483 ps). The stage now delays the free tree at its
  root with buffers until the means agree within half a buffer.

The first repair after the tree on R1 made 8 moves a minute. A test on the
same tree showed that the clock reconvergence pessimism removal cost the
time, and setup repair now runs without it (250 moves a minute), which
errs on the safe side.

==================================  ============  ============
Figure                              C1            R1
==================================  ============  ============
Cells at synthesis                  112,454       135,550
Registers on the free tree          4,624         17,826
Register arrivals (ps)              475 to 600    400 to 450
Setup skew reported (ps)            362.3         157.8
Failing endpoints before repair     6,706         7,061
WNS before repair (ps)              -279.4        -138.4
==================================  ============  ============
