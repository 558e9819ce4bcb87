.. ----------------------------------------------------------------------
.. specification.rst    Block specification, floorplan and clocking
.. ----------------------------------------------------------------------

======================================
Gorse-PAC Block Specification
======================================

Gorse-PAC is the pull admission controller of one 800GbE port of an AI
training NIC. It queues the host's pull requests per sender, measures the
round-trip delay of every completed pull, sets one aggregate pull rate from
those delays, and releases grants to the transmit engine in weighted fair
order at that rate. It also carries a neighbour's 257-bit receive-data bus
across the block in exactly two cycles. The block is one flat level,
``gorse_pac``, in ASAP7 at 830 MHz, with about 50,000 cells and 18
single-port SRAM macros. The NIC carries two, one per port.

The ports, registers and all behaviour seen from outside are specified in the
Gorse-PAC Interface Specification. This document gives the organisation
behind them, the budgets that the organisation must meet, the floorplan and
the clocking.

1. Data flow
============

A request enters at the north edge and is written into a free descriptor,
which is linked to its sender's queue. A sender that becomes backlogged is
stamped with a virtual finish time and enters the eligibility list, a sorted
list of the earliest ``LIST_DEPTH`` senders. The scheduler serves the head of
the list, forms one pull from the sender's head message, restamps the sender
and reinserts it. The pacer releases the pull when its token bucket covers
the pull's size, takes a free pull id, and presents the grant at the east
edge. At the grant's transfer the outstanding entry is written back west.

A completion enters at the west edge, looks up its pull id in the outstanding
table, is checked and turned into a delay sample. The delay filter updates
the sender's eight-sample history, its average and its base. The rate
controller in the centre of the block compares the average with the target
and adjusts the aggregate rate, which travels east to the pacer. The loop
from a completion at the west edge to a grant at the east edge is bounded to
19 cycles.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has the two clocks below. Their names are used alike in the
constraints and the sign-off configuration.

=========  ==========================  ===========  ===========
Clock      Source                      ``func``     ``shift``
=========  ==========================  ===========  ===========
``clk``    port ``clk``, south edge    1.205 ns     10 ns
``hclk``   port ``hclk``, north edge   2.5 ns       10 ns
=========  ==========================  ===========  ===========

``clk`` is the 1,024-bit MAC datapath clock of eight 106.25 Gb/s lanes.
``hclk`` is the fabric clock and is asynchronous to ``clk``. The only logic in
``hclk`` is the AHB half of the bridge (section 3.8).

2.2 Modes
---------

The two modes are defined by the test inputs as below.

=========  ============  ==============  ========================================
Mode       ``scan_en``   ``test_mode``   Use
=========  ============  ==============  ========================================
``func``   0             0               functional operation
``shift``  1             1               scan shift, both clocks at 100 MHz
=========  ============  ==============  ========================================

Scan is full scan, inserted after synthesis. The flops are swapped for their
scan twins after the floorplan and stitched by location after placement into
16 chains in ``clk`` and one in ``hclk``. No chain ends on the first stage of
a synchronizer. Clock gates are ICG cells behind ``gpac_clock_gate``, with the
test enable driven by ``scan_en``.

2.3 Resets
----------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in ``clk``. Behind it every flop uses a synchronous reset,
because the ASAP7 scan flops have no asynchronous clear. The ready and valid
outputs of the core domain are ANDed with the synchronizer's output, which
falls with ``rst_n`` itself, so they drop at once.

The fabric releases ``hresetn`` at an ``hclk`` edge. The AHB half therefore
uses a one-flop synchronizer that releases at that same edge and captures an
address phase in the first cycle after it. ``ahb_hreadyout`` is forced high
by the asynchronously asserted reset. The core half of the bridge is reset by
``rst_n`` and ``hresetn`` together through a two-flop synchronizer in
``clk``. In test mode the synchronizers are bypassed.

No reset clears an SRAM. After every core reset each macro owner runs an
initialization pass, 256 cycles for most macros and 512 for the outstanding
table, whose tags are read and advanced rather than cleared. The passes run
in parallel, and ``req_ready`` and ``cpl_ready`` stay low until all have
ended.

3. Units
========

3.1 Unit list
-------------

The block is divided into the units below, each a module of its own, placed
from west to east in the order of the data flow.

==========================  ===============  ======================  ============================================
Module                      Place            Macros                  Function
==========================  ===============  ======================  ============================================
``gpac_cpl_ingest``         west             outstanding table       completion input, pull-id lookup, tag check,
                                                                     delay, free lists, timeout sweep, time base
