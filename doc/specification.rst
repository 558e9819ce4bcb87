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
test enable driven by ``scan_en`` (section 2.4).

2.3 Resets
----------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in ``clk``. Behind it every flop uses a synchronous reset,
because the ASAP7 scan flops have no asynchronous clear. The ready and valid
outputs of the core domain are ANDed with a synchronizer's output, which
falls with ``rst_n`` itself, so they drop at once. The core leaves reset at
the second ``clk`` edge after ``rst_n`` rises, or at the third when the first
stage resolves late.

``rst_n`` feeds two two-flop synchronizers in ``clk`` with identical inputs.
``u_core_reset_sync`` resets every flop of the core through a synchronous
reset. ``u_port_reset_sync`` qualifies only ``gnt_valid`` and
``ft_out_valid``, so that the AND in front of each east valid pin is driven
from a net with two loads instead of the core reset's buffer tree. Both
synchronizers fall with ``rst_n`` itself and are bypassed in test mode. They
can release one edge apart when ``rst_n`` rises close to an edge, which is
harmless, because the initialization pass holds both east valid flops low for
at least 256 cycles after either release, so the east valid outputs still drop at once when
``rst_n`` is asserted. The synchronizer flops carry the ``keep`` attribute,
because synthesis would otherwise merge the two chains into one.

The reset synchronizers are listed below.

=======================  ====================  =======  ==========================================
Instance                 Reset input           Stages   Loads
=======================  ====================  =======  ==========================================
``u_core_reset_sync``    ``rst_n``             2        every core flop, ready outputs
``u_port_reset_sync``    ``rst_n``             2        ``gnt_valid``, ``ft_out_valid``
``u_bridge_reset_sync``  ``rst_n & hresetn``   2        core half of the AHB bridge
``u_ahb_reset_sync``     ``hresetn``           1        AHB half of the bridge (``hclk``)
=======================  ====================  =======  ==========================================

``cpl_ready`` and ``req_ready`` are still qualified by the core reset inside
the completion ingest and the request queue.

The fabric releases ``hresetn`` at an ``hclk`` edge. The AHB half therefore
uses a one-flop synchronizer that releases at that same edge and captures an
address phase in the first cycle after it. ``hresetn`` is timed as an
``hclk`` input with the AHB budget, so that its release meets the recovery
and removal window of that flop. ``ahb_hreadyout`` is forced high
by the asynchronously asserted reset. The core half of the bridge is reset by
``rst_n`` and ``hresetn`` together through a two-flop synchronizer in
``clk``. In test mode the synchronizers are bypassed.

No reset clears an SRAM. After every core reset each macro owner runs an
initialization pass, 256 cycles for most macros and 512 for the outstanding
table, whose tags are read and advanced rather than cleared. The passes run
in parallel, and ``req_ready`` and ``cpl_ready`` stay low until all have
ended.

2.4 Clock gating
----------------

A register bank whose load enable is a flop output, or a few gates from
flops, is clocked through a ``gpac_clock_gate`` and written without the
enable. One gate drives at most 32 registers, so that it forms one leaf
cluster of the clock tree and is placed beside its bank. A wider bank has one
gate per slice of 32 bits or fewer, and all slices of a bank share one
enable. A bank with a synchronous reset is gated only where its enable also
opens in reset. No enable takes a reset pin or a reset synchronizer's
output, because the reset falls at any time and the gate's latch is open
while the clock is low. Such an enable takes the reset from a flop of the
unit (``reset_q``), one edge late, and the bank behind it takes
``!rst_n || reset_q``, so its reset lasts one edge longer and a reset of a
single edge in test mode still reaches it. Internal valid, ready and
acknowledge signals come from flops, and the reset AND stands only at the
pins. ``scripts/check_gate_enables.tcl`` checks every gate's enable cone
for a reset pin or a flop with an asynchronous clear. Where the enable is formed late in the cycle (the list's
loads, the insert compare, a compare on SRAM read data, ``gnt_ready``), the
bank keeps its load multiplexer on the free clock, and the unit's section
gives the reason. The gates of the AHB half of the bridge are clocked by
``hclk``. No synchronizer flop is behind a gate.

Every gate's test enable is ``scan_en``. In ``shift`` every gate is open, so
each chain shifts at every clock edge. In capture (``scan_en`` = 0,
``test_mode`` = 1) a gate follows its functional enable, so a capture clocks a
gated bank exactly when functional operation would. The gate's latch is
transparent while the clock is low, so an enable that settles before the
rising edge at the gate takes effect in that cycle. An enable formed from a
flop that is reset is defined from the first cycle after reset.

The registers behind gates in the synthesized netlist of the freeze c999365
are given below by unit. The synthesized netlist of the present RTL holds
18,693 registers and 394 gates (run R15), and its split by unit has not
been counted again. Registers are counted in the netlist, where synthesis has
merged and removed some, so the unit tables of section 3, which count the
registers of the RTL, give slightly different figures. Registers that
synthesis names after a top-level net are counted apart.

==============================  =========  ===========  =====  =======
Unit                            Registers  Behind gate  Gates  Share
==============================  =========  ===========  =====  =======
scheduler                       5,446      4,138        152    76.0%
eligibility list                5,182      0            0      0.0%
request queue                   3,450      3,112        122    90.2%
delay filter                    1,298      557          20     42.9%
completion ingest               961        464          31     48.3%
feedthrough                     516        514          18     99.6%
pacer                           455        384          14     84.4%
registers                       342        330          29     96.5%
rate controller                 152        16           1      10.5%
AHB bridge                      96         74           7      77.1%
named after top-level nets      505        412          0      81.6%
stations and synchronizers      103        0            0      0.0%
Total                           18,506     10,001       394    54.0%
==============================  =========  ===========  =====  =======

The gated banks of the completion ingest, delay filter, rate controller,
registers and bridge are listed below. The other units list theirs in their
own sections.

=====================  ===================================  ==========================================  =====  =========
Module                 Bank                                 Enable                                      Gates  Registers
=====================  ===================================  ==========================================  =====  =========
``gpac_cpl_ingest``    initialization state                 pass running, or reset                      1      11
``gpac_cpl_ingest``    completion input flop                ``cpl_valid`` and ``cpl_ready``             2      33
``gpac_cpl_ingest``    input buffer, 4 entries              shift at a launch, or push into the entry   8      132
``gpac_cpl_ingest``    lookup, first stage                  launch                                      2      33
``gpac_cpl_ingest``    sample output flop                   output free and a queued or matched sample  1      26
``gpac_cpl_ingest``    sample queue, 3 entries              shift, or matched sample into the entry     3      78
``gpac_cpl_ingest``    pull id output                       id load                                     1      16
``gpac_cpl_ingest``    id caches, 2 entries per bank        take or fill of the entry                   8      112
``gpac_cpl_ingest``    sweep read bank and row              sweep read wanted                           1      10
``gpac_cpl_ingest``    pending sweep frees, per bank        sweep result with no free pending           4      56
``gpac_delay_filter``  initialization state                 pass running, or reset                      1      10
``gpac_delay_filter``  rate update output                   result valid                                1      32
``gpac_delay_filter``  result history, senders              result valid                                1      20
``gpac_delay_filter``  result history, sample and slice     result valid                                16     512
                       rows, two deep
