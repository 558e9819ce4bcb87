.. ----------------------------------------------------------------------
.. bus_plan.rst    Stations, layers and repeaters of the long buses
.. ----------------------------------------------------------------------

=======================
Gorse-PAC Bus Plan
=======================

Four buses cross the block at fixed latencies. The completion path runs
from the west pins through the completion ingest and the delay filter to
the rate controller in the centre, and the grant path carries the new rate
on to the pacer and the grant pins at the east edge. Together they form the
completion-to-grant loop. The outstanding write-back runs from the pacer
back west to the completion ingest, and the feedthrough carries the
neighbour's 257-bit bus and its valid from the west pins to the east pins.
Each bus is cut by pipeline stations into segments of one cycle each. The
latencies are those of the Gorse-PAC Block Specification, section 5.

The station registers, the segments and their layers are kept in the plan
file ``flow/gorse_pac/bus_plan.txt``, under the register names of the final
netlist. A change of RTL that renames or adds a station is made in that
file alone. The bus plan script checks the final database against it
(section 7).

1. Floorplan
============

1.1 Outline and macro rows
--------------------------

The plan uses the outline of run R3, which is set in
``flow/gorse_pac/setup.tcl`` (``core_size``, ``core_margin``), and the macro
rows that the floorplan script places in it. Positions are given from the
die's west and south edges. The outline is being re-derived as a 5:2 die,
and the figures of this section must then be read again from the new
floorplan.

===============  ============================================
Figure           Value (R4)
===============  ============================================
core             388.80 x 152.82 um, 2.16 um inside the die
die              393.12 x 157.14 um
south macro row  84 um tall, y 2.16 to 86.16 um
north macro row  42 um tall, y 112.94 to 154.94 um
macro halo       2.0 um, under a hard placement blockage
===============  ============================================

The macros stand in the x ranges below.

=====  ==================  ============================================  ===================
Row    x (um)              Macros                                        Gaps (um)
=====  ==================  ============================================  ===================
north  2.16 to 46.67       outstanding table, 4 x ``fakeram7_256x34``    2.93
south  49.59 to 179.07     delay samples and slice, queue slice,         5.83
                           6 x ``fakeram_256x128``
north  186.06 to 280.54    descriptors, 4 x ``fakeram_256x64``           6.90 to 13.80
south  293.56 to 340.03    scheduler slices, 2 x ``fakeram_256x128``     13.02
north  357.13 to 390.96    calendar, 2 x ``fakeram7_256x32``             17.11
=====  ==================  ============================================  ===================

1.2 Logic channels
------------------

Every macro and its halo carry a hard placement blockage, so repeaters can
only stand in the logic channels. At the feedthrough's heights (y 4.0 to 62.0 um) the south row
leaves the channels below.

==================  ==============================================
x (um)              Logic
==================  ==============================================
2.16 to 49.59       completion ingest, feedthrough west stage
179.07 to 293.56    request queue, eligibility list
310.28 to 323.31    gap between the two scheduler slices
340.03 to 390.96    pacer, grant output, feedthrough east stage
==================  ==============================================

The longest run over macros at these heights is 129.5 um, from 49.59 to
179.07 um, broken only by the 5.83 um gaps between the macros, which their
halos fill. Above the south row (y 86.16 to 112.94 um) the block has a
channel across its whole width. Where a north macro ends within 30 um of
a south macro of the other height, the channel turns round their corners;
the floorplan script puts a soft placement blockage over the part of it
between their halos (three places: x 181.1 to 184.1, 282.5 to 291.6 and
342.0 to 355.1 um, y 88.2 to 110.9 um), which keeps global placement out
and leaves it to repair and legalization. The flow holds the port registers at their
pins and fixes the macros. The other logic of each unit is placed where
the placer puts it, so the units' x ranges in this plan are those that the
floorplan intends, and only the stations with a pin limit are held to a
place by the check. The figures of this section are R4's floorplan.

2. Layers and repeaters
=======================

Signals route on M1 to M7, and M8 and M9 carry only power. Every segment
keeps to the layers below. The macros obstruct M1 to M4 over their whole
area, so a horizontal run over a macro row is on M6 by construction, so the plan file
gives each segment a set of layers and not a layer for each part of it.

=====================================  ==================================
Run                                    Layers
=====================================  ==================================
horizontal, in a logic channel         M4
horizontal, over a macro row           M6
vertical                               M5, M7
feedthrough middle segment             M6 over the west row, M4 and M6
                                       above the slices (section 5)
pin access at either end of a net      any, up to 5 um for each pin of
                                       the net (``access_um``)
=====================================  ==================================