``gpac_delay_filter``       west             samples, delay slice    eight-sample history, average, base
``gpac_rate_ctrl``          centre                                   additive increase, proportional cut
``gpac_req_queue``          centre, north    descriptors, queue      request input, per-sender queues, backlog
                                             slice                   bits, descriptor free list, read-ahead
``gpac_wfq_sched``          east of centre   calendar, scheduler     virtual time, stamps, calendar, pull
                                             slices                  formation
``gpac_elig_list``          east of centre                           ``LIST_DEPTH`` senders sorted by finish time
``gpac_pacer``              east                                     token bucket, grant queue, grant output
``gpac_ahb_bridge``         north                                    AHB-Lite slave, clock-domain crossing
``gpac_regs``               north                                    registers and counters
``gpac_feedthrough``        west, east                               two flop stages of 258 bits
``gpac_station``            between units                            pipeline stations on long wires
wrappers                    with their users                         SRAMs, clock gate, synchronizers
==========================  ===============  ======================  ============================================

3.2 Eligibility list
--------------------

The list holds ``LIST_DEPTH`` entries sorted by finish time. The plan was 48
entries. The first synthesis gave 122,084 cells at 48 and 110,610 at 32, so
``LIST_DEPTH`` is 32, the accepted depth that comes nearest to the
50,000-cell estimate. Each insert
broadcasts one finish time to every entry, every entry compares it in
parallel, and the list shifts at the insertion point. A pop and an insert
can happen in the same cycle. Each entry carries the inputs of its next stamp
(the reciprocal weight and the head message's remaining length, offset,
handle and successor), so a served sender is restamped without an SRAM read
and is back at the head two cycles after it was served. One sender alone
therefore gets a grant every two cycles, and two senders share grants in the
ratio of their weights.

3.3 Scheduler and calendar
--------------------------

Senders beyond the list's capacity wait in a calendar of 512 slots, each
16,384 units of virtual time wide. The largest stamp is 64 x 65,535 =
4,194,240 units, which needs 256 slots, so the calendar spans twice the
largest stamp. A stamp enters the list if it precedes the list's last entry,
or if the list has a free place while the calendar is empty. A full list that
takes an entry evicts its last one to the calendar. The list is refilled
from the earliest occupied slot into free places only. Every list entry
therefore precedes every calendar entry, up to the width of one slot.
Calendar pushes and pops work at the slot's head, so the link and the finish
time of the pushed sender share one row write. The head of the current slot
is held in flops. A push into an earlier slot, which a stamp taken from V
after the current slot was loaded can need, makes that slot the current one,
and the old head is written back to its own row in the same write. The
current slot is therefore always the earliest occupied one.

3.4 Request queue
-----------------

A backlog bit per sender is kept in flops. The request queue owns each
sender's tail. The scheduler retires a sender's last message through the
request queue, which frees the descriptor, clears the backlog bit and orders
that step against any link to the same sender. A request that finds the bit
clear activates the sender with its new descriptor as head. The enqueue at the
tail and the last dequeue at the head therefore never race, and no idle
sender holds a descriptor. The next message of a served sender is read ahead,
so a change of message costs no slot.

3.5 Completion ingest
---------------------

The outstanding table has four banks, selected by slot[1:0], each with a free
list threaded through its free entries and a few free ids cached in flops.
The pacer takes ids from the banks in turn. The write-back of a grant's entry
arrives at the west edge a fixed number of cycles after the grant's transfer
and waits in a four-entry buffer for a slot in which the completion does not
use its bank. The sweep reads the table in idle cycles and frees entries older
than ``TIMEOUT``.

3.6 Delay filter and rate controller
------------------------------------

The delay filter reads the sender's sample row and its delay-slice row,
shifts the sample in, takes the minimum of eight and updates the average, and
writes both rows back. A row scoreboard forwards rows between back-to-back
samples of one sender or of senders that share a delay-slice row. The rate
controller uses 8-bit gains, so each of its two products is a 16 x 8
multiply of one cycle.

3.7 Pacer
---------

The pacer adds the rate to its token count every cycle, releases the oldest
pull when the count covers its size, and queues released pulls for the
grant output. The grant output flops stand at the east pins, and
``gnt_ready`` reaches only the output register's load enable.

3.8 AHB bridge and registers
----------------------------

The AHB slave crosses to the core through one bridge: a four-phase request
and acknowledge handshake through two-flop synchronizers, with the address,
write data and read data held stable while the handshake is open. All
configuration registers and counters are in the core domain. The core's
reset state reaches the AHB side through a synchronizer. Nothing else crosses
between the domains.

4. Memories
===========

4.1 Organisation
----------------

