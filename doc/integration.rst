.. ----------------------------------------------------------------------
.. integration.rst    Notes for chip integration
.. ----------------------------------------------------------------------

==============================
Gorse-PAC Integration Notes
==============================

Gorse-PAC is delivered as a hardened block, ``gorse_pac``, placed once per
port in the NIC's row of port blocks, so the NIC carries two instances. Each
instance takes completions and the neighbour's receive-data bus at its west
edge, hands grants and the continued bus on at its east edge, takes
requests and the AHB port at its north edge and its clock, reset and test
ports at its south edge. This document gives what the placement of the two
instances needs and what the block expects of its surroundings. The ports
and their behaviour are in the Gorse-PAC Interface Specification.

The block is not signed off. The outline is that of the frozen RTL
(c999365), fixed in run R4, which reached global routing with setup met at
SS and hold missed by 40.6 ps on the feedthrough's input pins. Figures from
a routed layout are those of run R3, the last routed run, made on the
previous freeze with the same ports and behaviour at every pin: SIGNOFF
FAIL, with setup at SS (-206.4 ps), hold at FF (-13.5 ps) and slew missed
inside the block and the feedthrough's output budget missed at the east
pins (section 9).

1. Hand-off views
=================

``make views`` builds the views below from the final database into
``build/gorse_pac/views/``, and ``make check-views`` reads them back. The
Gorse-PAC Hand-off Views document gives how each is written and read back.
The views are not kept in the repository.

=====================  ===============================  ===================================
View                   File                             Notes
=====================  ===============================  ===================================
layout                 ``gorse_pac.gds``                ASAP7 layers, fill included
abstract               ``gorse_pac.lef``                pins on M4 to M7, power on M9
timing model           ``gorse_pac_CORNER.lib``         SS, TT and FF, latest arrivals,
                                                        each in a session of its own
early timing model     ``gorse_pac_CORNER_min.lib``     earliest clock-to-output, read
                                                        with ``read_liberty -min``
netlist                ``gorse_pac.v``                  with scan, clock tree and fill
parasitics             ``gorse_pac_CORNER.spef``        one a corner
constraints            ``gorse_pac_func.sdc``,          port budgets as numbers, no
                       ``gorse_pac_shift.sdc``          sourced file or variable
pin order              ``gorse_pac_pins.csv``           edge, position, layer and pin
=====================  ===============================  ===================================

A top that reads one model file for both setup and hold times hold with the
latest clock-to-output, which is up to 232 ps later than the earliest at SS
(``cpl_ready``, R4c database). It must read the early model with
``read_liberty -min`` for each corner.

The stations, layers and repeaters of the long buses, with their routed
lengths and slack, are in the Gorse-PAC Bus Plan.

2. Outline and orientation
==========================

2.1 Outline
-----------

The outline was fixed at the RTL freeze from the synthesized area of the
frozen RTL, as a 5:2 die with its long side east-west, and stands in
``flow/gorse_pac/setup.tcl`` (``die_size``). The core lies ``core_margin``
inside the die on every side, and no cell stands in the margin.

=========================  ===================================  ==========
Figure                     Value                                Run
=========================  ===================================  ==========
die                        393.12 x 157.14 um, 61,775 um2       R4
die aspect                 2.502                                R4
core                       388.80 x 152.82 um                   R4
core margin                2.16 um on every side, no cells      R4
=========================  ===================================  ==========

2.2 Orientation
---------------

Both instances are placed in R0 (north up), the orientation in which the
views were built and checked. Each instance then has its pins at the
heights of section 3, the same for both ports. MX (mirrored north to south)
would keep every pin on its edge and the data flowing west to east, with
each pin height h becoming the die height less h, but it has not been
checked (section 10). MY and every rotation are excluded. MY puts the
completion and feedthrough inputs on the east edge, and a rotation puts the
M4 and M6 pins on the north and south edges.

3. Pins
=======

Each line of the pin order file gives an edge, a range along it and the
pins in order from the first end of the range to the second. Ranges are
measured from the die's south edge (west and east) or west edge (north and
south). A bus written [0:256] runs from bit 0, one written [1:0] from bit 1.
The ranges and their pins are given below.

