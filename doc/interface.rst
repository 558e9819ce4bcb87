.. ----------------------------------------------------------------------
.. interface.rst    Ports, registers and observable behaviour
.. ----------------------------------------------------------------------

==========================================
Gorse-PAC Interface Specification
==========================================

Gorse-PAC admits pulls for one 800GbE port. The host queues pull requests per
sender, the receive parser returns a completion for every pull, and the block
releases grants to the transmit engine in weighted fair order at one aggregate
rate that it sets from the measured round-trip delays. It also carries a
neighbour's 257-bit receive-data bus from the west edge to the east edge in
exactly two cycles. This document gives everything that is seen at the ports
and registers. The internal organisation is in the Gorse-PAC Block
Specification.

1. Ports
========

1.1 Port list
-------------

The ports are listed below with their edge and clock. Every input is captured
in a flop at its pin and every output leaves from a flop, except the AHB
address-phase inputs noted in section 6.3. Two further exceptions are
``ft_in_valid``, which also opens the clock gates of the west feedthrough
stage, and the ready and valid outputs, which pass the reset AND of
section 9.

=====================  =====  ======  =====  =================================
Port                   Dir    Width   Edge   Clock, use
=====================  =====  ======  =====  =================================
``clk``                in     1       south  core clock, 830 MHz
``rst_n``              in     1       south  core reset, active low, asynchronous
``hclk``               in     1       north  AHB clock, 400 MHz, asynchronous to ``clk``
``hresetn``            in     1       north  AHB reset, active low
``req_valid``          in     1       north  ``clk``, request valid
``req_ready``          out    1       north  ``clk``, request ready
``req_data``           in     48      north  ``clk``, request fields
``cpl_valid``          in     1       west   ``clk``, completion valid
``cpl_ready``          out    1       west   ``clk``, completion ready
``cpl_data``           in     48      west   ``clk``, completion fields
``gnt_valid``          out    1       east   ``clk``, grant valid
``gnt_ready``          in     1       east   ``clk``, grant ready
``gnt_data``           out    64      east   ``clk``, grant fields
``ft_in_valid``        in     1       west   ``clk``, feedthrough valid
``ft_in_data``         in     257     west   ``clk``, feedthrough data
``ft_out_valid``       out    1       east   ``clk``, feedthrough valid
``ft_out_data``        out    257     east   ``clk``, feedthrough data
``ahb_hsel``           in     1       north  ``hclk``
``ahb_haddr``          in     14      north  ``hclk``, byte address
``ahb_htrans``         in     2       north  ``hclk``
``ahb_hwrite``         in     1       north  ``hclk``
``ahb_hsize``          in     3       north  ``hclk``
``ahb_hwdata``         in     32      north  ``hclk``
``ahb_hready``         in     1       north  ``hclk``
``ahb_hreadyout``      out    1       north  ``hclk``
``ahb_hrdata``         out    32      north  ``hclk``
``ahb_hresp``          out    1       north  ``hclk``
``scan_en``            in     1       south  scan shift enable, 0 in functional mode
``test_mode``          in     1       south  test mode, 0 in functional mode
``scan_in``            in     17      south  scan chain inputs (16 in ``clk``, bit 16 in ``hclk``)
``scan_out``           out    17      south  scan chain outputs
=====================  =====  ======  =====  =================================

1.2 Field layouts
-----------------

The three data buses are packed as below, most significant field first.

============  ===========  =====  ==========================================
Bus           Bits         Width  Field
============  ===========  =====  ==========================================
``req_data``  [47:32]      16     message length in bytes
``req_data``  [31:10]      22     message handle
``req_data``  [9:0]        10     sender
``cpl_data``  [47:16]      32     arrival time, core cycles of the time base
``cpl_data``  [15:10]      6      pull id tag
``cpl_data``  [9:0]        10     pull id slot
``gnt_data``  [63:58]      6      pull size in 64-byte units, 0 means 64
``gnt_data``  [57:48]      10     offset in the message, 64-byte units
``gnt_data``  [47:26]      22     message handle
``gnt_data``  [25:16]      10     sender
``gnt_data``  [15:0]       16     pull id (tag [15:10], slot [9:0])
============  ===========  =====  ==========================================