``gpac_delay_filter``  delay readout data                   readout issued                              1      32
``gpac_rate_ctrl``     round-trip hold count                counting, excess above target, or reset     1      16
``gpac_regs``          configuration, one gate each         own write or reset (see below)              9      119
``gpac_regs``          counters, lower halves and carry     event, clear or reset                       9      153
``gpac_regs``          counters, upper halves               event with carry, clear or reset            9      144
``gpac_regs``          owner access                         ``reg_valid``                               1      27
``gpac_regs``          read data                            ``reg_valid`` or owner acknowledge          1      32
``gpac_ahb_bridge``    address phase, ``hclk``              address phase taken                         1      13
``gpac_ahb_bridge``    held address, ``hclk``               request launch                              1      13
``gpac_ahb_bridge``    held write data, ``hclk``            request launch                              1      32
``gpac_ahb_bridge``    read data, ``hclk``                  handshake finish                            1      32
``gpac_ahb_bridge``    register access address, ``clk``     access issue                                1      13
``gpac_ahb_bridge``    register access write data, ``clk``  access issue                                1      32
``gpac_ahb_bridge``    response data, ``clk``               access complete                             1      32
=====================  ===================================  ==========================================  =====  =========

A write of ``RATE_MIN`` also opens the gate of ``RATE_MAX``, and a write of
``MAX_PULL`` that of ``BUCKET_DEPTH``, because either write can raise the
other register. These two keep a multiplexer behind their gates for the
raise. The held address, write data and read data of the bridge change only
at the launch, issue, finish and completion of a handshake, so they stay
stable while the handshake is open, as before.

The sample output flop and the sample queue entries of the completion ingest
load on an enable that leaves out the timeout test, which is the deepest
logic of its cycle. A late completion can then write the output flop or the
first free queue entry, but it marks neither valid, and the delay filter
reads the sample only with ``smp_valid``. The sweep read bank and row load
whenever a sweep read is wanted, also when the write-back takes the bank,
and are used only with the read's valid bit.

The registers that stay on the free clock are given below with their reason.

=====================  =========  =====================================================================
Module                 Registers  Reason
=====================  =========  =====================================================================
``gpac_cpl_ingest``    523        load every cycle: time base, second and third lookup stages,
                                  write-back buffer (it shifts and ages every cycle), sweep second stage
``gpac_cpl_ingest``    64         free-list heads and sweep rows: synchronous reset, and an enable from
                                  the tag match on the table output or the sweep read choice of the
                                  same cycle; they keep their multiplexers
``gpac_cpl_ingest``    107        valid, count, turn and busy flags with synchronous reset
``gpac_delay_filter``  759        read, merge and result stages, loaded every cycle
``gpac_delay_filter``  18         valid, history and readout state with synchronous reset, and the
                                  2-bit readout lane, which costs less as a multiplexer than a gate
``gpac_rate_ctrl``     129        station, excess, factor and step stages, loaded every cycle
``gpac_rate_ctrl``     16         rate R: synchronous reset, and its update is the clamp decision,
                                  the deepest logic of the cycle
``gpac_rate_ctrl``     9          valid and event flags with synchronous reset
``gpac_regs``          13         event flops, access state and ``STATUS``, loaded every cycle
``gpac_ahb_bridge``    15         handshake and data-phase state, single bits with their own reset
=====================  =========  =====================================================================

The synchronizers of the bridge are ``gpac_sync`` instances on the free
clocks.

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
wrappers                    with users                               SRAMs, clock gate, synchronizers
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


Equal keys are kept in the order in which they were stamped. Each entry
carries four mark bits (section 3.3.1), and each insert a tie vector that
selects at most one of them. An insert goes ahead of the equal entries whose
selected bit is set and behind the others. The shift network is correct only
when the insert compare is 0 up to the insert place and 1 from there on, so
every mark bit must rise at most once along a run of equal keys. The list
keeps this by itself, whatever marks and tie vector the scheduler supplies.
The marks of an insert are held between those of its equal neighbours (ORed
with the entry ahead of it and ANDed with the entry behind it), a new park
clears its bit in every entry, and a key clear drops the calendar bit in
every entry of one key, the insert included. Each entry compares its key with
the key clear's key from flops, beside the insert compare. The assertions
``insert_in_order``, ``keys_in_order`` and ``marks_in_order`` check the insert
compare, the key order and the mark order in simulation.

The list (5,505 registers) has no clock gate. Every bank of it is loaded from
the insert and pop decision of the same cycle, as the table below shows, so
every bank keeps its load multiplexer on the free clock.

==============================  =========  ==============================================================
Bank                            Registers  Load enable
==============================  =========  ==============================================================
entries, 32 x 161               5,152      ``load[i]``, from the insert compare against entry i and the
                                           insert and pop of the cycle
stamp marks, 32 x 4             128        every cycle, shifted with ``load[i]`` and cleared by a new park
                                           or a key clear
evicted entry                   161        ``evict_take``, the insert of the cycle on a full list
last key                        24         the compare of the new key against the last key
valid bits, count, evict valid  40         synchronous reset
==============================  =========  ==============================================================

The pop starts from the scheduler's registered serve decision, but the
insert place and the eviction come from the compare of the inserted key with
every entry in the same cycle, so ``evict_take`` and the loads cannot be
registered a cycle earlier without moving the insert. The marks of the insert
are formed from the equality compare beside it and reach the mark registers as
data, not as load enables.

3.3 Scheduler and calendar
--------------------------

Senders beyond the list's capacity wait in a calendar of 512 slots, each
16,384 units of virtual time wide. The largest stamp is 64 x 65,535 =
4,194,240 units, which needs 256 slots, so the calendar spans twice the
largest stamp. A stamp enters the list if it precedes the list's last entry,
or if the list has a free place while the calendar is empty. While every
backlogged sender fits in the list (list, calendar, push queue and entries
in flight together at most ``LIST_DEPTH``, each sender counted once), every
stamp enters the list, which then holds a place for it, so no stamp goes to
the calendar side and none is evicted. A full list that takes an entry evicts its last one to
the calendar. The list is refilled from the current slot into free places.
Calendar pushes and pops work at the slot's head, so the link and the finish
time of the pushed sender share one row write. The head of the current slot
is held in flops. A push into an earlier slot, which a stamp taken from V
after the current slot was loaded can need, makes that slot the current one,
and the old head is written back to its own row in the same write. The
current slot is therefore always the earliest occupied one.

Each slot row also keeps, in bits 14 to 0 beside the head, the smallest stamp
pushed to the slot since it was last empty, as stamp bits 23 and 13 to 0
(bits 22 to 14 are the slot). The push reads the row for its link anyway, so
the minimum is written with the head in the same write, and the current
slot's minimum is held in flops beside its head. Pops leave the minimum as it
is, so it is a lower bound of the slot's stamps.