=====  ==============  =====  ============================================================
Edge   Range (um)      Pins   Order
=====  ==============  =====  ============================================================
west   4 to 62         258    ``ft_in_data[0:256]``, ``ft_in_valid``
west   66 to 94        50     ``cpl_data[0:47]``, ``cpl_valid``, ``cpl_ready``
east   4 to 62         258    ``ft_out_data[0:256]``, ``ft_out_valid``
east   66 to 100       66     ``gnt_data[0:63]``, ``gnt_valid``, ``gnt_ready``
north  46 to 104       90     ``hclk``, ``hresetn``, ``ahb_hsel``, ``ahb_hready``,
                              ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
                              ``ahb_haddr[13:0]``, ``ahb_hwdata[31:0]``,
                              ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
north  108 to 154      50     ``req_valid``, ``req_ready``, ``req_data[47:0]``
south  4 to 38         8      ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[3]``, ``scan_out[3]``
south  160 to 230      20     ``scan_in[4]`` to ``scan_out[7]``, ``test_mode``, ``scan_en``,
                              ``rst_n``, ``clk``, ``scan_in[8]`` to ``scan_out[11]``
south  292 to 330      10     ``scan_in[12]`` to ``scan_out[16]``
=====  ==============  =====  ============================================================

The pins of a range are spread evenly over it and each sits on a track of
its layer. Along a range they alternate between two layers, starting with
the first, which are M4 and M6 on the west and east edges and M5 and M7 on
the north and south edges. Each pin is 0.3 um deep, on the die edge. In R3 ``clk``
stands at x 200.5 um and ``hclk`` at x 46.0 um.

Every pin that switches in functional mode, the clocks aside, meets a
buffer beside it, so the load that the neighbour sees and the drive into
its wire are those of a buffer of the kit. The registers of the
feedthrough, completion and grant ports and the cells between them and
their pins are placed within 12 um of the edge before global placement
and held there, so the port timing does not depend on where the rest of
the logic lands.

4. Port budgets
===============

Each budget is the share of the ``clk`` or ``hclk`` period that lies outside
the block, counted from the mean clock arrival at the block's registers,
with 35 ps of setup uncertainty (Block Specification, section 7). An input
must be at its pin by the outside time after that reference, and an output
is at its pin by the inside time, leaving the neighbour the outside time to
capture it. The minimum delays are 0, so an input may change from the
reference on, and an output changes no earlier than 8 ps (the hold
uncertainty) after it. The figures at the pins are given below.

===========  ============================  =======  ==============  ===========  ==============================
Interface    Ports                         Outside  Neighbour (ps)  Inside (ps)  Neighbour's place
===========  ============================  =======  ==============  ===========  ==============================
completions  ``cpl_valid``, ``cpl_data``,  40%      482             688          the receive parser, abutting
             ``cpl_ready``                                                       the west edge
grants       ``gnt_valid``, ``gnt_data``,  65%      783             387          the transmit engine, beyond
             ``gnt_ready``                                                       the receive buffer
feedthrough  ``ft_in_*``, ``ft_out_*``     45%      542             628          the bus arrives at the west
                                                                                 edge and goes on from the east
requests     ``req_valid``, ``req_data``,  50%      603             568          the host queue, on the north
             ``req_ready``                                                       side
AHB          ``ahb_*``                     50%      1,250           1,215        the fabric, in ``hclk``
AHB reset    ``hresetn``                   50%      1,250           1,215        the fabric, released at an
                                                                                 ``hclk`` edge; the inside time
                                                                                 covers the recovery of the
                                                                                 one-stage synchronizer
===========  ============================  =======  ==============  ===========  ==============================

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output
with a 5 fF load. The timing models count from the clock pins, so they hold
the tree's latency, and the chip's timing with the models checks the
neighbours against these budgets directly. In R3 every output met its
budget at SS except ``ft_out_data``, which missed by 96.3 ps on 67 of the
376 output endpoints (section 9). The clock at the port registers was
within 37.7 ps of the mean arrival (R3).

