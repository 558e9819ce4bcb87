.. ----------------------------------------------------------------------
.. 2026-12-23-routed-pass.rst    R2 routed, filled and signed off
.. ----------------------------------------------------------------------

==========================================
R2 routed, filled and run through sign-off
==========================================

Run R2 (RTL ba6703d, synthesis 2fd568d) was taken from its globally routed
database through detailed routing, fill, the final views and the GDS, and
the sign-off command then ran every check in both modes at every corner.
The stages after global routing used the scripts of bb0ec11 to d65398b,
started one by one with ``flow/run.sh``. The RTL has since changed
(6bd80ba, the calendar order fix), so these figures describe the frozen
RTL before that fix.

1. Detailed routing
===================

On four threads the router converged to no violation in five iterations,
in 3 h 38 min, with a peak of 46.1 GB. The machine has 48 GB, so a 64 GB
swap file was added by hand before the run. The first iteration left
51,934 violations, most of them on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4
   EOL                  0   3127      0    590      0    312
   Short                0   5081    176    971     35    472
   eolKeepOut           0  16536      0   2049      0   1246

The iterations went as follows.

=========  ===========  ============  ===========
Iteration  Violations   Time          Memory (GB)
=========  ===========  ============  ===========
0          51,934       1 h 04 min    44.2
1          7,761        1 h 13 min    44.7
2          6,258        44 min        43.8
3          150          21 min        42.9
4          2            2 min         42.6
5          0            4 s           42.6
=========  ===========  ============  ===========

The routed wire is 1.27 m long, with 1.77 million vias, and M1 carries no
signal wire.

2. Fill, ECO and views
======================

Fill placed 764,070 filler cells. The ECO round was run with
``ECO_ROUNDS=0``, which writes the filled database as the final one,
because a second detailed route would not have left time for the sign-off
run. The final block has 151,979 cells, 19,918.9 um2 of cells and
16,247.3 um2 of macros, 58.6% of the core. ``make views`` wrote the LEF,
the netlist, both SDC files and the timing model and SPEF of each corner.

The ECO stage's own timing report read +85.7 ps of setup slack, where
sign-off found -150.5 ps on the same SPEF. The stage extracted the wires
once with both corners loaded, and only one corner took the parasitics. The
stage now writes the SPEF and reads it back for each corner. Run again on
the same database with ``ECO_ROUNDS=0``, it reads -150.5 ps, TNS -499.6 ns
and a hold slack of -10.0 ps, as sign-off does. The round's edits now
begin with ``repair_design`` for the slew misses below.

3. Sign-off
===========

The command ran from a checkout of bb0ec11 with ``--record``, in 1 h 36
min on four jobs, with the verdict SIGNOFF FAIL. Its lvs and drc checks read a GDS that the stream-out had
rescaled to a quarter (cells read at 0.25 nm into a layout at 1 nm), so
lvs found no cell in its place. The stream-out was corrected (d65398b), and
lvs and drc were run again with ``--only`` on the new GDS of the same
database. The results are listed below.

==========  =======  ==================================================================
Check       Result   Figure
==========  =======  ==================================================================
slack       FAIL     setup func SS -150.5 ps, 7,869 of 38,465 endpoints, TNS -499.4 ns;
                     output setup func SS -76.9 ps (``ft_out_data``); hold -10.0 ps (SS),
                     -4.0 ps (TT), -5.1 ps (FF), 1 or 2 endpoints; shift mode the same
electrical  FAIL     322 pins over the 320 ps slew limit at SS (worst 949 ps, a BUFx2
                     on an 11-load net), 163 at TT, 177 at FF
clocks      FAIL     clock slew 105.6 ps at TT against 60 ps, 12 of 18,422 register pins
routing     FAIL     corner spacing on M2 to M6 (20,065 markers), a few end-of-line and
                     spacing markers, although the router reported none
lvs         FAIL     12 M2 wires of the database missing from the GDS
drc         FAIL     on 136 of 680 windows: V1.M2.EN.2 41,062, M3.S.6 4,333, M2.S.6 588,
                     V1.S.3 27 and M4.S.2 2 markers
others      PASS     lock, size, structure, design, coverage, bench, equiv, gatesim,
                     placement, mutants, rtl, power, crossings, grid, parasitics,
                     corners, exceptions, sdc, constrained, ir
==========  =======  ==================================================================

The worst setup path is the scheduler's serve decision, as at global
routing:

.. code-block:: text

   fail setup/func/SS: -0.15054 ns (at least 0), u_wfq_sched.src_park[1]_reg/QN
        to u_wfq_sched.u_elig_list.entry_payload[10][116]_reg/D; 7869 of 38465
        endpoints miss, by 499.4 ns in all

The output miss and the bus plan miss have one cause. The placer put the
feedthrough's east stage (``ft_out_data``) at x 4 to 24 um, beside the west
stage, instead of within 20 um of the east pins, so the last segment runs
440 um to the pins. Nothing holds the two stages to their edges in the
placement scripts.

The 12 missing wires are M2 segments of 3 nm that the DEF gives with a zero
end extension, such as ``( 176700 * ) ( 176697 * 0 )``. KLayout's DEF
reader does not reproduce them; the stream-out has to take these wires
from the database.

4. Own scripts
==============

``make own-checks`` on the final database: cells (SLVT 5.1% of 151,979
cells), floorplan, scan shift (17 chains, 18,417 scan flops, longest 1,146)
and the four-state reset check pass. The bus plan fails on the
feedthrough's east stage (258 registers beyond 20 um of the pins) and west
stage (20 registers beyond).

5. Not run
==========

The ECO round's repair and second detailed route did not run on R2. The
hold and slew misses above are the ones that the round is meant to remove.

6. R3
=====

R3 is ``make grt`` from a clean checkout of 6bd80ba, the frozen RTL, on
four threads. It reached global routing with 151,710 cells at 58.6%, WNS
-182.5 ps, TNS -944.8 ns and a hold slack of -2.2 ps (after the tree, WNS
-52.9 ps and TNS -23.0 ns). Its detailed routing was not started.