The head of the following occupied slot is held in flops as well. It is
read from the calendar once the slot search has settled on the new current
slot, and a push onto that slot, or into an empty slot between the two,
replaces it. A pop that finds no successor makes the following slot the
current one in the same cycle, so the pops go on every second cycle across
the end of a slot. A search result is used once no slot has become occupied
or empty for three cycles, and a push onto an occupied slot does not count
as a change. Only when the following slot is not known yet does the current
slot stay empty until the search and a load have found the next one.

The following slot's minimum is held in flops beside its head and moves
with it. It is read from the row with the head, and a push that replaces
the head replaces it with the push's own minimum, the one written to the
row. The pop that makes the following slot current loads it into the
current slot's minimum in the same cycle. An early push makes the old
current slot the following one, with its head and minimum. A push that was
launched in the cycle the current slot ended updates the minimum of the
slot it lands in, by the flags corrected at the landing (section 3.3.1).

Every grant while the list holds fewer senders than are backlogged takes
three accesses to the scheduler slices. The pop reads the popped sender's
row, and the push reads the pushed sender's row and writes it back with the
new finish time and link, because the row holds two senders and the macro
has no write mask. A pop goes ahead of the write of a push on its bank,
which then slips by one cycle into a row register of its own. Pops come
every second cycle at most, and while the list is short every pop that is
lost is a grant lost, whereas a push can wait in its queue. The bank is free
of pops in the cycle after a pop, and no other access reaches it between
the read and the slipped write, so row mates never lose an update. Only the
slice row slips. The calendar row, with the slot's head and minimum, is
written in the push's own cycle, so a push onto the slot just written still
takes the link and the minimum from that write.

The push queue offers its four front entries to the calendar engines. When
the head's slice bank or calendar bank is taken, one of the three entries
behind it may start first. Equal stamps must reach their slot in the order
in which they were pushed, so an entry waits while an entry ahead of it
other than the head carries its stamp. An entry with the head's stamp goes
as a pair with the head: it becomes the slot head with the head as its link,
and the head takes the link that the pair found. The head then writes its
slice row without touching the calendar, and a pop of the head waits for
that write. The slot reads as if the head had landed first, and the pushes
of the other bank do not wait for the head's bank. Pushes of different
stamps into one slot may pass each other, because the slot's head, minimum
and occupancy do not depend on their order. The read pointer steps over
that entry when the head starts, and only one entry is ahead of the head at
a time. A push also starts beside the load of the following slot's head
unless both need the same calendar bank.

The slot search sees only the slots already written, not the pushes that
wait in the push queue. When the current slot empties, the list can be
refilled from a later slot before a queued push makes an earlier slot
current again. While the list's last entry lies in a later slot than the
current one, the list is therefore also refilled when it is full. A refill
whose slot precedes the slot of the last entry is inserted, and the last
entry is evicted to the calendar. Every list entry thus precedes every
calendar entry, up to the width of one slot, once the refills in flight have
landed. The slot test is registered, so a pop may follow it by one cycle. A
refill that then finds the list full, and whose slot does not precede the
last entry's, goes back to its slot.

The refills in flight form a ring of six entries in pop order. A pop takes
the tail, the descriptor reads go out from the oldest entry not yet read,
and the former takes the head. The reads land in the order they go out, so
the refills reach the former in the calendar's order.

The calendar orders senders only by slot, and the last pushed first within a
slot. When the backlog falls to ``LIST_DEPTH`` or fewer, no stamp enters the
calendar side any more, and it only drains into the list. A serve is then
made only when its stamp goes ahead of every stamp still on the calendar
side, which registered lower bounds of those stamps decide (section 3.3.1).
The serves therefore go on while the calendar drains, and no sender waiting
there is passed.


3.3.1 Serve pipeline
~~~~~~~~~~~~~~~~~~~~

A serve can happen only in every second cycle, when ``phase`` is low after
the initialization pass. The decision of a serve cycle is therefore formed in
the cycle before it, from the state as it will stand at the serve, and
registered. In the serve cycle the served entry's source, the pop of the
list, the chain read of the successor word and the park take all start from
flops. Nothing can be served before the initialization pass has ended, so the
phase alone marks the cycle in which the decision registers are loaded.

The registered decisions are listed below.

==================  ==========================================================  ============================================
Register            Holds for the next cycle                                    Formed from
==================  ==========================================================  ============================================
``src``             source of the serve: list, former or park                   candidate stamps, marks of the head, the insert
                                                                                and the park, calendar side empty (unchanged)
``src_park``        park entry that is the source                               earliest landed or complete park by the
                                                                                registered park order
``serve_q``         the serve takes place                                       source valid, source order against waiting
                                                                                parks, fit test with the calendar side's
                                                                                lower bounds, and the output, park, push and
                                                                                operation queue room (at most 7 of 8
                                                                                entries) and the weight urgency as they
                                                                                stand after the cycle
``chain_q``         the serve reads its successor's successor word              head change of the entry and the next-valid
                                                                                bit of the matching read-ahead entry
``rab_match_q``     read-ahead entry that holds the entry's successor word      buffer after the landing and clears of the
                                                                                cycle
``pk_take_q``       a complete park goes to the list or the calendar            park states after the cycle, serve and
                                                                                source, push queue room
``pk_idx``          the park that is taken                                      lowest complete park after the cycle
==================  ==========================================================  ============================================

The entry that a serve takes is known one cycle ahead. It is the list head,
or the entry inserted in the cycle before if its stamp precedes the head,
because nothing pops between serves. An activation or a park is served
ahead of the list only when a list entry or the insert of the cycle follows
it. With the list empty, it is served only while the calendar, the push
queue and the refills in flight are empty, and otherwise it goes to the
calendar by its insert rule. A refill, which comes from the earliest slot,
and a park ahead of it can be served.

While every backlogged sender fits in the list (``fits_q``), nothing enters
the calendar side, and a source is served only when its stamp goes ahead of
every stamp still there. Because nothing enters it, lower bounds taken from
the registers of one cycle still hold in the next, and they are registered
in four groups (``side_min``). The first holds the current slot's minimum,
or without a current slot head the start of the slot being loaded or of the
slot after the current one, together with the push being written and the
former's third stage. The second holds the first four refills of the ring,
and the third its last two and the former's first two stages. The fourth is
the push queue's own bound, which takes a push or an eviction in the cycle
it comes and is dropped one cycle after the queue has emptied, so that it
still covers the push that left it. The former's result is a serve candidate
itself and is chosen among the sources. Bit 23 of a slot's start follows
from V, since every calendar stamp lies within 64 slots behind and 448
ahead of V's slot. A stamp equal to a bound goes first only when its calendar
bit is clear, by the rule that places a refill in the list. Each candidate
is compared with the four bounds beside the source choice, and the choice
selects the result.