Three groups of input bits are never read. The upper 15 bits of the arrival
time (``cpl_data[47:33]``) drop out because the delay is formed modulo 2^17
(section 4.2). No register holds more than 16 writable bits, so
``ahb_hwdata[31:16]`` is not stored, and ``ahb_htrans[0]`` is not needed
because every transfer is taken as a single one (section 6.1). Every other
input bit is used.

2. Handshakes
=============

2.1 Valid and ready
-------------------

A transfer takes place at a rising ``clk`` edge at which valid and ready are
both 1. ``req_ready`` and ``cpl_ready`` come from flops through the reset
AND of section 9 and may fall at any time. A source may hold valid high while
ready is low, and may also drop valid again before a transfer. ``gnt_valid``
comes from a flop through the reset AND, and ``gnt_data`` straight from
flops, with the polarity of the grant word. Outside a core reset a grant is
never withdrawn, and ``gnt_data`` is stable from the rise of ``gnt_valid``
until its transfer. ``gnt_ready`` passes through one gate level into the
output register's load enable.

2.2 Sustained rates
-------------------

The block accepts one request every two cycles and one completion every two
cycles without limit, and releases one grant every two cycles while tokens and
backlog allow it. A source may present beats back to back; the input buffers
take a short burst and ready then throttles it to the sustained rate.
Messages of one pull (64 to 256 bytes) are accepted at the same rate.

Two conditions lower these rates, and each misses them.

* While more senders are backlogged than the eligibility list holds (32),
  their restamps land beyond the current calendar slot and the senders in the
  calendar all fall in one scheduler bank (the bank is the XOR of the ten
  sender bits), each grant needs three accesses to that bank's slice memory.
  The push reads and writes back the row that it shares with another sender,
  and the pop reads the row of the popped sender. Grants are then released at
  about one every 2.9 cycles. With the senders spread over both banks, the
  two memories share these accesses, and one grant every two cycles is kept
  while neither bank takes more than about two thirds of the grants.
* While more senders are backlogged than the list holds and newly backlogged
  senders of one scheduler bank are pushed to the calendar, each activation
  takes a weight read and a push of that bank's slice memory, and grants and
  activations share its cycles. Requests are then accepted at about one every
  six cycles.

An AHB access to a sender's ``WEIGHT`` or ``DELAY`` that has waited 8
cycles for a free cycle of its memory takes one two-cycle slot from the
traffic (section 6.2). A ``WEIGHT`` access holds the scheduler's serves and
sender activations for that slot, so the grant path loses one slot and the
request path can lose one. A ``DELAY`` access holds only the samples of the
completion path, so a host that polls ``DELAY`` back to back lowers the
completion rate by one slot for each read.

3. Requests and grants
======================

3.1 Requests
------------

A request with length 0 is accepted, dropped and counted in ``REQ_ZERO``. It
never produces a grant. Every other accepted request counts in
``REQ_ACCEPTED`` and is appended to its sender's queue as one message. The
block holds 1,024 messages for all senders together. When all are in use,
``req_ready`` stays 0 until the last pull of some message has been released.

3.2 Pull formation
------------------

A message of L bytes is cut into pulls of at most M = 64 x ``MAX_PULL`` bytes.
Pull k (from 0) carries the values below.

==============  ==============================================
Field           Value
==============  ==============================================
bytes           min(M, L - k x M)
offset          k x M / 64
size            ceil(bytes / 64) modulo 64
==============  ==============================================

A message therefore gives ceil(L / M) grants. The pulls of one message are
granted in offset order, and the messages of one sender in request order.
The size of a pull is fixed when its sender is stamped for it (section 3.3),
so after a write of ``MAX_PULL`` each sender's next pull may still take the
old value. A message being pulled then goes on from the bytes of the pulls
before it, in pulls of at most the new M.

3.3 Weighted fair order
-----------------------

Each sender s has a reciprocal weight w(s) in ``WEIGHT[s]``. Backlogged
senders share the grants in proportion to 1/w(s), counted in 64-byte units.
The block keeps a 24-bit virtual time V, which is 0 after a core reset and
never decreases.

* A sender whose queue was empty is stamped F = V + u x w(s) when its request
  arrives, where u is the size of its next pull in 64-byte units.
* The sender with the earliest F is served: its next pull is released to the
  pacer and V takes the value F.