Buffers and inverters count as repeaters and stand in the channels. A
segment may also pass the logic cells that its registers need, such as a
synchronous reset gate or a load-enable multiplexer, up to the number
given for it in section 4. Nothing in the flow holds these nets to their
layers yet, so the first routed run may find wires on M2 and M3 beyond the
access allowance.

3. Stations and cycles
======================

A station loads at a fixed ``clk`` edge, counted from the edge of the
transfer that starts its path (edge 0). Register names are those of the
netlist of the present RTL, where synthesis names some registers after the
wire they drive. Counts include the SRAM macros that register an address.

3.1 Completion-to-grant loop
----------------------------

The completion path and the grant path are one chain of 17 stations, given
below. The transmit engine samples ``gnt_valid`` at edge 17, which is the
loop of 17 cycles that the bench run ``loop`` measures against its limit of
19.

====  ==================  ============================================================  =====  ============================
Edge  Station             Registers                                                     Count  Unit, planned x (um)
====  ==================  ============================================================  =====  ============================
0     ``cpl_input``       ``u_cpl_ingest.g_buffer[3].next[*]``, ``in_valid``            34     ingest, 2 to 40
1     ``cpl_launch``      ``u_cpl_ingest.c1_cpl[*]``, ``c1_valid``                      34     ingest
2     ``cpl_read``        outstanding table macros, ``u_cpl_ingest.c2_cpl[*]``,         38     ingest
                          ``c2_valid``
3     ``cpl_lookup``      ``u_cpl_ingest.c3_*``                                         56     ingest
4     ``cpl_sample``      ``smp_sender[*]``, ``smp_delay[*]``,                          27     ingest
                          ``u_cpl_ingest.out_valid``
5     ``filter_read``     sample and slice macros, ``u_delay_filter.s1_*``              40     delay filter, 42 to 154
6     ``filter_merge``    ``u_delay_filter.s2_*``, ``average_old[*]``,                  354    delay filter
                          ``base_old[*]``, ``average_tree[141]``,
                          ``average_tree[142]``
7     ``filter_result``   ``u_delay_filter.s3_*``,                                      338    delay filter
                          ``g_hist_word[0].u_samples_far_gate.enable``
8     ``filter_out``      ``u_delay_filter.upd_*``                                      33     delay filter
9     ``centre_station``  ``u_rate_ctrl.station_*``                                     33     rate controller, centre
10    ``rate_excess``     ``u_rate_ctrl.excess_*``                                      34     rate controller
11    ``rate_factor``     ``u_rate_ctrl.factor_*``                                      34     rate controller
12    ``rate_step``       ``u_rate_ctrl.step_*``                                        35     rate controller
13    ``rate``            ``rate_west[*]``                                              16     rate controller
14    ``east_station``    ``u_rate_station.stage[0][*]``                                16     between centre and pacer
15    ``tokens``          ``u_pacer.term_tokens[*]``, ``carry_cost[*]``                 24     pacer, 289 to 395
16    ``grant_output``    ``u_pacer.out_valid``, ``gnt_data[*]``                        65     pacer, at the east pins
====  ==================  ============================================================  =====  ============================

A count is the sum of the declared widths, less the bits that synthesis
removes or merges by design. Of the merge stage's 376 bits, the top bit of
the g x d sum row and the five low bits of its carry row are constant zero,
and the oldest sample read (bits 127 to 112) is shifted out unread, which
leaves 354. Of the result stage's 360 bits, the newest sample merges with
the equal delay register, and the three low bits of the carry row are
constant zero, so the three low bits of the sum row never reach the
average, which leaves 338. Synthesis names two bits of the merge stage's
sum row after the average tree row that they alone make, and the result
valid after the history gates' enable. The rate step holds the cut rate
whole (Block Specification, section 3.6), 35 bits.

The stations of the units follow the budget of the Block Specification,
section 5.1, with one difference. The specification gives four cycles to
the completion ingest and three to the pacer. The RTL spends five in the
ingest (edges 0 to 4), because a completion is launched from the input
buffer in a cycle of its own before the table is read, and two in the pacer
(edges 15 and 16), because the release decision is made in the cycle that
loads the grant output register. The total is the same.

At the pins, ``u_cpl_ingest.ready_q`` (station ``cpl_ready``, outside the
chain) drives ``cpl_ready``, and ``gnt_ready`` reaches the grant output
registers through their load enable.

3.2 Outstanding write-back
--------------------------

The write-back of a grant's entry has the stations below, counted from the
grant's transfer. It reaches the completion ingest's buffer at edge 4,
which the ingest's time base allows for (Block Specification, section 5.3).