Equal finish times go to the earlier stamp. Every list entry carries one
mark bit per park, set when the entry was stamped after that park was made,
and a calendar bit, set when it was stamped after every equal stamp on the
calendar side (calendar, push queue, push in flight, refills in the ring and
the former). A new park clears its bit in every entry and in the other
parks' marks. A stamp pushed to the calendar or evicted clears, one cycle
later, the calendar bit of every equal entry and park (``key_clear``). A
refill that goes back to its slot clears nothing, since it was on the
calendar side all along. A park therefore wins a tie against a list head or
insert whose bit is set, and a park taken into the list goes ahead of the
equal entries whose bit is set. A refill goes ahead of the equal entries
whose calendar bit is set, and wins a tie against a head, insert or park
whose calendar bit is set. Its own calendar bit is set, because the calendar
returns the equal stamps of a slot newest first, and the list takes its park
bits from its equal neighbours. A restamp or an activation counts as stamped
after every park and every calendar stamp. A park wins a tie against an
activation. Among several complete parks the one with the earliest stamp is
the candidate, and of equal stamps the one made first. The order of every
pair of parks is registered when the later one is made (``park_first``), from
the restamp's key and the other park's key, so the choice takes flops and the
complete bits only.

While ``LIST_DEPTH`` or fewer senders are backlogged, a stamp made then
enters the list with its calendar bit set and keeps it, so it is ordered
exactly against every other stamp, refills included. Two equal stamps that
were both made while more senders were backlogged, one of them still on the
calendar side when the backlog falls, are ordered only as far as the
calendar bit tells. A list entry stamped between two equal calendar stamps
goes ahead of the older one, and stamps that reached the calendar later than
they were stamped (evicted, parked or returned refills) come back out of
stamp order. Such a tie can be served out of stamp order until the last
stamp of that time has been served, which is a miss against the stamp order
of equal finish times. The former's result holds
still while it is the source, since the former moves only when its result
is taken or served. A park is a candidate only once its successor word has landed, and
the fields that the decision needs are complete from the landing on.

Everything else that can change in the cycle between serves is taken as it
will stand at the serve, as listed below.

=========================  ==========================================================================
Change in the cycle        Treatment
=========================  ==========================================================================
list insert                the inserted entry is the next head if its stamp precedes the head
eviction                   leaves the list's last place, not its head, and its push is counted in
                           the push queue room after the cycle
link notice                no effect, because the lookup of late links stays in the serve cycle
former result or refill    no effect while the former is the source, because it does not move
weight write               no effect on entries, which keep their own weight, and the urgency is
                           taken after the cycle
read-ahead landing, clear  the landed entry is compared with the landing descriptor, cleared entries
                           drop out, with the clear terms that the buffer itself uses
park landing               a park whose successor word lands in the cycle is a candidate from the
                           next decision on, as in the serve-cycle formula
counters                   output, park, push and operation queue counts and the weight wait count
                           are taken at their next values, which also load their registers
=========================  ==========================================================================

The list insert and the first push source take their key and entry by
``s1_valid`` and the park take, because a restamp, a park take and a former
take never fall in one cycle, and no longer by the insert decisions that
compare against the last stamp. The four front entries of the push queue
are registers that hold the entries at the read pointer and after it, so
the calendar engines start from flops. The registers and their flags are
loaded from the queue's own registers at the first four places, and never
from the push data of the cycle, which the serve decision makes late. An
entry written in a cycle is therefore offered from the cycle after the
next, and after a step of the pointer by one the fourth entry, and after a
step by two the third and fourth, are offered from the next cycle on. A
push launched in the cycle in which the current slot ends lands after the
slot order has moved on. Its flags are corrected at the landing by a
registered bit of that step: onto the new current slot it counts as a push
onto the current slot, and onto the old slot or a slot before the new one
as an early push.

The start test of a push takes registered terms only. The banks of the
window's senders, of the landing push, of the current slot's head, of a
stored activation and of a weight access are kept in flops beside their
senders. Every queue entry keeps the occupancy bit of its slot. Compares
of the slot with the cycle's set and clear of ``occ`` keep the bit current,
and in the cycle after its write the entry looks its slot up once, from a
copy of the written slot, so no lookup follows a late key. The window's
occupancy is loaded from these bits as they will stand after the cycle.
The window's early and current-slot flags are registered
against the current slot as it will stand after an advance of the cycle.
They count while the current slot does not move otherwise (a load, an early
push or an idle calendar). In the cycle after such a move a push does not
start beside a pop, and its calendar read is bounded as for a push off the
current slot. The push's own flags, which the landing takes, are formed
exactly.

The room test for a refill pop is made a cycle ahead on the counts as they
will stand, the list's count following the list's own insert and pop rules.
A serve is refused once the operation queue will hold 8 entries. At 7 it is
still allowed, because the operation of the serve before is already counted
and the new serve's own operation enters two cycles later, so the queue
reaches 8 at most. The size of the first pull of a successor word,
``clip(units + 1, cfg_max_pull)``, is compared on the units read, so that
the increment runs beside the compare.

Each registered decision is checked in simulation against the formula of
the serve cycle by the assertions below. Synthesis ignores them. The checks
of the slot minimums and of the serve against the calendar read a record of
the stamps on the calendar that only simulation keeps.

=========================  ===============================================================================
Assertion                  Checks
=========================  ===============================================================================
``serve_as_formula``       the serve equals the serve-cycle formula in every cycle
``match_as_lookup``        the match vector equals the read-ahead lookup of the served entry's successor
``chain_as_formula``       the chain read equals head change, hit and next-valid of that lookup
``take_as_formula``        the park take and its entry equal the serve-cycle formula in every cycle
``places_as_formula``      the refill room test equals the sum of the list count and reservations
``head_as_queue``          the push queue's front registers equal the entries at the read pointer and after it
``push_room``              the push queue never holds more than 13 entries
``push_apart``             a push that starts ahead of the head carries a stamp of no entry ahead of it
``push_held``              the queue holds 14 places at most, an entry that started ahead of the head
                           included, and at most one entry is ahead of the head
``slip_alone``             a slipped push write has its slice bank to itself
``early_apart``            a pop never meets the landing of an early push
``early_as_order``         the window's registered occupancy is exact, and so are its early and
                           current-slot flags while the current slot moves only by advances
``occ_as_entries``         the occupancy bit of every waiting entry equals ``occ`` of its slot from
                           the cycle after its lookup on
``slice_reads_apart``      a push read has its slice bank to itself, and an activation read never
                           shares a bank with a waiting weight read
``banks_as_senders``       every registered bank equals the bank of its sender
``follow_in_order``        the following slot is the first occupied slot after the current one
``cur_min_bound``          the current slot's minimum lies in that slot and precedes or equals each
                           of its stamps
``follow_min_bound``       the following slot's minimum precedes or equals each of its stamps
``row_min_bound``          the minimum that a push writes to a row precedes or equals each stamp of
                           that slot, the pushed one included
``opq_room``               the operation queue never holds more than its 8 entries
``park_in_order``          no park is served while park 0 is complete with an earlier stamp
``sources_apart``          restamp, park take and former take never share a cycle
``fits_room``              while every backlogged sender fits, no insert meets a full list and nothing
                           is pushed