* A served sender that still has data is stamped F = F + u x w(s) with the
  size u of its next pull. If its next message is not known at that moment
  (section 3.5), the sender leaves and is stamped again as a newly
  backlogged sender.

Finish times are compared as signed 24-bit differences. Equal finish times are
served in the order in which they were stamped. The order is exact among the
``LIST_DEPTH`` earliest senders (32). Senders beyond those wait in a calendar
of 512 slots, each 16,384 units of virtual time wide, and are served slot by
slot, the last stamped first within a slot. A sender is therefore served at
most one slot width of virtual time out of its exact order, and only while
more than ``LIST_DEPTH`` senders are backlogged. The calendar keeps no stamp
order, so two equal finish times that were both stamped while more than
``LIST_DEPTH`` senders were backlogged can still be served out of stamp order
after the backlog has fallen, until the last stamp of that time has been
served. This is a miss against the stamp order of equal finish times.

3.4 Rate and tokens
-------------------

The pacer releases pulls at the rate R, in bytes per cycle with 8 fractional
bits (R = 256 is one byte per cycle). R is ``RATE_MAX`` after a core reset and
stays within [``RATE_MIN``, ``RATE_MAX``] at every cycle. A token count T, in
units of 1/256 byte, is 0 after a core reset. At every cycle the rules below
apply in order.

1. T = min(T + R, 256 x ``BUCKET_DEPTH``), and no less than 0.
2. The oldest pull of size u is released when T >= 256 x 64 x u, and T is
   reduced by 256 x 64 x u. A pull formed before ``BUCKET_DEPTH`` was
   lowered below its cost is released when T reaches 256 x
   ``BUCKET_DEPTH``, which leaves T below 0 until rule 1 of the next cycle.

A released pull takes a free pull id and waits in the grant queue (four
entries) until its transfer.

3.5 Next messages
-----------------

The scheduler reads a message's descriptor ahead of use: when the message
before it becomes its sender's current message, or when the message itself
activates the sender. A next message that is linked before its predecessor's
descriptor is read is known in time. At the serve of its predecessor's last
pull the sender is restamped from its own finish time, with no gap.

A next message linked after that read can still be known in time through a
table of four late links, shared by all senders. It takes an entry if one is
free, and the entry is used if the sender is served from the predecessor
before the predecessor's last pull. An entry is held until then, or until the
predecessor ends. A predecessor of one pull therefore never uses its late
link. In every other case the sender leaves after the serve of its
predecessor's last pull and is activated again with the next message at its
head. It is then stamped from V as a newly backlogged sender (section 3.3).
Every pull is still granted exactly once and in message order, and every
descriptor is freed.

A next message accepted at least 16 cycles before the serve of the last pull
of the message three ahead of it is always known in time. A host that keeps
two whole messages queued between the message being pulled and the one it
adds therefore sees no gap, whatever the other senders do.

The serves are not seen at the ports. The bounds below relate them to the
transfers.

==============================================================  =================
Bound                                                           Value
==============================================================  =================
Pulls served and not yet transferred, at any time               at most 8
Request transfer to its link behind the tail                    at most 16 cycles
Serves before a newly backlogged sender's stamp takes V,        at most 32
counted from its request's transfer or from the serve of its
predecessor's last pull, whichever is later
==============================================================  =================

4. Completions
==============

4.1 Pull ids
------------

The block has 1,024 pull id slots in four banks (bank = slot[1:0]). Each slot
has a 6-bit tag. A grant carries the slot and its current tag. The slot
becomes outstanding at the grant's transfer. The slot's tag advances by one
every time the slot is freed, and at every core reset. A core reset during
the initialization pass starts the pass again, so a slot that the interrupted
pass had already reached advances twice and one that it had not reached
advances once.

4.2 Time base and delay
-----------------------

The block counts ``clk`` cycles. The count is 0 at the first rising edge of
``clk`` at which ``rst_n`` is 1, and it rises by one at every later edge.
When ``rst_n`` rises inside that edge's setup window and the core leaves
reset an edge late (section 9.1), the count starts an edge late and trails
the receive parser's count by one until the next reset, which makes every
delay one cycle longer. The receive parser stamps arrival times from the same
count. The issue time of a grant is the count at the edge of its transfer.
The delay of a completion is (arrival - issue) modulo 2^17, saturated to
65,535.