====  ================  ================================================================  =====  ==================
Edge  Station           Registers                                                         Count  Unit
====  ================  ================================================================  =====  ==================
0     ``wb_pacer``      ``u_pacer.wb_id[*]``, ``u_pacer.wb_sender[*]``, ``ev_grant``      27     pacer
1     ``wb_station1``   ``u_writeback_station.stage[0][*]``                               27     station
2     ``wb_station2``   ``u_writeback_station.stage[1][*]``                               27     station
3     ``wb_station3``   ``u_writeback_station.stage[2][*]``, ``u_cpl_ingest.wb_valid``    27     station
4     ``wb_buffer``     ``u_cpl_ingest.wb_entry[*]``, ``u_cpl_ingest.wb_count[*]``        388    ingest
====  ================  ================================================================  =====  ==================

The three stations cut the crossing from the pacer (planned at x 289 to
395 um) to the ingest (x 2 to 40 um). Nothing in the flow places them, and
the placer alone decides where each one stands.

3.3 Feedthrough
---------------

The feedthrough has the two stations below. The neighbour samples
``ft_out_data`` and ``ft_out_valid`` at edge 2.

====  ============  ================================================================  =====  =======================
Edge  Station       Registers                                                         Count  Place
====  ============  ================================================================  =====  =======================
0     ``ft_west``   ``u_feedthrough.g_slice[*].west_data[*]``,                        258    within 20 um of its pin
                    ``u_feedthrough.g_slice[0].u_east_gate.enable``
1     ``ft_east``   ``u_feedthrough.g_slice[*].east_data_n[*]``,                      258    within 20 um of its pin
                    ``u_feedthrough.east_valid``
====  ============  ================================================================  =====  =======================

Synthesis names the west valid register after the enable of the first
slice's east clock gate, which the register drives through an inverter.

4. Segments
===========