5. Clocks and resets
====================

5.1 Clocks
----------

The clocks are given below. ``clk`` must be the NIC's core clock, the same
clock and the same reset as the receive parser's time base, because the
block keeps its own copy of that count (Interface Specification, section
4.2).

=========  =====  ===============  ==================  ====================================
Clock      Edge   ``func``         ``shift``           Relation
=========  =====  ===============  ==================  ====================================
``clk``    south  1.205 ns         10 ns               the receive parser's time base clock
``hclk``   north  2.5 ns           10 ns               any phase to ``clk``
=========  =====  ===============  ==================  ====================================

``hclk`` may stop between AHB accesses, once the data phase of the last one
has ended. The core does not use it, and nothing waits on it between
accesses. A transfer in the first two ``hclk`` cycles after the clock
restarts is answered from the core state at the stop, so it gets ERROR if
the core was then in reset or in its initialization pass. If the core was
running at the stop and has entered reset since, the transfer is bridged and
ends with ERROR after its wait states, neither with the immediate two-cycle
ERROR of Interface Specification, sections 6.1 and 9.2, nor with the OKAY of
a bridged access.

5.2 Resets
----------

Either reset may be applied alone, and neither needs the other. Their rules
and the first access after each are given below.

===========  ========================  ==================================  ===============================================
Reset        Assert and release        While asserted                      First access after the release
===========  ========================  ==================================  ===============================================
``rst_n``    asserted and released at  ``req_ready``, ``cpl_ready``,       ``req_ready`` and ``cpl_ready`` rise 512 to 600
             any time, and released    ``gnt_valid`` and ``ft_out_valid``  cycles after the first ``clk`` edge at which
             through two flops in      are 0, falling with ``rst_n``       ``rst_n`` is 1, and the first request and
             ``clk``                   itself. The AHB side runs on        completion are taken then. AHB accesses get
                                       and answers ERROR                   ERROR until ``STATUS[0]`` reads 1. The
                                                                           feedthrough carries every beat exactly from
                                                                           the fourth edge after that first edge, as the
                                                                           bench run ``feedthrough`` checks, and may
                                                                           drop earlier ones
``hresetn``  asserted at any time and  ``ahb_hreadyout`` is 1 and          an address phase in the first ``hclk`` cycle
             released at an ``hclk``   ``ahb_hresp`` 0. The core, its      after the release is taken, and gets ERROR at
             edge, as AHB-Lite         registers and the feedthrough       once if the core is in reset or in its
             requires                  run on                              initialization pass
===========  ========================  ==================================  ===============================================

A completion of a pull granted before a core reset is dropped as stale.
``ft_out_data`` is not reset (Interface Specification, section 9.1). In test mode
the reset synchronizers are bypassed, so the tester drives both resets
straight to the flops.

6. Modes and scan
=================

6.1 Modes
---------

The modes are set by the two test inputs as below. Both inputs come from
the chip's test control and are 0 in functional operation.

===========  ============  ==============  =============================================
Mode         ``scan_en``   ``test_mode``   Use
===========  ============  ==============  =============================================
``func``     0             0               functional operation
``shift``    1             1               scan shift, both clocks at 100 MHz
capture      0             1               scan capture, clock gates on their own enables
===========  ============  ==============  =============================================

``test_mode`` is static for a whole test. ``scan_en`` reaches every scan
flop and clock gate. Both modes' constraints hold it constant, and the flow
bounds its path from the pin to 5 ns, half the shift period, without a hold
check. The chip must therefore switch it only between shift bursts and let
it settle for 5 ns before the next ``clk`` or ``hclk`` edge. No constraints
are written for capture.

6.2 Scan chains
---------------

The block is full scan, with the chains below between ``scan_in`` and
``scan_out``. The ports of each chain stand on the south edge beside the
strip of registers that it serves (section 3).

=======  ========  =====================================  ===========================
Chains   Clock     Ports                                  Length (R3)
=======  ========  =====================================  ===========================
0 to 15  ``clk``   ``scan_in[15:0]``, ``scan_out[15:0]``  18,418 scan flops in all 17
                                                          chains, the longest 1,146