4.3 Outcome of a completion
---------------------------

Completions are handled in the order of their transfers, with the outcomes
below. A completion must arrive at least 32 cycles after its grant's transfer,
and before its slot has been freed and granted 64 more times. The 6-bit tag
tells apart 64 uses of a slot, so a later completion carries the tag of the
current pull and is taken as its completion.

=============================================  ==========================================
Case                                           Outcome
=============================================  ==========================================
slot not outstanding, or tag differs           dropped, ``CPL_STALE`` + 1
delay > ``TIMEOUT``                            slot freed, sample dropped, ``CPL_LATE`` + 1
otherwise                                      slot freed, ``CPL_ACCEPTED`` + 1, sample taken
=============================================  ==========================================

An outstanding slot older than ``TIMEOUT`` cycles is freed by a sweep, and
counts in ``TIMEOUT_FREED``. The sweep examines every slot at least once in
4,096 cycles, so a slot is freed at most ``TIMEOUT`` + 4,096 cycles after its
grant. A completion lost by the network therefore never holds a pull id for
longer than that.

A completion looks up its slot in the outstanding table 2 cycles after its
transfer when the completion path is idle. While other completions,
write-backs or sweep reads are queued, the wait is longer and has no bound.
The sweep frees a slot no sooner than ``TIMEOUT`` + 2 cycles after its grant's
transfer, so a completion transferred less than ``TIMEOUT`` cycles after its
grant into an idle completion path always finds its slot.

4.4 Delay filter and rate
-------------------------

For every sender the block keeps its last eight delay samples, their average A
and their minimum B. After a core reset every sample reads 65,535, A = 0 and
B = 65,535. Each taken sample d of sender s is processed in order as below.

1. d is shifted into the sender's eight samples, and the oldest is dropped.
2. B is the minimum of the eight samples.
3. A = d when B was 65,535 before the sample.
   Otherwise A = A + ((``EWMA_GAIN`` x (d - A)) >>> 8), with a 17-bit signed
   difference and an arithmetic shift.
4. A is compared with ``TARGET_DELAY`` (D).

The rate then changes as below.

======================================  ===================================================================
Condition                               Action
======================================  ===================================================================
A < D                                   R = min(``RATE_MAX``, R + ``INCREASE_STEP``), ``RATE_INCREASE`` + 1
A > D, no cut in the last round trip    f = min(255, (``CUT_GAIN`` x (A - D)) >> 8);
                                        R = max(``RATE_MIN``, R - ((R x f) >> 8)); ``RATE_CUT`` + 1
otherwise                               no change
======================================  ===================================================================

The round trip of a cut is the delay d of the sample that caused it, counted
from the cut's own update. A sample whose update comes less than d cycles
after the update of the last cut makes no cut. The update of a sample is the
edge at which R takes its result. It comes 13 cycles after the completion's
transfer when the completion path is idle. While other completions,
write-backs or sweep reads are queued, the wait is longer and has no bound.
The average itself, and not the average less the base, is compared with the
target, so that a lasting rise in delay keeps cutting the rate.

4.5 Completion to grant latency
-------------------------------

A taken sample changes the rate used for the next release within 19 cycles of
its completion's transfer. It is measured with ``MAX_PULL`` = 1,
``RATE_MIN`` = 1, ``RATE_MAX`` = 0xFFFF, ``INCREASE_STEP`` = 0xFFFF, R at its
minimum and a pull waiting for tokens. A completion whose sample brings A
below the target raises R to ``RATE_MAX``, and the waiting grant's
``gnt_valid`` rises at most 19 cycles after the completion's transfer edge.

5. Feedthrough
==============

``ft_out_valid`` at edge t + 2 equals ``ft_in_valid`` at edge t, and
``ft_out_data`` at t + 2 equals ``ft_in_data`` at t whenever ``ft_in_valid``
was 1 at t. While ``ft_out_valid`` is 0, ``ft_out_data`` holds the last valid
beat, except after a core reset (section 9.1). The data flops are clocked
only for valid beats.

6. AHB-Lite slave
=================

6.1 Transfers
-------------

