.. ----------------------------------------------------------------------
.. 2026-12-27-scheduler-revision.rst    Revision 10680fa: ties, drains and retires on the bench
.. ----------------------------------------------------------------------

======================================================================
Equal finish times, drains and one-pull retires (revision 10680fa)
======================================================================

The revision 10680fa mends three faults of the freeze 8710f6d, each found
by a bench test that the top-level testbench gained for it. It has not been
laid out. This record gives the bench figures before and after and what
the runs left open.

1. Bench figures
================

Each test was run through its pytest file (``tests/test_<name>.py``) on
the RTL of 8710f6d and of 10680fa, with the bench of 10680fa.

====================  ============================  ==============================  ==============================
Test                  Bar                           8710f6d                         10680fa
====================  ============================  ==============================  ==============================
``tie_drain``         every pull granted once, in   a pull granted twice in each    144 of 144 rounds in each seed,
                      stamp order at equal finish   of seeds 1 to 3 (seed 1: round  no pull granted twice, skipped
                      times                         4, sender 187 at cycles 8,086   or out of order, no order miss
                                                    and 8,090) and with             (6,554 to 7,307 grants checked
                                                    LIST_DEPTH 64                   against the stamp order)
``list_crossing``     2,996 grants in 6,000 cycles  2,483, 2,487 and 2,480          3,000 in each seed, about 430
                                                    (seeds 1 to 3)                  crossings
``one_pull_draws``    2,996 grants in every one of  7 of 24 draws short, least      none short, least 2,997 grants
                      24 draws                      2,992                           and 2,998 requests
``far_restamps``      1,199 grants in 2,400 cycles  989, 994 and 987                still missed (expected failure)
====================  ============================  ==============================  ==============================

In ``tie_drain`` a park taken into the list at an equal finish time was
written into two places. The list's shift network needs the insert compare
to be 0 up to one place and 1 from there on, and a refill that entered
with marks 000 behind equal entries whose park bits were set broke that
for a later park with that bit as its tie vector. The list now holds the
marks of every insert between those of its equal neighbours, and a fourth
mark bit places a refill between the equal entries stamped before and
after it. Assertions check that the compare is monotone on every insert.

In ``list_crossing`` the serve decision waited for the whole drain of the
calendar side at every fall of the backlog to the list's size. Each
calendar slot row now keeps the smallest stamp pushed since it was last
empty, and a serve waits only while its stamp does not precede every
stamp on the calendar side.

In ``one_pull_draws`` every serve retires a message, and each retire-table
entry was held for its read, a follow-up enqueue of the free and the
successor read, eight cycles at the least, so the table filled and the
scheduler's operation queue refused serves. A retire now takes two
bank-queue slots, its read and the free behind it.

2. Order check on pairs
=======================

The bench of 10680fa checks that of two senders served in exact order and
restamped by known steps, the one served first is served first again
unless its step is larger. None of the twelve sign-off runs fails it on
8710f6d. On 10680fa ``random,skew_burst`` fails it once in 9,121 grants,
the only order miss of the run::

    ERROR cycle 13992 (16860000 ps): order: sender 636 served before sender 140,
    whose pull before was served first in exact order and whose step of 941
    units is not larger than 2701, so its finish is equal or earlier and
    stamped first

The retire change alone, without the scheduler's, gave 178 of 9,135 grants
out of order in the same run, which the scheduler change removes. Whether
the remaining miss is the RTL's or the check's has not been traced, and
the run stands in ``signoff/pending``.

3. Not run
==========

The revision has not been synthesized or laid out, and the sign-off
command has not judged it beyond the bench. The mutants and coverage
checks cannot judge it while ``calendar,wrap,push_order,grant_bursts`` and
``random,skew_burst`` fail. ``far_restamps`` still gives about one grant
in 2.4 cycles, since the list is fed by refills alone beyond the current
slot.
