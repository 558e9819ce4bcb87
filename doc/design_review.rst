.. ----------------------------------------------------------------------
.. design_review.rst    Plan review findings and their coverage
.. ----------------------------------------------------------------------

==========================
Gorse-PAC Design Review
==========================

The block plan was reviewed before design work, from the requirements and the
plan alone, by readers who worked concrete cases through it. A second reading
of the plan added four cases (DR-16 to DR-19). Each finding below gives the
failing case, its severity, the fix taken into the specification, and the
bench run or model test that shows it handled. Bench runs are named by their
``+test`` argument. Model tests are in ``tests/test_model.py``.

1. Findings
===========

The findings are listed below.

======  ========  ===============================================  ==================================================  ==========================================
Id      Severity  Failing case                                     Fix                                                 Covered by
======  ========  ===============================================  ==================================================  ==========================================
DR-1    serious   A served sender needs a state read and a         List entries carry the stamp inputs, a served       ``workload`` (one sender, two senders at
                  descriptor read before it can compete again,     sender is back at the head two cycles later, and    3 to 1: interval 2.0, shares against the
                  so one sender gets a grant every 7 or 8 cycles   the next message is read ahead                      model)
                  and weights 9 to 1 come out near 1 to 1
DR-2    serious   Linking needs the last descriptor to stay        Backlog bit per sender in flops, the request        ``senders1024``
                  allocated, so 1,024 senders of one message each  queue owns the tail, a retire frees the descriptor
                  exhaust the free list and requests stop          and is ordered against links
DR-3    serious   A completion's read and write and a grant's      Bank = slot[1:0], a free list per bank, and the     ``workload`` (completion interval 2.0);
                  write fall on one bank, three accesses a slot    write-back buffered until its bank is free          write-back bound assertion in
                                                                                                                       ``gpac_cpl_ingest``
DR-4    serious   With a full list and senders in the calendar,    Every list entry precedes every calendar entry; a   ``workload`` (64 senders, even ids),
                  a restamped sender retakes the freed place and   full list evicts its last entry; refill first       ``calendar``
                  the calendar senders starve
DR-5    serious   An idle sender's old finish time is compared     A newly backlogged sender is stamped from V         ``fairness`` (idle sender returns after
                  across the 24-bit wrap and waits about 1 us                                                          more than half the range);
                                                                                                                       ``test_idle_sender_returns``
DR-6    serious   With the delay slice busy every cycle, an AHB    The owner waits at most 8 cycles, then takes one    ``workload`` (AHB reads and writes within
                  delay read waits for a whole traffic burst       slot from the traffic                               24 hclk cycles)
DR-7    serious   After an AHB reset alone the first address       One-stage AHB reset release, ``ahb_hreadyout``      ``ahb_reset``
                  phase is missed, a stale acknowledge completes   high in reset, core half reset through a
                  the next access, and ``ahb_hreadyout`` is low    synchronizer, first access waits for a
                  in reset                                         synchronized idle level
DR-8    serious   A core reset clears flops only, so stale links   An initialization pass over all 18 macros after     ``core_reset``; gate simulation from
                  and queue state in the SRAMs survive it          every core reset, readies low until it ends         random and all-ones starts
DR-9    serious   Row mates in a scheduler slice lose an update    A row scoreboard in every macro owner forwards      ``fairness`` (row mates, weight writes);
                  when their read-modify-writes overlap            rows between back-to-back accesses                  ``test_row_mates``
DR-10   serious   A completion lost by the network leaks its pull  Timeout sweep frees and counts old entries and      ``timeout``; ``test_sweep_recovers_ids``
                  id, and a very late completion reads as a        advances their tags; late completions dropped
                  small delay
DR-11   serious   With every AHB input landing in a flop, IDLE     Address-phase inputs decoded into the response      ``registers``
                  gets a wait state or a bridged read completes    flops at the same edge
                  with stale data
DR-12   serious   The kit's macro models OR writes into the old    Own overwrite models of the four macros in          every bench run; gate simulation
                  word, so freed entries keep their valid bit      ``tb/models``
DR-13   minor     A zero-length request gives a pull of 4 KB; a    Zero-length requests dropped and counted; bucket    ``registers``; ``test_zero_length``,
                  bucket below the maximum pull or a zero minimum  depth and minimum rate clamped                      ``test_register_clamps``
                  rate stops grants for good
DR-14   minor     Two chained 16-bit multiplies do not fit three   8-bit gains and four cycles for the rate update,    ``loop`` (at most 19 cycles); placed
                  cycles at the slow corner                        17 of 19 cycles in the loop budget                  timing of the rate controller