The slave takes 32-bit word accesses. A transfer is addressed to the block at
an ``hclk`` edge with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` all 1.
The responses are given below.

===========================================================  ===================================
Transfer                                                     Response
===========================================================  ===================================
IDLE or BUSY, or ``ahb_hsel`` low                            OKAY, no wait state
``ahb_hsize`` not word, ``ahb_haddr[1:0]`` not 0             ERROR
address outside the map (section 7)                          ERROR
core in reset or in its initialization pass                  ERROR
any other                                                    OKAY after one or more wait states
===========================================================  ===================================

The ERROR response takes two cycles: ``ahb_hresp`` = 1 with ``ahb_hreadyout``
= 0, then ``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 1. A bridged access
drives ``ahb_hreadyout`` low in the first cycle of its data phase and ends
with ``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 0. A read's data is valid on
``ahb_hrdata`` in that last cycle, and a write has taken effect in the core
when its access ends.

6.2 Latency
-----------

A bridged access ends at most 24 ``hclk`` cycles after its address phase,
including the end of the handshake of an access just before it, at the
nominal clock frequencies. A register access takes about 8. ``WEIGHT`` and
``DELAY`` accesses reach a memory that the traffic may keep busy. The owner
waits at most 8 core cycles for an idle cycle and then takes the next
two-cycle slot from the traffic, so the bound holds during the sustained
workload.

6.3 Address-phase decoding
--------------------------

To give a zero-wait OKAY to IDLE and a wait state to a bridged access in the
same data-phase cycle, ``ahb_hsel``, ``ahb_hready``, ``ahb_htrans``,
``ahb_hsize`` and ``ahb_haddr`` are decoded into the ``ahb_hreadyout`` and
``ahb_hresp`` flops at the address-phase edge.

7. Registers
============

7.1 Register map
----------------

All registers are 32 bits wide. Unused bits read 0. The configuration
registers and counters belong to the core clock domain and are reset by
``rst_n`` only. The map is given below.

==============  ==================  ======  =====================================================  ==========
Address         Name                Access  Bits                                                   Reset
==============  ==================  ======  =====================================================  ==========
0x0000          ``ID``              RO      0x47504143
0x0004          ``STATUS``          RO      [0] initialization done
0x0008          ``TARGET_DELAY``    RW      [15:0] cycles                                          1,024
0x000C          ``INCREASE_STEP``   RW      [15:0] rate units                                      0x0100
0x0010          ``CUT_GAIN``        RW      [7:0] fraction of 256                                  0x10
0x0014          ``EWMA_GAIN``       RW      [7:0] fraction of 256                                  0x20
0x0018          ``RATE_MIN``        RW      [15:0] rate units, a write of 0 stores 1               0x0100
0x001C          ``RATE_MAX``        RW      [15:0] rate units, never below ``RATE_MIN``            0xFFFF
0x0020          ``BUCKET_DEPTH``    RW      [15:0] bytes, never below 64 x ``MAX_PULL``            4,096
0x0024          ``MAX_PULL``        RW      [6:0] 64-byte units, written values clamp to 1..64     4
0x0028          ``TIMEOUT``         RW      [15:0] cycles                                          0x8000
0x002C          ``RATE``            RO      [15:0] current rate R
0x0040          ``REQ_ACCEPTED``    RW      [31:0] requests taken                                  0
0x0044          ``REQ_ZERO``        RW      [31:0] zero-length requests dropped                    0
0x0048          ``CPL_ACCEPTED``    RW      [31:0] completions taken                               0
0x004C          ``CPL_STALE``       RW      [31:0] stale completions dropped                       0
0x0050          ``CPL_LATE``        RW      [31:0] late completions dropped                        0
0x0054          ``TIMEOUT_FREED``   RW      [31:0] slots freed by the sweep                        0
0x0058          ``GRANTS``          RW      [31:0] grant transfers                                 0
0x005C          ``RATE_INCREASE``   RW      [31:0] rate increases                                  0
0x0060          ``RATE_CUT``        RW      [31:0] rate cuts                                       0
0x1000 + 4s     ``WEIGHT[s]``       RW      [15:0] reciprocal weight, a write of 0 stores 1        256
0x2000 + 4s     ``DELAY[s]``        RO      [31:16] average A, [15:0] base B                       0, 0xFFFF
==============  ==================  ======  =====================================================  ==========

7.2 Write rules
---------------

A write to a read-only register is ignored and answered OKAY. A write of any
value to a counter clears it. Counters wrap. Bits above a field are dropped
before its rule applies. A write of ``RATE_MAX`` below ``RATE_MIN`` stores
``RATE_MIN``, and a write of ``RATE_MIN`` above ``RATE_MAX`` raises
``RATE_MAX`` to the same value. A write of ``BUCKET_DEPTH`` below 64 x
``MAX_PULL`` stores 64 x ``MAX_PULL``, and a write of ``MAX_PULL`` that
makes 64 x ``MAX_PULL`` exceed ``BUCKET_DEPTH`` raises ``BUCKET_DEPTH`` to
it. A change of ``RATE_MIN`` or ``RATE_MAX`` clamps R from the next cycle.
``WEIGHT[s]`` is set to 256 by the initialization pass after every core reset.

8. Where requests meet
======================

Two requests can reach one sender, slot, row or register in the same cycle or
in close succession. The outcome of each such meeting is given below.

====================================================  ==============================================================
Meeting                                               Outcome
====================================================  ==============================================================
two requests of one sender                            granted in order of transfer
request for a sender whose last pull is being served  the request is either linked behind the message being
                                                      finished or activates the sender anew; both give the same
                                                      grants in the same order
requests of senders that share a memory row           each update is kept, as if processed one after the other
two completions of one sender, back to back           samples processed in transfer order, each on the other's result
completion and sweep on one slot                      whichever reaches the outstanding table first frees the
                                                      slot; the other finds it free and, for the completion,
                                                      counts as stale (section 4.3)
``WEIGHT[s]`` write while s is backlogged             the current stamp stands; a restamp while s stays backlogged
                                                      may take the old or the new weight, and the stamp at the
                                                      next activation of s takes the new one
``DELAY[s]`` read during a sample of s                returns the values before or after that sample, never a mix
counter event and counter write in one cycle          the write wins; the event is lost
rate update and ``RATE_MIN`` or ``RATE_MAX`` write    the clamp applies to the updated rate in the next cycle
====================================================  ==============================================================

9. Resets
=========

9.1 Core reset
--------------

While ``rst_n`` is 0, ``req_ready``, ``cpl_ready``, ``gnt_valid`` and
``ft_out_valid`` are 0. They fall with ``rst_n`` itself, not at a later edge.
The queues, the rate, the tokens, V, the counters and the configuration
registers return to their reset values, the pull id tags advance, and the
initialization pass then rewrites every memory. ``req_ready`` and
``cpl_ready`` rise between 512 and 600 cycles after the first ``clk`` edge at
which ``rst_n`` is 1, and ``STATUS[0]`` reads 1 from then on. A completion of
a pull granted before the reset is dropped as stale. A completion inside the
block when the reset is asserted may or may not free its slot first, so that
slot's tag after the reset is one or two ahead of the completion's. The core
leaves reset at the second ``clk`` edge after ``rst_n`` rises, or at the third
when the synchronizer's first stage resolves late, and beats on ``ft_in``
before that edge are dropped. ``ft_out_data`` keeps the last beat loaded into
the east stage, which may be a beat whose ``ft_out_valid`` the reset cut
short or held low. AHB accesses get ERROR from the reset until the pass ends.
The AHB side keeps running throughout.

9.2 AHB reset
-------------

While ``hresetn`` is 0, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0. The
core keeps running with its registers unchanged. An access in flight is
abandoned as a whole: a write is either done completely or not at all, and no
late acknowledge completes a later access. The fabric releases ``hresetn`` at
an ``hclk`` edge, and an address phase in the first cycle after that edge is
taken and completed. If the core is in reset or in its initialization pass
then, the access gets ERROR at once and does not wait for the core.

10. Test mode
=============

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift mode
both are 1 and both clocks run at 100 MHz. The block has 16 scan chains in the
``clk`` domain, from ``scan_in[15:0]`` to ``scan_out[15:0]``, and one in the
``hclk`` domain, from ``scan_in[16]`` to ``scan_out[16]``. In test mode the
reset synchronizers are bypassed, so ``rst_n`` and ``hresetn`` reach the flops
directly.