``clears_apart``           a push and an eviction never clear calendar bits in the same cycle
``serve_before_side``      a serve decided while every sender fits goes ahead of every refill in the ring
                           and the former, an equal one only with its calendar bit clear
``serve_before_calendar``  the same serve goes ahead of every stamp on the calendar and of the push
                           being written
``refill_tail``            a pop finds the refill ring's tail free
``refill_head``            the refill ring's head has landed whenever any refill has
=========================  ===============================================================================

3.3.2 Clock gates of the scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gated banks are listed below.

====================================  =========  =====  ======================================================
Bank                                  Registers  Gates  Enable
====================================  =========  =====  ======================================================
former stages 1 to 3 and result       628        20     former moves
result stamp                          24         1      former moves, or an activation waits for its stamp
served pull                           240        8      serve
pull output, 2 x 48                   96         4      serve into the entry under the write pointer
push queue, 16 x 54                   864        32     entry under the write pointer, or the one after it
                                                        when an eviction arrives
push in flight                        70         3      a push can start
slipped push write                    137        5      a push writes
operation queue, 8 x 21               168        8      restamp done into the entry under the write pointer
read-ahead buffer, 8 x 60             480        16     landing into the entry
refill entries, 6 x 60                360        12     pop into the entry at the ring's tail
refill words, 6 x 64                  384        12     refill word landing for the entry
parks at the park, 3 x 77             231        9      park into the free entry
parks at the landing, 3 x 52          156        6      park or landing of the entry
park products, 3 x 32                 96         3      park or landed entry
late links, 4 x 37                    148        8      notice while the entry is the free one
activation entries, 2 x 85            170        6      activation taken into the entry
activation weights, 2 x 16            32         2      weight read for the entry
weight request                        28         1      weight access starts
weight read data                      16         1      weight read
Total                                 4,328      157
====================================  =========  =====  ======================================================

Five banks load on a wider enable than their update, so that the gate opens
on flops alone. The push queue writes the entry under the write pointer in
every cycle, and the one after it when an eviction arrives, with data that
no push meant for it when there is none. Both entries are always free,
because the queue never holds more than 13 waiting entries and one entry
that started ahead of the head. Its sources (restamp, park take and former
take) act at most once a cycle, each adds one entry at most, in its own
cycle or as an eviction in the next, and each needs 10 entries or fewer when
it acts, a restamp when its serve was decided. A free late-link entry takes
the fields of every notice and becomes valid only with a kept one. The push
in flight loads whenever a push can start and is read only in the cycle
after the push started. The slipped push write loads whenever a push writes
and is read only in the cycle after a slip. The pop head loads every cycle
and is read only in the cycle after a pop.

The registers left on the free clock are listed below.

=====================================  =========  ===================================================================
Group                                  Registers  Reason
=====================================  =========  ===================================================================
write-back scoreboard, 8 x 20          160        enable is the calendar push start, decided late in the cycle
write-back queue, 8 x 20               160        same, and a wider enable would change the write-back port while
                                                  it is idle
read-ahead requests, 2 x 10            20         enable follows the next-valid bit of the landing word
current slot head and its bank         11         enable follows the link bit of the popped slice row
slot minimum and push queue bound      64         enables of 1 to 24 registers each, the push queue bound's a push
                                                  decided late in the cycle
occupancy, counters, pointers, flags   734        synchronous reset
loaded every cycle                     517        no enable (push queue window of 4 x 54 and its flags, occupancy
                                                  bits of the 16 queue entries, slots of the last writes, following
                                                  slot head and minimum, calendar search, read tags, pop head,
                                                  registered decisions, slot test of the list's last entry, fit
                                                  test of the backlog, park marks and calendar bits, calendar
                                                  side bounds, clear key)
park order, 6                          6          too few for a gate, loaded when a park is made
Total                                  1,672
=====================================  =========  ===================================================================

Of the scheduler's 6,000 registers, 4,328 are behind 157 gates and 1,672
stay on the free clock, 493 of them behind a multiplexer. ``phase``,
``serve_q`` and ``pk_take_q`` reset to 0, so no serve and no park take
follow a reset. ``chain_q`` and the match vector have no reset and are read
only with ``serve_q``. The calendar side bounds and the clear flag have no
reset either, because all their terms are 0 in reset and no serve is decided
before the initialization pass ends.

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

The request engine issues one request every two cycles, the rate of the
single-port queue slice. In the issue cycle it reads the sender's row of the
queue slice and the backlog bit and allocates a descriptor. The descriptor
comes from the bank with the shortest bank queue. On a tie the banks are
tried in turn from the one given by two bits of a 7-bit linear feedback
shift register (x^7 + x^6 + 1), which steps at every issue, so that
requests taken while the bank queues are idle spread over the four banks.
The start bank is not taken from the sender number, because a set of
senders whose weights repeat with their low sender bits would then keep
every busy sender's descriptor in one bank.
In the slice cycle it writes the new tail, compares the old tail with the
retire table and writes the new descriptor's word. The request then finishes with a link
behind the old tail, an activation or a hand-off to a retire, and the next
request issues in the same cycle. The request's link or activation waits
until the descriptor's word is written, and a bank with a new descriptor
still to write runs no queue operation.

A request that cannot finish at once moves to a held register, and the next
request issues all the same. This happens when its descriptor write met a
scheduler read of the bank, its tail's bank queue is full, or the activation
register is taken. The held request finishes first, so links and activations
leave in request order, and its descriptor write goes ahead of the engine's.
The engine waits in its finish state only while the held register is still
taken by the request before its own.

A scheduler operation (a free or a retire) is queued behind a link, a
retire follow-up or an offset write-back to its bank in the same cycle,
in the slot after theirs. A retire takes two slots, its read and behind it
the free of the retired descriptor. The operation waits for its bank only
when the queue has no room for its slots and for the enqueue ahead of it.

A retire needs a free entry of the retire table and room in its bank queue.
It is also held in the slice cycle of a request of its sender, and while a
link to the retired descriptor is decided but not yet queued, so its read
follows any such link in the bank queue. Every other request of the sender
meets the retire through the tail compare or links behind a later
descriptor.

The free runs in bank order after the read. A read that runs while the
bank's free descriptor cache has room pushes the descriptor into the cache
and leaves the queue together with its free, because that free needs no
access of the bank. When the read returns, the entry clears the backlog bit,
activates the sender with a descriptor that a request handed to it, or, when
a request has linked behind the descriptor, queues a read of the successor
and activates the sender with its word. The entry is released when its
activation is taken, or one cycle after its read returns when no activation
is due, so that a request of the sender issued in the cycle of the clear
still meets it in the tail compare. An entry therefore lives at least six
cycles with a successor and three without. At one retire in two cycles, as
with one-pull messages, four entries leave each retire eight cycles.

The activation register takes a request's activation ahead of a retire's.
Requests finish at most one in two cycles, so a retire's activation waits at
most one cycle for each.


3.4.1 Request queue timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The terms below are formed a cycle early from flops, or written one cycle
late, so that neither the scheduler's read steal nor a queue-slice compare
feeds a wide adder or a wide fanout in the cycle it arrives.

