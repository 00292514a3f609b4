Partition placement: the sequence stage
=======================================

Runs: ``make place-part timing-part``, slow corner (0.63 V, 100 C) with 5%
derates and 25 ps setup uncertainty, ideal clocks.

The first placement of the partition (RTL of commit 3749ed4) met 840 ps with
34.5 ps to spare, under the 40 ps that we want at placement to leave room for
the clock tree and routing. Synthesis with RVT cells alone had missed by 27
to 64 ps on the same path. The worst paths ran from the forwarding select in
the sequence stage through the eviction's search for the first parked
arrival and the drain index to the occupancy vector.

Fix (commit 3a923cf): the eviction's search, its new next-expected number and
its drain index moved to the match stage and are registered, an eviction is
admitted only behind an empty slot, and the parking-entry bases are computed
in the read stage. The flow also stopped using the barred HB and ``xp``
cells in its floorplan and repair steps, where the platform's list had not
been applied.

===========================  ==========  ==========
Figure, func, slow corner    Before      After
===========================  ==========  ==========
setup WNS                    +34.5 ps    +52.1 ps
setup TNS                    0           0
hold WNS (slow / fast)       +20.1 / +5.6 ps  +16.7 / +1.0 ps
cells                        26,574      29,569
flops                        6,745       6,996
===========================  ==========  ==========

The worst path now runs from ``u_lookup.match_op`` to
``u_seq_check.seq_occupied``, and the window stage's acknowledgment-edge
adder has about 46 ps. SLVT is 6.6% of the cells. The cell count rose with
the parked-update timeout and the exact drain-room count, which landed in
the same commit.