DR-15   minor     The unit estimates summed to 46,000 cells and    Estimates total 51,000; hold buffers reported       first synthesis count and the
                  left out the hold buffers at the macro inputs    apart                                               post-route cell report in ``runs/``
DR-16   serious   Average minus base, compared with the target,    The average itself is compared with the target,     ``rate`` (lasting congestion);
                  goes negative within eight samples of a lasting  and the cut is proportional to its excess           ``test_lasting_congestion``
                  rise in delay, so the rate climbs during
                  congestion
DR-17   serious   List and calendar sharing one slot width: an     A stamp enters the list if it precedes the last     ``calendar``; ``test_list_calendar_slot``
                  evicted entry is refilled at once, endlessly,    entry, refill only into free places, V never
                  and a heavy restamped sender is parked behind    moves back, last in first out within a slot
                  lighter ones
DR-18   serious   Appending at a calendar slot's tail needs the    Push and pop at the slot's head, so the link and    ``calendar`` (256 senders, interval
                  old tail's row and the new sender's row: five    finish time share one row write: three accesses;    printed); bank rate in the
                  scheduler-slice accesses a grant against four    measured with far more senders than the list        Block Specification, section 4.2
DR-19   serious   With ``rst_n`` held low after ``hresetn`` rises  The synchronized core reset state overrides the     ``ahb_reset`` (``hresetn`` released long
                  the first AHB access waits for the core half's   wait, and the access ends with ERROR                before ``rst_n``)
                  idle level forever
======  ========  ===============================================  ==================================================  ==========================================

2. Margins of the covering runs
===============================

Every covering run passes on the present RTL. ``workload`` completes a pull
every 2.002 cycles in its one-sender phase, printed as 2.00. An AHB DELAY
read takes exactly one two-cycle completion slot (DR-6), and the measuring
window can hold two such reads, so a third read in the window would miss
the limit. The share check of ``calendar`` passes with a small margin (two
senders of reciprocal weight 1,024 reach 8 grants over their share against
a tolerance of 9).

3. Recomputed and held
======================

The outline (328 x 131 um for 16,247 um2 of macros and about 6,600 um2 of
cells at 53%), the macro rows against their x ranges, the pin counts per edge
against the M4 and M5 tracks, the feedthrough's middle segment, the 45% and
65% port budgets and the SRAM clock-to-output time were recomputed and held.

4. Checks after the RTL freeze
==============================

Seven cases were added to the bench after the RTL freeze. They are listed
below with the run that covers each.

=====================================  ================================================  ================================================
Case                                   Check                                             Covered by
=====================================  ================================================  ================================================
A sender served late after its first   Every grant of every sender against the weighted  every run; ``workload``, ``random``, ``fairness``
message, or stamped late at a change   fair order, a stamp from V held as a range, next  and ``calendar`` carry the traffic
of message                             messages classed by the Interface Specification,
                                       section 3.5
A next message linked after its        Limit stated in the Interface Specification,      ``fairness`` (phase ``late links``);
predecessor was read, with the table   section 3.5, and mirrored in the model; next      ``test_next_message_*``,
of four late links full                messages on both sides of the limit, a full       ``test_late_link_table_full``
                                       block takes as many requests after the phase
                                       as before it
Calendar push queue at its limit       A burst of light senders into a full list, all    ``calendar`` (phase ``push burst``)
                                       senders in one scheduler bank; every pull
                                       granted once and in order
Transfers offered while a reset holds  Requests and completions during ``rst_n`` low,    ``core_reset``, ``ahb_reset``
a port, and an access in the first     AHB writes during ``hresetn`` low, an address
cycle after ``hresetn`` rises          phase in the first ``hclk`` cycle after the
                                       release edge
Grant rate in one scheduler bank       128 backlogged senders, all in scheduler bank     ``calendar`` (phase ``one bank``)
(DR-23)                                1, restamped one to four calendar slots ahead;
                                       at most 3.0 cycles a grant over 1,024 grants
Token sum off by a fraction of a byte  A pull of one unit at a fixed R = 128 every 128   ``loop`` (token pace)
                                       cycles exactly, over 16 intervals
State that a reset leaves behind       Four lost pulls, granted at the same time base    ``core_reset`` (sweep after reset)
                                       after a core reset and after each of 13
                                       one-cycle resets in test mode, freed by the
                                       sweep within 24 cycles of the same times
=====================================  ================================================  ================================================

The order check of ``calendar`` reaches a lead of exactly one slot width
(16,384 units) in the push burst, which the tolerance still allows.

A skewed push burst failed the order check on the previous freeze, and the RTL
was at fault. Section 6 gives the fix.
Run ``skew_burst`` fills the list with 32 senders of scheduler bank 0 at
reciprocal weight 16,384, one 8,192-byte message each, and 200 cycles later
adds 256 senders of bank 1 at reciprocal weights alternating 256 and 49,152,
with 2,048-byte messages. At cycle 12,162 the calendar's current slot 72
empties while the push queue holds 10 restamps, six of them for slot 76. The
slot search sees only the occupancy bits, so ``gpac_wfq_sched`` loads slot
80 at cycle 12,166 and refills the list with eight of its senders at
1,326,080 units. The queued pushes then make slot 76 current again, but the
list's last entry now lies in slot 80. Every restamp of a list sender
precedes that entry and is inserted, the list stays full from cycle 12,200,
and each refill from slot 76 finds it full and goes back to its slot. Sender
3 is served at 1,310,720 units at cycle 12,294 while sender 5 still waits at
1,245,184, a lead of 65,536 units or four slot widths, and the bench reports
that grant, at cycle 12,298, as its first miss. The Gorse-PAC Interface
Specification, section 3.3, allows one, and the Gorse-PAC Block
Specification, section 3.3, refills the list from the earliest occupied slot
only. The same sequence first occurs at cycle 10,654, where the bench's
finish ranges are still too wide to show it.

The figures are given below. The bench's lead exceeds the 65,536 units of
the scheduler's stamps, because the finish ranges that it narrows at every
grant on the premise of the one-slot bound drift apart after the first
misses. At the worst grant, at cycle 13,368, sender 46 is served at
1,703,936 while sender 29 waits at 1,638,400. The two senders' stamps run in
step, but the bench's ranges for them lie 35,840 units apart, so it measures
65,536 + 35,840 = 101,376 units. The stamps were read from a trace of the
scheduler.

===================  ===================  ==================  ===================  =========================
Reciprocal weights   Grants out of order  Largest lead,       Largest lead,        Serves beyond one slot,
of bank 1            (bench)              bench (units)       stamps (units)       stamps
===================  ===================  ==================  ===================  =========================
256 and 49,152       486 of 3,072         101,376             65,536               61
256 and 65,535       95 of 3,072          68,608              65,536               124
256 and 40,000       0 of 3,072           0                   65,536               7
===================  ===================  ==================  ===================  =========================

The bench runs ``skew_burst`` after ``random`` in one of its 12 runs.
``tests/test_order_skew.py`` builds the bench with the sign-off command's
Verilator options and runs it at three weights as a regression test
(section 6).

5. Review of the RTL revision
=============================

The revision that registers the serve decision, gates the clocks by design,
connects the feedthrough stages straight to their pins and re-derives the
outline changes the architecture, so it was reviewed in the same way: one
reader with only the requirements and the revised specifications worked
concrete cases through them (back-to-back serves of one sender, a serve
meeting an insert and an eviction, a core reset in mid-serve, scan shift and
capture through the gates, a gate enable in the first cycle after reset).
The findings and what was done with each are listed below.

======  ========  ===============================================  ==================================================  ==========================================
Id      Severity  Failing case                                     Fix or reason for none                              Covered by
======  ========  ===============================================  ==================================================  ==========================================
DR-20   serious   A macro clock pin hung on the nearest leaf net   The flow hangs macro clock pins only on leaf nets   clock tree stage of R4 (each macro's
                  can land behind a clock gate and miss the        that no gate drives, and stops if one would         leaf net is in its log)
                  cycles in which the gate is closed               hang behind a gate
DR-21   serious   A registered serve decision survives a reset     None needed: ``serve_q``, ``pk_take_q`` and         ``core_reset`` (reset in mid-traffic);
                  and serves after it                              ``phase`` reset to 0, and the other decision        ``make xcheck``
                                                                   registers are read only with ``serve_q``; the
                                                                   specification now says so
DR-22   serious   A full grant queue overwrites its oldest grant   None needed: the output register holds a copy of    every run with ``gnt_ready`` held low
                                                                   the oldest grant, which is one of the four; in a    (``workload``, ``random``)
                                                                   full queue the entry under the write pointer is
                                                                   that copy, never read again; stated in the
                                                                   specification
DR-23   serious   With more than 32 senders backlogged and the     Accepted limit of the single-port scheduler         ``calendar`` (phase ``one bank``: 128
                  calendar's senders in one scheduler bank, a      slices, now stated with its rate in the Interface   senders, 2.99 cycles a grant)
                  grant takes three cycles                         Specification, section 2.2
DR-24   serious   ``DELAY`` reads polled back to back lower the    By design (DR-6); the cost is now stated in the     ``workload`` (AHB reads within the
                  completion rate                                  Interface Specification, section 2.2                stated latency)
DR-25   minor     The park source of a decision could miss a       Specification states that a landing park is a       assertion ``serve_as_formula`` in every
                  park that lands between serves                   candidate from the next decision on, as in the      run
                                                                   serve-cycle formula
DR-26   minor     The east data gate's enable, west valid and the  None needed: the gate's latch holds its enable      ``core_reset``, ``feedthrough``
                  core reset, could clip a clock pulse when the    while the clock is high; the data keeps the last
                  reset falls                                      beat, now stated in the Interface Specification
DR-27   minor     The interface did not say when the core leaves   Release edge stated in the Interface                ``core_reset``
                  reset                                            Specification, section 9.1
DR-28   minor     The core and port reset synchronizers can        Stated in section 2.3, harmless because the         ``make xcheck``
                  release one edge apart                           initialization pass holds the valids low
DR-29   minor     Delaying the tree at its common root cannot      The balance buffers go on the free registers' own   clock tree stage of R4
                  balance gated against free registers             subtree; wording corrected in section 6.5
DR-30   minor     Two statements predated the registered serve     Corrected in sections 2.4 and 3.2                   document
                  decision
DR-31   minor     Pulls between serve and transfer could reach 9   The output register is one of the four grant        document
                                                                   entries (DR-22), so the bound of 8 holds
DR-32   minor     Outline 35 um2 short of 53%                      Utilization stated as 53.03%, within the            ``check_floorplan.tcl``
                                                                   floorplan rule; the die aspect is 2.502
DR-33   minor     North pin count 139 against 140                  Corrected                                           document
DR-34   minor     Register counts of section 2.4 and the unit      Section 2.4 now says that it counts the netlist     document
                  tables differ                                    and the unit tables the RTL
DR-35   minor     Cell kinds summed to 121,450                     The 18 macros added                                 document
DR-36   minor     Port wording (flops straight to pins, the        Corrected where the design differs; ``gnt_data``    document
                  grant output's polarity, a section reference)    polarity is that of the grant word
DR-37   minor     Macro-height reasoning and the last x range      Corrected in section 6.2                            document
======  ========  ===============================================  ==================================================  ==========================================

6. Refills past a full list
===========================

The fix for the skewed push burst of section 4 changes the scheduler's
refill rule. While the list's last entry lies in a later calendar slot than
the current one, the list is refilled also when it is full. A refill whose
slot precedes the slot of the last entry is inserted, and the last entry goes
back to the calendar. The Block Specification, section 3.3, states the rule.
The pops stop once the last entry is back in the current slot, and an
evicted entry lies in a later slot than the one being refilled, so the
endless refill of DR-17 cannot form. A first form of the fix let any refill
into a full list while the slot test held. A refill that landed after the
next slot was loaded then went back to its slot, made it current again and
was popped again. One sender of ``skew_burst`` went round this loop at
least five times in 70 cycles, and the run failed the order check at 49,152
and 65,535. The refill therefore tests its own slot.

The change adds one flop, the slot test of the list's last entry against
the current slot, which is registered and feeds only the pop request. Its
9-bit subtraction and compare are 9 cells deep when synthesized alone. The
refill's insert decision gains a 10-bit slot compare, 6 cells deep, beside
the 24-bit stamp compare of an activation, 10 cells deep, so the insert
decision is no deeper than before. The serve decision is unchanged.

The figures of ``skew_burst`` with the fix are given below. The stamps were
read from a trace of the scheduler, against every sender in the push queue
or the calendar at each serve.

===================  ===================  ======================  =========================
Reciprocal weights   Grants out of order  Largest lead, stamps    Serves beyond one slot,
of bank 1            (bench)              (units)                 stamps
===================  ===================  ======================  =========================
256 and 49,152       0 of 3,072           13,312                  0
256 and 65,535       0 of 3,072           12,288                  0
256 and 40,000       0 of 3,072           13,312                  0
===================  ===================  ======================  =========================

Sixteen reciprocal weights for bank 1 from 1,024 to 65,535 gave no serve
beyond one slot in the stamps, where the previous freeze had such serves
from 40,000 up and failed the bench's order check from 44,000 up. The twelve
runs of the bench pass. The ``one bank`` phase of ``calendar`` takes 2.984
cycles a grant, against 2.990 before. The other runs give the same output as
before, except ``random``, whose order of grants moves within the order
check. ``tests/test_order_skew.py`` runs ``skew_burst`` at the three weights
of the table and requires the order check to pass. It also builds the bench
from a copy of the RTL with the fix taken out
(``tests/cases/order_list_past_slot.patch``) and requires the order check,
and no other check, to fail at 49,152 and 65,535.