=========================  ===================================================  ===============================================
Term                       Organisation                                         Cycle behaviour
=========================  ===================================================  ===============================================
Descriptor count           ``avail`` takes the frees of a cycle one cycle       ``req_ready`` unchanged. The free count is
                           late (``free_count``), and a request when it is      ``avail + free_count - in_valid``, and
                           pushed rather than at the handshake. ``ready_q``     ``ready_q`` is decided from zero and one flags
                           uses zero and one flags of ``avail_next``            of ``avail_next`` and the cycle's frees
Zero-length flag           Registered at the pins with the request              ``ev_req_zero`` and ``ev_req_accepted`` unchanged
Buffer room                Compared for each outcome of issue and handshake     unchanged
Head sender                Register holding the buffer head after the cycle's   unchanged, valid while a request is buffered
                           write
Allocation                 Pairwise compares of the bank queue counts in        unchanged, least loaded bank, on a tie the
                           parallel, tie order from ``tie_seq[1:0]``            first from the bank named by the sequence
Second and third slot      ``op_room`` from the bank's count, a link,           ``op_ready`` has the same inputs as with one
                           follow-up or write-back to the bank and              slot, and the slot gates open on them
                           ``op_retire``, beside the single-slot grant
Fresh counter              Incremented one cycle after the issue from           unchanged, the next issue is at least two
                           ``fresh_take``, and the list pop reads the limit     cycles after the last
                           through ``fresh_out``
Late backlog set           Written one cycle after the tail compare from        unchanged, an issue of the same sender in
                           ``late_set_q``, with the sender still in             between reads the pending set
                           ``rq_sender``
Hand-off word              Written to the retire entry one cycle after the      ``act_word`` unchanged, an activation in that
                           tail compare from ``handoff_q``                      cycle takes the word from the request
Backlog clear              The returning retire read and the sender compares    unchanged, at most one retire read returns in
                           of its entry are selected from flops                 a cycle
Bank heads                 Steal of the scheduler applied last, and a pop at    unchanged, since the address of an idle bank is
                           the head presents the list head as address           not used
=========================  ===================================================  ===============================================

The retire hold of ``op_ready`` compares ``op_desc`` with the tails of the
decided links, which are flops, and ``op_sender`` with the sender of a request
in its slice cycle, never with the queue-slice read. Each precomputed term is
compared with the sum or read it replaces by an assertion in the RTL, and so
are the conditions that the late writes and the retire hold rely on.

3.4.2 Clock gates of the request queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request queue has 3,640 registers. 3,295 of them sit behind 125 clock
gates of at most 32 registers each, and the unit takes ``scan_en`` for the
gates' test enable. The gate enables are formed from flops, the request pins
and the scheduler's queue outputs, and none depends on the bank arbitration
of the same cycle. The gated banks are listed below.

===============================================  =========  =====  ==================================================
Bank                                             Registers  Gates  Gate opens when
===============================================  =========  =====  ==================================================
Pin stage, request word and zero-length flag     49         2      handshake on the request pins
Input buffer, four entries                       168        8      a request is pushed into the entry
Initialization pass                              9          1      reset, or the pass has not ended
Free descriptor caches, 4 x 4 slots              128        16     a list pop returns, or a free or a retire read
                                                                   with room is at the bank queue head, and the
                                                                   slot is next
Backlog bits, 32 slices of 32                    1,024      32     reset, a waiting clear, a pending late set, or a
                                                                   buffered request in the idle or finish state
                                                                   addresses the slice
Request fields                                   52         2      an issue can happen in the cycle
Tail and hand-off flag                           11         1      the slice cycle of a request
Held request                                     64         3      the engine's request leaves its finish state
Link notice                                      30         1      a link is enqueued
Retire entry sender and descriptor               80         4      a retire waits at the port and the entry is free
Retire entry word                                256        8      the hand-off of the last cycle or a successor
                                                                   word returns for the entry
Bank queue slots, 4 x 8                          992        32     the queue has room, some request is for the bank,
                                                                   and the slot is next, or a second operation or
                                                                   a retire's free is due and the slot is the one
                                                                   it takes
Read-modify-write operation fields               92         4      the bank is idle and a link or offset is in its
                                                                   head slot
Read-modify-write word                           256        8      the word of a read-modify-write returns
Activation word, sender and descriptor           84         3      the activation register loads
Total                                            3,295      125
===============================================  =========  =====  ==================================================

Several gates open on a wider condition than the update itself. A queue or
cache slot at its write pointer is free, so it is written whenever a
candidate exists, and only an accepted enqueue moves the pointer. The request
fields, the entry sender and descriptor and the read-modify-write fields are
not read outside their request, entry or operation, so loads that are not
followed by one change nothing. The held request loads whenever the engine's
request leaves its finish state, also when that request finishes at once,
and counts only while ``finish_valid`` is set. The read-modify-write word also
loads in the cycle that writes it back, since it is read only while
``rmw_held`` is set.
Inside a backlog slice each bit keeps its decoded set and clear.

The registers listed below stay on the free clock.

==========================================  =========  ========================================================
Group                                       Registers  Reason
==========================================  =========  ========================================================
State and counters                          189        synchronous reset and updated in most cycles (retire,
                                                       read-modify-write, buffer, queue, cache and free-list
                                                       state, ``fresh``, ``avail``, valid and ready flags)
``rt_next``                                 40         enable holds the tail compare of the queue-slice read
                                                       and the next-valid bit of the descriptor read of the
                                                       same cycle
``list_head``                               32         enable is a spilled free, decided by the bank
                                                       arbitration after the scheduler's read steal
``rmw_row``                                 32         enable is the start of the operation, decided by the
                                                       same arbitration, and the row drives ``wbk_row`` in
                                                       every cycle, so it cannot load early
``rq_written``, ``finish_written``          2          set by the descriptor write, which the same
                                                       arbitration grants
``rt_late``, ``rt_cleared``, ``rq_link``    9          set by the tail compare or the returning read of the
                                                       same cycle
Registers written in every cycle            34         no enable (``acc_tag``, ``clear_sender_q``,
                                                       ``head_sender``, ``handoff_idx_q``)
Total                                       338
==========================================  =========  ========================================================

3.5 Completion ingest
---------------------

The outstanding table has four banks, selected by slot[1:0], each with a free
list threaded through its free entries and a few free ids cached in flops.
The pacer takes ids from the banks in turn. The write-back of a grant's entry
arrives at the west edge a fixed number of cycles after the grant's transfer
and waits in an eight-entry buffer for a slot in which the completion does not
use its bank. Write-backs come with the grants and cannot wait, so from five
entries on no completion is launched. The completion launched in the cycle
before holds its bank for the next two cycles, and each of them takes at most
one arrival; after that a write-back leaves every cycle. The buffer therefore
holds at most seven entries, which an assertion checks in simulation. The
sweep reads the table in idle cycles and frees entries older than
``TIMEOUT``.