All 18 macros are the kit's fakeram views, single-port and without write
masks, so every partial update is a read-modify-write. Each macro has exactly
one owner, which serializes every access to it and forwards rows between
back-to-back accesses to one row. The organisation is given below.

======================  ===========================  ======================================================  =================
Memory                  Macros                       Word                                                    Owner
======================  ===========================  ======================================================  =================
outstanding, 1,024      4 x ``fakeram7_256x34``      valid 1, tag 6, sender 10, issue time 17                completion ingest
descriptors, 1,024      4 x ``fakeram_256x64``       next 10, handle 22, length 16, offset 10, next valid 1  request queue
delay slice             1 x ``fakeram_256x128``      four senders a row: average 16, base 16                 delay filter
queue slice             1 x ``fakeram_256x128``      four senders a row: tail 10, count 11                   request queue
scheduler slices        2 x ``fakeram_256x128``      two senders a row: finish 24, weight 16, link 10,       scheduler
                                                     head 10, state 2
delay samples           4 x ``fakeram_256x128``      one sender a row, eight samples of 16 bits              delay filter
calendar, 512 slots     2 x ``fakeram7_256x32``      head 10, count 11                                       scheduler
======================  ===========================  ======================================================  =================

The scheduler slices are banked by the XOR of the sender's ten bits, so that
any run of consecutive or even sender ids spreads over both banks.

4.2 Access budget
-----------------

A single-port macro gives two accesses in one two-cycle slot. The accesses
that the sustained workload makes per slot are listed below, for one grant
and one completion per slot.

======================  ==============================================  =========  =========
Memory                  Accesses per slot                               Used       Available
======================  ==============================================  =========  =========
outstanding             completion read and write (one bank),           3 + sweep  8
                        write-back (another bank)
descriptors             request write, link read and write,             4          8
                        read-ahead at a change of message
delay slice             completion read and write                       2          2
queue slice             request read and write                          2          2
scheduler slices        calendar push (read, write) and pop (read),     3          4
                        only with more senders than the list holds
delay samples           completion read and write (one bank)            2          8
calendar                push and pop                                    2          4
======================  ==============================================  =========  =========

The delay slice and the queue slice are full at the sustained rate. An AHB
access to the delay slice waits at most 8 cycles and then takes the next slot
from the completion path. With every backlogged sender in one scheduler bank
and more senders than the list holds, that bank needs three accesses a grant,
and the grant rate falls to one in three cycles.

5. Fixed latencies
==================

5.1 Completion to grant
-----------------------

The loop from a completion's transfer at the west pins to the first grant
decided with the rate that its sample produced has the cycle budget below.
The limit is 19 cycles.

==========================================================  ======  ===========
Step                                                        Cycles  Place
==========================================================  ======  ===========
completion input flop                                       1       west pins
outstanding lookup, read and register                       2       west
delay and tag check                                         1       west
sample row and delay slice read                             2       west
minimum of eight, average, write-back                       2       west
station west to centre                                      1
rate update: excess, two multiplies, round-trip gate, clamp 4       centre
station centre to east                                      1
token update and release decision                           2       east
grant output flop                                           1       east pins
Total                                                       17      two cycles of margin
==========================================================  ======  ===========

5.2 Feedthrough
---------------

The feedthrough has one flop stage within 20 um of the west pins and one
within 20 um of the east pins. The segment between them has one full cycle
and runs straight across on M6 over the macro rows, with repeaters in the
logic channels. At about 290 um it takes under 0.2 ns.

5.3 Outstanding write-back
--------------------------

The write-back of a grant's entry leaves the pacer one cycle after the
grant's transfer and crosses the block through three stations, so it reaches
the completion ingest four cycles after the transfer. The ingest stamps the
issue time as its time base less four. The write is committed within a fixed
bound after arrival, well inside the 32 cycles that the interface allows
between a grant and its completion.

6. Floorplan
============

6.1 Outline
-----------

The outline is a 5:2 rectangle with its long side east to west, set by the
NIC's row of port blocks. The macros take 16,247 um2 (table below). With about
6,600 um2 of standard cells and a starting utilization of 53%, the core is
(16,247 + 6,600) / 0.53 = 43,100 um2, or 328 x 131 um. The outline is fixed
from the synthesized area at RTL freeze.

=====================  ==============  =====  ==========
Macro                  Size (um)       Count  Area (um2)
=====================  ==============  =====  ==========
``fakeram7_256x34``    8.93 x 42.0     4      1,500
``fakeram_256x64``     16.72 x 42.0    4      2,809
``fakeram_256x128``    16.72 x 84.0    8      11,236
``fakeram7_256x32``    8.36 x 42.0     2      702
Total                                  18     16,247
=====================  ==============  =====  ==========

