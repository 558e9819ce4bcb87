.. ----------------------------------------------------------------------
.. integration.rst    Notes for chip integration
.. ----------------------------------------------------------------------

==============================
Gorse-PAC Integration Notes
==============================

Gorse-PAC is delivered as a hardened block, ``gorse_pac``, placed once per
port in the NIC's row of port blocks. This document lists what the
integration team receives and what the block expects of its surroundings.
The ports and their behaviour are in the Gorse-PAC Interface Specification.

1. Hand-off views
=================

The views below are built by ``make views`` from the final database into
``build/gorse_pac/views/``. They are not kept in the repository.

=====================  ==============================  ===================================
View                   File                            Notes
=====================  ==============================  ===================================
layout                 ``gorse_pac.gds``               ASAP7 layers, fill included
abstract               ``gorse_pac.lef``               pins on M4 to M7, power on M9
timing model           ``gorse_pac_ss.lib``,           one corner a file, each written in
                       ``gorse_pac_ff.lib``            a session of its own
netlist                ``gorse_pac.v``                 with scan, clock tree and fill
parasitics             ``gorse_pac_ss.spef``,
                       ``gorse_pac_ff.spef``
constraints            ``constraints/*.sdc``           ``func`` and ``shift`` modes
pin order              ``flow/gorse_pac/pins.txt``     edge and order of every pin
bus plan               ``runs/bus_plan.rst``           stations, layers, repeaters, slack
=====================  ==============================  ===================================

2. Clocks and resets
====================

``clk`` must be the NIC's 830 MHz core clock, the same clock and the same
reset as the receive parser's time base, because the block keeps its own
copy of that count (Interface Specification, section 4.2). ``hclk`` is the
fabric clock and may be at any phase to ``clk``. Both clock pins are on the
south and north edges near the middle of each edge.

``rst_n`` may be asserted and released at any time. ``hresetn`` may be
asserted at any time but must be released at an ``hclk`` edge, as AHB-Lite
requires, because the AHB half captures an address phase in the first cycle
after the release. Either reset may be applied alone.

3. Port timing
==============

The block's side of every port budget is met at its pins, counted from the
mean clock arrival at its port registers. The outside shares that the block
assumes are given below.

===============  ===========  ==================================================
Interface        Outside      Assumption about the neighbour
===============  ===========  ==================================================
grants           65%          the transmit engine sits beyond the receive buffer
completions      40%          the receive parser abuts the west edge
feedthrough      45%          the neighbour's bus arrives at the west edge
requests         50%          the host queue is on the north side
AHB              50%          of the 2.5 ns ``hclk`` period
===============  ===========  ==================================================

Every input pin is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output
with a 5 fF load.

4. Power
========

The supplies are ``VDD`` and ``VSS`` on M9 straps across the block. M8 and
M9 carry only power, and no signal routes above M7. The block's share of the
static drop budget is 3% per rail, computed with the workload's activity and
2 mW per ``fakeram_256x128`` and 1 mW per other macro. The chip's grid above
the block adds its own drop, which the chip budget must allow for.

5. Test
=======

The block is full scan, with 16 chains in ``clk`` and one in ``hclk``
between ``scan_in`` and ``scan_out``. Scan shift runs both clocks at 100 MHz
with ``scan_en`` and ``test_mode`` at 1. The chains end on the inverted
output of ASAP7 scan flops, so a chain may invert its data; the chain report
gives the polarity of each. The SRAMs have no built-in self-test.