The banks that the completion's read and free hold, and the banks that a
sweep read holds, are registered one cycle ahead, from the launch, the read
stage and the sweep read choice. The arbitration of the table ports therefore
starts from flops, and the write-back word is selected one-hot from the
oldest open entry. The timeout test of a completion and that of the sweep
form the carry of arrival (or time base) less issue time less ``TIMEOUT``
beside the subtraction instead of after it. No port sees a change: every
completion, sample, free, sweep and write-back takes the cycle it took
before, and the loop from completion to grant stays at 17 cycles.

3.6 Delay filter and rate controller
------------------------------------

The delay filter reads the sender's sample row and its delay-slice row,
shifts the sample in, takes the minimum of eight and updates the average, and
writes both rows back. A row scoreboard forwards rows between back-to-back
samples of one sender or of senders that share a delay-slice row. The rate
controller uses 8-bit gains, so each of its two products is a 16 x 8
multiply of one cycle.


Both products of the average stay in carry-save form until the result stage.
The read stage reduces g x d to a sum row and a carry row, the merge stage
adds the rows of (256 - g) x A to them in a second carry-save tree, and the
result stage adds the final two rows in one 24-bit adder, as it added the two
products before.

The rate controller forms the cut rate whole in its multiply stage, as
R - ((R x f) >> 8) = (R x (255 - f) + R + 255) >> 8, with the two extra rows
in the carry-save tree of the partial products and one adder after it. A
factor of 256 or more is taken as 255, which leaves (R + 255) >> 8. The clamp
stage compares the cut rate with ``RATE_MIN`` and ``RATE_MAX`` directly,
instead of as a three-input sum with the rate and the cut amount. Each
configuration register is still read in the same stage as before, so the
stages hold the work below and the update keeps its four cycles.

=====  ==================================================  ==============================
Stage  Work                                                Registers read
=====  ==================================================  ==============================
1      excess A - D, sign and zero                         ``TARGET_DELAY``
2      f = (``CUT_GAIN`` x (A - D)) >> 8                   ``CUT_GAIN``
3      cut rate, raised rate, round-trip gate              ``INCREASE_STEP``, R
4      clamp and select                                    ``RATE_MIN``, ``RATE_MAX``, R
=====  ==================================================  ==============================

3.7 Pacer
---------

The pacer adds the rate to its token count every cycle, releases the oldest
pull when the count covers its size, and queues released pulls for the
grant output. The grant output flops stand at the east pins, and
``gnt_ready`` reaches only the output register's load enable.


The pacer (520 registers) is gated as below.

===========================  =========  =====  =================================================
Bank                         Registers  Gates  Enable or reason for the free clock
===========================  =========  =====  =================================================
pull buffer, 2 x 48          96         4      entry free and under the write pointer
pull id buffer, 2 x 16       32         2      entry free and under the write pointer
grant queue, 4 x 64          256        8      entry under ``grant_write`` (see below)
output register and flags    69         none   load enable follows ``gnt_ready`` in the cycle
token count                  24         none   synchronous reset, written every cycle
pointers and ready flags     16         none   synchronous reset
write-back register          27         none   synchronous reset, written every cycle
Total                        520        14     384 gated, 136 on the free clock
===========================  =========  =====  =================================================

The output register holds a copy of the oldest grant, which stays in the
queue until its transfer, so the four entries include it and at most four
pulls wait between release and transfer. The entry under ``grant_write``
takes the head in every cycle and a release only moves the pointer. In a
full queue that entry is the oldest one, already copied to the output
register and never read again, so the write needs no guard.

``gnt_ready`` has 387 ps inside the block. A gate on the output register
would put it on a clock-gate setup check, so the output register keeps its
load multiplexer. The empty flag is held in four copies, one for each
16-bit quarter of ``gnt_data``, and ``out_valid`` loads on its own complement.
Each OR between ``gnt_ready`` and a load enable therefore drives at most 17
loads. The copies are equal at every cycle after a core reset.

The feedthrough (516 registers) is gated as below. Each stage is cut into
nine slices of 28 or 29 bits.

===========================  =========  =====  =================================================
Bank                         Registers  Gates  Enable or reason for the free clock
===========================  =========  =====  =================================================
west stage data              257        9      ``ft_in_valid``, straight from the pin
east stage data              257        9      west valid and the core reset
west and east valid          2          none   synchronous reset
===========================  =========  =====  =================================================

The ASAP7 flops have only an inverted output. The west stage holds the bus
as received and the east stage holds its complement, so every ``ft_in_data``
pin drives a west flop's D directly, every west flop's QN drives an east
flop's D directly, and every ``ft_out_data`` pin is driven directly by an
east flop's QN. ``ft_out_valid`` is the east valid flop ANDed with the port
reset.

3.8 AHB bridge and registers
----------------------------

The AHB slave crosses to the core through one bridge: a four-phase request
and acknowledge handshake through two-flop synchronizers, with the address,
write data and read data held stable while the handshake is open. All
configuration registers and counters are in the core domain. The core's
reset state reaches the AHB side through a synchronizer. Nothing else crosses
between the domains.


Each 32-bit event counter is two 16-bit halves. A flop beside the lower half
is set while that half holds 0xFFFF, and the upper half counts an event only
with that flop set. The carry into the upper half is thus registered, but
both halves change at the same edge, so a read returns the exact 32-bit count
of its cycle, as the Gorse-PAC Interface Specification, section 7.1, requires.

3.9 Cell budget
---------------

The requirements estimate 50,000 cells. The synthesized netlist of the frozen
RTL has 121,468 cells, which is the planned size of the block. The estimate
is missed for the reasons below, and nothing is padded or cut to approach
it.