6.2 Macro placement
-------------------

The ``fakeram_256x128`` macros are 84 um tall, almost two thirds of the core
height, so a tall macro and a 42 um macro never share an x range on opposite
edges. Macros stand flush with the core edge, and are mirrored so that their
pins (all on the left side, on M4) face the logic that uses them. The first
arrangement is given below, from west to east.

=================  ===================================  ====================================  =====================================
x range (um)       North edge                           South edge                            Logic between
=================  ===================================  ====================================  =====================================
0 to 40            outstanding table, 4 x 256x34        none                                  completion ingest, feedthrough west
40 to 135          none                                 delay samples 4 x 256x128,            delay filter, AHB bridge near the
                                                        delay slice                           north edge
135 to 155         none                                 queue slice                           rate controller, request pins
155 to 235         descriptors, 4 x 256x64              none                                  request queue, eligibility list
235 to 285         none                                 scheduler slices, 2 x 256x128         scheduler, eligibility list
285 to 328         calendar, 2 x 256x32                 none                                  pacer, grant output, feedthrough east
=================  ===================================  ====================================  =====================================

6.3 Pins
--------

The pin counts per edge are given below. The pin order is a file that the
floorplan script reads.

=======  =========================================  =====
Edge     Ports                                      Pins
=======  =========================================  =====
west     ``cpl_*``, ``ft_in_*``                     308
east     ``gnt_*``, ``ft_out_*``                    324
north    ``req_*``, ``ahb_*``, ``hclk``, ``hresetn``  139
south    ``clk``, ``rst_n``, test ports             38
=======  =========================================  =====

6.4 Layers and power
--------------------

Signals route on M1 to M7, and M8 and M9 carry only power. Horizontal buses
use M4 in the logic channels and M6 over the macros, and vertical ones M5 and
M7. The grid has M1 followpins, M5 and M6 straps over the macros to reach
their M4 supply pins, M7 straps, and M8 and M9 straps with the block's supply
pins on M9. The static drop must stay within 3% per rail. The macro power
taken for the drop is 2 mW per ``fakeram_256x128`` and 1 mW per other macro,
26 mW in all.

6.5 Clock tree
--------------

``clk`` enters at the south edge near the middle. A trunk runs east to west
along the logic channel. The SRAM clock pins are taken off the macro tree and
hung on the register tree, so that macros and flops are clocked together and
the hold repair at the macro inputs stays small.

7. Port budgets
===============

Each port budget is the share of the clock period spent outside the block,
counted from the mean clock arrival at the registers. The time left inside is
given below for ``clk`` (1.205 ns, 35 ps setup uncertainty).

===============  ===========  ===========  ===================================================
Interface        Outside      Inside       Consequence
===============  ===========  ===========  ===================================================
grants           65%          387 ps       ``gnt_valid`` and ``gnt_data`` from flops at the
                                           pins; ``gnt_ready`` one gate into flops
completions      40%          688 ps       input and ready flops near the west pins
feedthrough      45%          628 ps       first stage within 20 um of the west pins
requests         50%          568 ps       input and ready flops near the north pins
AHB              50% of hclk  1,215 ps     address-phase decode into the response flops
===============  ===========  ===========  ===================================================

8. Verification
===============

A Python reference model (``model/gpac_model.py``) follows the Interface
Specification and gives the testbench its expected results, through vector
files written by ``model/gen_vectors.py`` into ``tests/cases/``. The
self-checking top-level testbench (``tb/gorse_pac_tb.sv``) is written from the
Interface Specification alone. Its sustained workload has three phases (one
sender alone, two senders with weights in the ratio 3 to 1, and 64 senders
with a mix of weights and even ids), each with 4 KB requests, 256-byte pulls
and one completion for every grant, and its worst phase gives the grant and
completion intervals. It also gives the activity for the power analysis. The
bench prints the figures below, which the sign-off goals bound.

==================================  ===========
Figure                              Limit
==================================  ===========
``grant_interval_cycles``           at most 2.0
``completion_interval_cycles``      at most 2.0
``loop_cycles``                     at most 19
``feedthrough_cycles``              exactly 2
==================================  ===========

The sign-off is the installed ``signoff`` command on
``signoff/gorse_pac.toml``, which includes the locked limits. The project's
own scripts measure what the command does not: utilization, the SLVT share,
skew at the port registers, the bus plan, the scan shift, a four-state reset
simulation and the floorplan rules. The block carries no coherence,
memory-ordering or link-replay protocol, so no protocol model checking applies
to it.