The segments of the four buses are given below. The logic cells are the
most that a segment may pass besides repeaters. The scan-inserted netlist
of the present RTL (``make scan``) needs 6 in ``rate_east_out`` (the token
sums), 4 in ``wb_arrive`` (the write-back buffer's shift) and 3 in
``gnt_ready``, and the plan allows 8, 6 and 3.

=================  ===========  ====================================  ======================================  =====  ========  =================================
Segment            Path         From                                  To                                      Cells  Layers    Run
=================  ===========  ====================================  ======================================  =====  ========  =================================
``cpl_in``         completion   ``cpl_valid``, ``cpl_data`` pins      ``cpl_input``                           2      M4 to M7  west pins into the ingest
``cpl_ready``      completion   ``cpl_ready``                         ``cpl_ready`` pin                       1      M4 to M7  ingest to the west pins
``cpl_centre``     completion   ``filter_out``                        ``centre_station``                      1      M4 to M7  delay filter to rate controller
``rate_east_in``   grant        ``rate``                              ``east_station``                        1      M4 to M7  rate controller towards the pacer
``rate_east_out``  grant        ``east_station``                      ``tokens``                              8      M4 to M7  on to the pacer
``gnt_out``        grant        ``grant_output``                      ``gnt_valid``, ``gnt_data`` pins        1      M4 to M7  pacer to the east pins
``gnt_ready``      grant        ``gnt_ready`` pin                     ``grant_output``                        3      M4 to M7  east pins into the pacer
``wb_leave``       writeback    ``wb_pacer``                          ``wb_station1``                         1      M4 to M7  west from the pacer
``wb_cross1``      writeback    ``wb_station1``                       ``wb_station2``                         1      M4 to M7  west
``wb_cross2``      writeback    ``wb_station2``                       ``wb_station3``                         1      M4 to M7  west
``wb_arrive``      writeback    ``wb_station3``                       ``wb_buffer``                           6      M4 to M7  into the ingest
``ft_in``          feedthrough  ``ft_in_valid``, ``ft_in_data`` pins  ``ft_west``                             1      M4 to M7  west pins, under 20 um
``ft_mid``         feedthrough  ``ft_west``                           ``ft_east``                             1      M4 to M7  over the west row, round the slices
``ft_out``         feedthrough  ``ft_east``                           ``ft_out_valid``, ``ft_out_data`` pins  1      M4 to M7  east pins, under 20 um
=================  ===========  ====================================  ======================================  =====  ========  =================================

The pins alternate between M4 and M6 along the west and east edges and
between M5 and M7 along the north and south edges, so the segments at the
pins use both layers of their edge.

5. Feedthrough middle segment
=============================

The middle segment runs from the west stage, within 20 um of the west
edge, to the east stage, within 20 um of the east edge. Both stages stand
at the height of their pins (y 4.0 to 62.0 um, 0.23 um apart), which is
also the height of the south macro row. Straight across, the segment
would cross the row twice, on M6, the only horizontal layer over a macro.
Over the west row (x 49.59 to 179.07 um) it meets little other traffic.
Over the scheduler's two slices (x 293.56 to 340.03 um) the scheduler's
own buses to the slices and from the eligibility list cross on M6 too:
in run R10, after three global-route passes, 816 nets crossed x = 300 um
below the slices' top edge, 258 of them this segment, and the area over
the first slice held 1,715 units of overflow. The router's extra passes
then pushed the excess round the corners of the channel beside that
slice and left 74 overflowed edges there, with 14% more wire than R8.

So the segment is led round the slices. Each east-stage input (the 257
``east_data_n`` registers and ``east_valid``) passes two BUFx4 buffers,
``waypoint_N_0`` and ``waypoint_N_1``, that the placement script holds
before global placement:

===================  ============  ============  ================================
Waypoint             x (um)        y (um)        Place
===================  ============  ============  ================================
``waypoint_N_0``     283.0-291.0   90.0-150.0    between the last descriptor
                                                 macro and the first slice, open
                                                 over the full height
``waypoint_N_1``     343.0-354.0   90.0-150.0    east of the second slice, west
                                                 of the first calendar macro
===================  ============  ============  ================================

In each column the bits are spread over its heights in the order of the
east registers' pins, so they keep their order and do not cross between
the columns. From the west stage a bit crosses the west row on M6, runs
in the logic channel to the gap between ``u_req_queue.g_bank[3]`` and
``u_wfq_sched.g_slice[0]``, climbs in it to its first waypoint, crosses
above the slices on M4 or M6 and drops from its second waypoint to its
east register. The repeaters between the west stage and the first
waypoint are those that design repair inserts after global placement, in
the channels of section 1.2. The columns are set in
``flow/gorse_pac/setup.tcl`` (``waypoint_columns``) and placed by
``flow/gorse_pac/edges.tcl``. With 25% of every layer withheld, global
routing left overflow at the gap's two corners (run R11); with 10% on M6
and M7 it met capacity (R11b). A first column below the descriptor row
(x 268 to 280 um, 88.5 to 110 um, run R13) also met capacity but left the
descriptors' write data at -241.2 ps after global routing.

Global routing withholds 10% of M6 and M7 and 25% of M2 to M5. Over a
macro M6 is the only horizontal layer and M5 and M7 the only vertical
ones, and neither M6 nor M7 carries a cell pin.

6. Measured figures
===================

The figures below come from a routed database and are written into this
section by the bus plan script, with the name of the run. The routed
database of R3 is not kept, and the RTL that is being revised has not been
routed, so every figure is still to be measured.

.. begin measured figures

The stations as placed are given below.

============  ==============  ==============  =================  ===============
Station       Registers       x (um)          Pin distance (um)  Run
============  ==============  ==============  =================  ===============
all stations  to be measured  to be measured  to be measured     none routed yet
============  ==============  ==============  =================  ===============

The segments as routed are given below.

============  ==============  ================  ===================  ==============  ===============
Segment       Distance (um)   Routed wire (um)  Repeaters at x (um)  Slack SS (ps)   Run
============  ==============  ================  ===================  ==============  ===============
all segments  to be measured  to be measured    to be measured       to be measured  none routed yet
============  ==============  ================  ===================  ==============  ===============

.. end measured figures

R3 was checked by the earlier form of the script, which held the
feedthrough stages to 20 um of their pins as this plan does. Its own
scripts found 21 registers of the west stage and 258 of the east stage more
than 20 um from their pins, and sign-off found an output setup slack of
-96.3 ps at SS on ``ft_out_data``, which is the segment ``ft_out``. The
placer had put the east stage beside the west stage.

7. Check
========

``scripts/bus_plan.py`` reads the plan file and the final database, times
the database with the ``func`` mode's sign-off SDC and the SPEF that the
ECO stage writes beside it (``final.spef``), and writes a report with the
tables of section 6. ``make own-checks`` runs it on the final database.
With ``--doc`` and ``--run`` it also writes its tables into section 6 of
this document. It fails on any of the following.

* A station has more or fewer registers than the plan gives, one of its
  register names matches no register, or one of its registers is farther
  from its pin than its limit.
* A segment has no path, a start that reaches no end, an end that no
  start reaches, through repeaters and at most its logic cells, or a
  repeater on its way whose output has no load.
* A segment's net has no routed wire, or more wire on layers outside its
  set than the access allowance. The segment's nets are those that lead
  from a start to one of its ends, so a branch that leads elsewhere or
  nowhere is not judged by its layers.
* A station of a chain does not reach the next one within one cycle, or
  the loop has more than 19 stations.
* A file, a line of the plan or of the extracted design, or a section of
  the extraction cannot be read, or a segment has no slack.

The script reports each segment's worst setup slack at SS but does not
judge it, since the setup bars are the sign-off command's.
