.. ----------------------------------------------------------------------
.. 2026-12-23-frozen-signoff.rst    Router patches and sign-off of R3
.. ----------------------------------------------------------------------

=====================================
Router patches and sign-off of R3
=====================================

1. Router patches lost before the final database
================================================

R2's sign-off found 20,065 corner-spacing markers and 40,751 minimum-area
markers on M2 to M6 in the routing check, DRC markers on the same layers,
and 12 M2 wires missing from the GDS, although the router had ended with
no violation. The ECO stage wrote the final database after
``extract_parasitics``, which drops the router's patches from the database
it runs on. The final DEF held 835 patch rectangles, where the routed and
filled database held 266,002.

Since 749334f the ECO stage writes the final database, DEF and netlist
before any extraction, and an ECO round reads its parasitics from an
``extract`` stage that runs in a session of its own. R2's filled database
was taken through the corrected ECO stage (``ECO_ROUNDS=0``) and streamed
again (run R2p), and the sign-off command ran ``--only routing,drc,lvs``
on it.

=========  ==========================================  ===========================
Check      R2 (final database after extraction)        R2p (written before it)
=========  ==========================================  ===========================
routing    corner spacing 20,065, minimum area 40,751,  no marker, no open, no short
           end-of-line and spacing 37 markers
drc        V1.M2.EN.2 41,062, M3.S.6 4,333, M2.S.6      no marker in 258 rules
           588, V1.S.3 27, M4.S.2 2 (136 windows)       (136 windows)
lvs        12 M2 wires missing from the GDS            passes
=========  ==========================================  ===========================

The 12 missing wires had been put down to KLayout's DEF reader in the R2
record. They were a symptom of the same lost patches. The drc run reads
136 of the die's 680 windows and sets aside 77,082 markers in 17 rules
that the kit's stock blocks break too. The rows of the three checks were
removed from ``signoff/pending``.

2. R3 through detailed routing
==============================

R3 is one ``make signoff ECO_ROUNDS=0 THREADS=4 SIGNOFF_J=6`` in a clean
checkout. Synthesis to global routing ran at 6bd80ba, and the checkout was
then brought to 2013806, whose later commits change only stages after
detailed routing, so make went on from the global route. Global routing
had no overflow. The router converged in eight iterations.

=========  ===========
Iteration  Violations
=========  ===========
0          51,111
1          7,825
2          6,144
3          182
4          5
5 and 6    1
7          0
=========  ===========

It took 3 h 14 min on four threads, with a peak of 46.1 GB. The routed
wire is 1.23 m long with 1.72 million vias, and fill placed 763,449
filler cells. The ECO stage wrote the filled block as the final one, and
its own report on the extracted wires read WNS -206.4 ps, TNS -1,009 ns
and hold -13.5 ps, as sign-off found.

3. R3 sign-off
==============

The command ran with ``--record`` on six jobs in about 1 h 45 min, with
the verdict SIGNOFF FAIL. The table lists the checks that did not pass.

==========  =======  ==================================================================
Check       Result   Figure
==========  =======  ==================================================================
slack       open     setup func SS -206.4 ps, 8,565 of 38,467 endpoints, TNS -1,007 ns;
                     output setup func SS -96.3 ps (``ft_out_data``, 67 endpoints);
                     hold FF -13.5 ps on 99 endpoints in both modes; func TT +34.4 ps
                     and FF +111.3 ps; shift +3,856 ps or more
clocks      open     clock slew 82.1 ps at TT against 60 ps on 19 of 18,423 pins
electrical  FAIL     247 pins over the 320 ps slew limit at SS (worst 984 ps), 108 at
                     TT and 117 at FF, all listed; one pin over its load limit in shift
                     mode (61.2 against 46.1 fF), not listed at the time of the run
==========  =======  ==================================================================

Lock, size, structure, design, bench, coverage, equiv, gatesim, lvs,
placement, crossings, power (126.1 mW), rtl, drc (136 of 680 windows),
mutants, parasitics, corners, exceptions, sdc, constrained, grid, ir
(1.32%), macros, routing and goals pass. The worst setup path is the
scheduler's serve decision, as in R2:

.. code-block:: text

   fail setup/func/SS: -0.20641 ns (at least 0), u_wfq_sched.src_park[1]_reg/QN
        to u_wfq_sched.u_elig_list.entry_payload[1][59]_reg/D; 8565 of 38467
        endpoints miss, by 1007 ns in all

``make own-checks`` then ran on the final database. Cells (SLVT 4.9% of
151,710 cells), floorplan, scan shift (17 chains, 18,418 scan flops) and
the four-state reset check pass. The bus plan fails on the feedthrough's
east stage (258 registers beyond 20 um of the pins) and west stage (21
registers beyond).

4. Not run or not taken
=======================

The ECO round did not run on R3. Run on R2's finished block in a trial,
it resized 3,528 cells, inserted 39 slew and 222 hold buffers, took setup
from -177.8 to -73.9 ps in its own estimate and removed the wires of 7,311
nets for rerouting. Its detailed route had 17,592 violations after the
first iteration and had not ended when this record was written.

A placement trial that moved each feedthrough register beside its pin
after global placement reached WNS -304.2 ps at placement. The registers
stayed at the east edge, but all 257 inverters between them and the
``ft_out`` pins ended at the west edge, 380 um away. The step was not
taken into the flow.