* The eligibility list holds 32 entries of 161 bits (key, weight, the head
  message's remaining length, offset, handle and successor, and the next
  pull's size), each behind a load multiplexer, because every entry loads
  from the insert compare of the same cycle.
* The ASAP7 flops have an inverted output only, so most registers whose
  value is read need an inverter behind them (15,808 inverters in all).
* The request queue keeps 1,024 backlog bits and the scheduler 512
  occupancy bits in flops, with their set, clear and search logic.
* Enables that cannot be gated stay as multiplexers (section 2.4), and the
  394 gates add their own cells.
* Synthesis maps for short paths at 830 MHz and adds 10,227 buffers.

The cells are given below by unit. Each register and macro is taken with
the logic of its fan-in cone that no other register has taken, so the split
between neighbouring units is approximate.

==============================  =======  =========  =======
Unit                            Cells    Registers  Buffers
==============================  =======  =========  =======
scheduler                       39,892   5,446      3,196
eligibility list                34,357   5,182      3,216
request queue                   18,867   3,450      1,739
delay filter                    8,493    1,298      599
completion ingest               4,856    961        319
rate controller                 2,823    152        75
registers                       1,931    342        78
pacer                           1,607    455        68
feedthrough                     539      516        2
AHB bridge                      260      96         3
stations and synchronizers      208      103        5
named after top-level nets      3,647    505        283
port drivers, not attributed    3,988    0          644
Total                           121,468  18,506     10,227
==============================  =======  =========  =======

By kind, the netlist holds 18,506 registers, 394 clock gates, 15,808
inverters, 10,227 buffers, 2 tie cells, 76,513 other logic cells and 18
macros. The
frozen RTL before this revision had 137,173 cells, of which about 23,000
were enable multiplexers.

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
and the grant rate falls to nearly one in three cycles. This is a limit of the
architecture and a miss against one grant every two cycles. Every grant then
pushes its sender to the calendar and pops the next one from it. The push
reads the sender's slice row and writes it back in the next cycle, because
the row holds two senders and the macro has no write mask, so the half of the
other sender must be read to be kept. The pop reads the popped sender's row
for its finish time, its descriptor and the link to the next sender of the
slot. Both slice banks and the calendar are single-port, so three accesses a
grant to one bank take three cycles. When the pushed sender lands in the
current slot, as with equal weights and one-unit pulls, the pop takes it
straight from the push without a read, and one bank sustains one grant every
two cycles.

A sender that goes to the calendar in the middle of a message has its offset
written back to its descriptor (a read and a write of the descriptor bank),
and its refill reads the descriptor again, so the descriptor banks see three
accesses per grant. The allocation spreads the descriptors of senders taken
while the bank queues are idle over the four banks, which keeps the
write-backs within the budget. With 256 senders at four weights and every
busy sender's descriptor in one bank, that bank took the refill reads and
most write-backs, the scoreboard was full in 913 of 3,000 cycles and a grant
took 2.164 cycles. Spread over the banks, the same senders are granted once
in 2.000 cycles. Its push waits for one of the eight entries
of the write-back scoreboard, which is freed when the request queue has
written the offset.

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
rate update: excess, multiplies, round-trip gate, clamp     4       centre
station centre to east                                      1
token update and release decision                           2       east
grant output flop                                           1       east pins
Total                                                       17      two cycles of margin
==========================================================  ======  ===========

5.2 Feedthrough
---------------

The feedthrough has one flop stage within 20 um of the west pins and one
within 20 um of the east pins. The ASAP7 flops have an inverted output only.
The west stage holds the bus as received and the east stage holds its
complement, so each ``ft_in_data`` pin drives a west flop's D, each west
flop's output drives an east flop's D, and each east flop's output drives its
``ft_out_data`` pin, with no cell between them.

Each stage, with its clock gates and any cell between it and its pins, is
placed in the rows beside its pins before global placement and held there,
by a placement script that finds the cells from the pins' nets. The nets of
the feedthrough pins are not buffered. The completion port's flops and the
grant port's output register with its ready logic are held at their pins in
the same way.

The segment between the stages has one full cycle. It runs straight across
the core at the height of its pins, over the south macro rows, on the
horizontal layers M4 and M6, with repeaters in the logic channels between the
macros. At about 385 um it takes well under one cycle.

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
NIC's row of port blocks, and was fixed once from the synthesized area of
the frozen RTL. The macros take 16,247 um2 (table below) and the standard
cells 15,262 um2, so at a starting utilization of 53% the core needs
31,509 / 0.53 = 59,451 um2. With a margin of 2.16 um on every side, the die
whose width is 2.5 times its height and whose core holds that area, on the
row and site grid, is 393.12 x 157.14 um. The area is that of the netlist
of the frozen RTL synthesized in run R4.

==================  ========================  ==========
Figure              Value                     Area (um2)
==================  ========================  ==========
Die                 393.12 x 157.14 um        61,775
Core                388.80 x 152.82 um        59,417
Die aspect          2.502
Utilization         53.03% at the floorplan
==================  ========================  ==========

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

The ``fakeram_256x128`` macros are 84 um tall. A tall macro and a 42 um
macro never share an x range on opposite edges, so that the channel between
the rows stays at least 69 um high wherever a tall macro stands. Macros stand flush with the core edge, and are mirrored so that their
pins (all on the left side, on M4) face the logic that uses them. The groups
follow the data flow from west to east. Each group's range is a fixed share
of the core width, taken from the first arrangement of 328 um, so the groups
spread over the whole core and no strip is left without macros. The ranges
on the frozen core are given below.

=================  ===================================  ====================================  =====================================
x range (um)       North edge                           South edge                            Logic between
=================  ===================================  ====================================  =====================================
0 to 47            outstanding table, 4 x 256x34        none                                  completion ingest, feedthrough west
47 to 160          none                                 delay samples 4 x 256x128,            delay filter, AHB bridge near the
                                                        delay slice                           north edge
160 to 184         none                                 queue slice                           rate controller, request pins
184 to 278         descriptors, 4 x 256x64              none                                  request queue, eligibility list
278 to 338         none                                 scheduler slices, 2 x 256x128         scheduler, eligibility list
338 to 388.8       calendar, 2 x 256x32                 none                                  pacer, grant output, feedthrough east
=================  ===================================  ====================================  =====================================

6.3 Pins
--------

The pin counts per edge are given below. The pin order is a file that the
floorplan script reads.

=======  ===============================================  =====
Edge     Ports                                            Pins
=======  ===============================================  =====
west     ``cpl_*``, ``ft_in_*``                           308
east     ``gnt_*``, ``ft_out_*``                          324
north    ``req_*``, ``ahb_*``, ``hclk``, ``hresetn``      140
south    ``clk``, ``rst_n``, test ports                   38
=======  ===============================================  =====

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

``clk`` enters at the south edge near the middle. The tree builder forms a
tree of buffers from the root to the free registers and to the clock pins of
the 394 clock gates, which it treats as sinks. Each gate drives one bank of at
most 32 registers and is placed by the placer beside that bank, so its output
net is one leaf cluster, buffered by the tree builder only where its load
needs it. A gated register is therefore clocked later than a free register
at the same depth by the gate's delay. After the tree is built, the flow
delays the free registers' own subtree (the tree builder's net ``clk_regs``,
below the point where the gates branch off) with buffers until their mean
arrival is within half a buffer delay of the latest gated subtree. The port
budgets count from the mean arrival over all registers.

The tree builder clusters the gates' clock pins as it would macro pins.
With its default of four gates within 176 um, one leaf net ran 130 um to a
single gate, so gate clusters are limited to 40 um. The registers at the
ports must be clocked within 5% of the period of the mean arrival, and the
flow holds them to 40 ps of it (latency taken midway between early and
late, at SS). Each leaf net whose port registers arrive more than 40 ps
early gets a buffer in front of those registers, one more in each round,
for at most four rounds. On the placement of R4c the feedthrough's west
stage came 127 ps early, as its gate lies at the west edge, and three
rounds of 15 buffers in all brought every interface within 40 ps. No
interface was late by more than 40 ps, and late registers are reported,
not moved.

The SRAM clock pins are taken off the tree builder's macro tree. Each gets
a buffer of its own beside the macro, a copy of the nearest leaf buffer
that no gate drives, fed from that buffer's input, so that macros and flops
are clocked together and the hold repair at the macro inputs stays small. A
leaf behind a gate is never used, because the macro would miss the cycles
in which the gate is closed, and the clock tree stage stops if a macro
clock ends up behind one. Clock nets route on M4 to M7, and the tree's
wires are estimated with the M5 resistance and capacitance.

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