16       ``hclk``  ``scan_in[16]``, ``scan_out[16]``
=======  ========  =====================================  ===========================

The figures are from the scan shift through every chain of R3's final
netlist (``make own-checks``), whose chain report gives each chain's length
and polarity. The chains end on the inverted output of ASAP7 scan flops,
so a chain may invert its data. The SRAMs have no built-in self-test.

7. Power
========

The supplies are ``VDD`` and ``VSS``. The block's supply pins are its M9
straps, and the grid below them is given next.

=====  ============  ========  =========  ==================================
Layer  Direction     Width     Pitch      Use
=====  ============  ========  =========  ==================================
M9     vertical      1.6 um    21.6 um    supply pins of the block
M8     horizontal    1.6 um    21.6 um    grid, joined to M9 and M7
M7     vertical      0.544 um  10.8 um    core grid
=====  ============  ========  =========  ==================================

M8 and M9 carry only power, and no signal routes above M7. A chip grid that
continues the M9 straps must place each instance so that the straps fall on
its own strap positions, at the 21.6 um pitch. The abstract gives the exact
positions.

The static drop of R3 was 1.32% against the limit of 3% per rail, from the
sign-off ``ir`` check with the workload's activity and 2 mW for each
``fakeram_256x128`` and 1 mW for every other macro. The block took 126.1 mW
(R3). The chip's grid adds its own drop, which the chip budget must allow
for, and the two instances draw on it together.

8. Keep-outs
============

The abstract is written with its occupied layers blocked over the whole
outline, so the chip routes nothing across the block on M1 to M9 and
places nothing inside it. A signal that must cross the block uses the
feedthrough. The 2.16 um core margin holds no cells, and the pins lie on
the die edge, so a neighbour may abut the die edge directly. The
neighbours' wires reach the pins on the pins' own layers, M4 and M6 at the
west and east edges and M5 and M7 at the north and south edges.

9. Feedthrough abutment
=======================

``ft_in_data[i]`` and ``ft_out_data[i]``, and likewise the two valids, stand
at the same height and on the same layer on the west and east edges, at a
pitch of 0.23 um from 4 to 62 um, with even positions on M4 and odd ones on
M6. Each bit crosses the block in a straight line. The neighbour to the west
drives each bit at the height and on the layer of its pin, and the
neighbour to the east takes it the same way, so a neighbour with the same
pin order on its own edge abuts pin to pin.

The west stage must stand within 20 um of the ``ft_in`` pins and the east
stage within 20 um of the ``ft_out`` pins, which gives each neighbour the
45% share of section 4 (542 ps). In R3 the placer put the east stage beside
the west stage, and ``ft_out_data`` missed its output budget by 96.3 ps at
SS. From R4 on, both stages are placed beside their pins before global
placement, and their flops take and drive the pins with no cell between
other than a hold delay cell beside a west register.
Until a routed run shows the east stage at its pins (Gorse-PAC Bus Plan,
section 6), the neighbour to the east cannot rely on its full share.
``ft_out_valid`` is 0 while ``rst_n`` is 0.

10. Not checked
===============

The items below were not checked, for the reasons given.

===============================  =====================================================
Item                             Reason
===============================  =====================================================
pins on the 5:2 die              the pin order is unchanged; the pins on the new die
                                 have not been read back from a routed view
orientations other than R0       the views were built and checked in R0 only
timing of the abutted paths      no views of the neighbours are at hand, and only the
at chip level                    block's own budgets were timed (R3)
input budgets in R3              the sign-off figures do not give the paths from the
                                 input pins apart from the others
capture mode                     no constraints are written for it, so it is not timed
drop of the chip grid and of     only the block alone was analysed (R3)
both instances together
length of each scan chain        only the total and the longest are recorded (R3), and
                                 the chain report of the next run gives each
the revised RTL                  it has not been through the flow, and every layout
                                 figure above is from the frozen RTL (R3)
===============================  =====================================================
