Parked updates at the BIST flush: the flush flag of drain-buffer entry 1
========================================================================

Release 1.4's sign-off of the top left one mutant alive, in the control
draw: the parking store's ``allocate[1]`` inverted as the condition under
which drain-buffer entry 1 takes its flush flag, in partition 1. The
mutated entry keeps the flag that it held when it is allocated, and takes
the flush request of every later cycle. A BIST flush read that lands in
entry 1 then loses its flag before admission and is admitted as a drained
update.

Cause
-----

Entry 1 is used only while entry 0 is held. The main bench's
``bist_flush`` test fills it that way, but its held updates are ordinary
parked updates, and such an update admitted as a drained one is answered
retry too. No top test told the two apart, so the mutant survived release
1.3 and 1.4. The same mutation of the expiry flag is caught by the top
extra bench's ``+test=strand``.

Test
----

The top extra bench's ``+test=flush`` (commit f710805) parks, in every
partition, two pairs of updates on provisional flows whose bits a SYN
then cleared, in parking entries 41 and 42 and entries 81 and 83. With
traffic off, each partition's BIST flush reads the second of each pair
into entry 1 while entry 0 still holds the first. Each held update must
be answered retry with its flow's state (SYN_SENT, drained); admitted as
a drained update it is answered stale, since its arrival is behind the
flow's ``N``. After the march each partition must report done with no
failure, and a SYN on each key must be created in the swept table. The
run takes 80 updates and about 12,000 core cycles. The reference model
already predicted these answers and is unchanged.

Runs
----

On the RTL, ``make bench-top-cases`` passes all six top extra tests. With
the mutation applied by hand to a copy of the parking store (the flush
flag of entry 1 in partition 1 only, outside the repository),
``+test=flush`` ended with 4 mismatches, the first of them:

::

    MISMATCH at cycle 1619: engine 3 partition 1 set 40: got arrival 2 sig 6628 stale state 1 drained 1, expected arrival 2 sig 6628 retry state 1 drained 1
    BENCH FAIL: 4 mismatches

``signoff run signoff/ctu_top.toml --only bench,coverage,mutants`` on
commit 2a92bb2 (own output folder) passed the three groups:

::

    PASS  bench        17 of 17 items passed, 76 s
    PASS  coverage     3 of 3 items passed, 111 s
    PASS  mutants      2 of 2 items passed, 465 s

==========================  ===========================  ===========================
Top mutants                 Release 1.4 sign-off         With ``+test=flush``
==========================  ===========================  ===========================
all                         30 of 30 (1 equivalent)      30 of 30 (1 equivalent)
control                     19 of 20 (1 equivalent)      20 of 20 (1 equivalent)
mutant 107                  survived                     caught by ``+test=flush``
==========================  ===========================  ===========================

Coverage is unchanged (100% of lines, 99.5% of branches). The design's own
bench alone still catches 90% of each draw, which is what a release run
counts. The main bench's ``bist_flush`` test still cannot tell a flush
answer from a drain answer, and is left as it is. This is a partial run:
the release 1.4 sign-off of the whole top was not repeated, and nothing
that it judges changed except the extra bench.
