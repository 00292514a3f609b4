Release 1.3: overtaking updates on a reused key, and updates that a SYN passes
===============================================================================

Two faults of the sequence check in release 1.2 (design review F6 and F7),
mended in commit 1d6b109, with a new last stage at the top for hold.

Overtaking a reused key's SYN
-----------------------------

A miss without SYN made a provisional flow only at arrival 1 to 63. Arrival
numbers go on across the connections of a key, so every update of a later
connection is at 64 or more. On the partition extra bench's new
``+test=overtake`` (TIMEOUT 256), key K closed at 70 and another key took its
way. The new connection's SYN-ACK at 72 came 116 cycles before its SYN at 71:
release 1.2 answered it no flow, and 73 to 75 parked behind it and expired
with retry, again and again. A miss without SYN at any number but 0 now
makes the provisional flow with ``N = a - 63`` from 64 on, so that the SYN
may come up to 63 numbers before the first update. The case now gives 71
created, 72 applied and drained in SYN_RECV, and 73 to 75 applied in
ESTABLISHED.

That rule alone would leave a provisional flow whose update expired retrying
every later update for good, since they are all 64 or more ahead of its
``N``. A provisional flow with an empty bitmap therefore starts again from
such an update (the bench's ``case_restart``: 200 expires with no flow, then
300 parks and drains behind the SYN at 299).

Updates passed by a SYN
-----------------------

A SYN with ACK clear on a flow in state NONE was in order at any number. It
moved ``N`` past parked updates and past the drain of ``N``. Drains follow
the bitmap bit of ``N + 1`` and the entry's occupancy, so the passed updates
were drained later under a number 64 higher, answered stale, and their bits
stayed set. On ``+test=strand``, release 1.2 answered arrivals 1 and 2 stale
when ``N`` reached 65 and 66, gave the fourth new key of the set table full,
answered a drained arrival 1 stale behind a SYN at 2, retried arrival 129
at ``N = 128``, and answered 41 to 45 stale after an eviction at ``N = 41``
(20 mismatches). Now the SYN waits while the bit of ``N`` is set, and the
updates that it passes lose their bits at once and are answered by their
expiry. The protocol model's new invariant (every set bit belongs to a
parked or draining update within ``N`` to ``N + 63``, scaled) fails after 22
states with the old rule and holds in 1,816,569 states with the new one.

========================================  ==================  ==================
Bench run                                 Release 1.2         Now
========================================  ==================  ==================
partition ``+test=overtake``              15 mismatches       pass
partition ``+test=strand``                20 mismatches       pass
top ``+test=overtake`` (eight partitions)  48 mismatches       pass
========================================  ==================  ==================

Bench rows changed with the rules: the partition bench's miss at 100 of key
d (now parks; 0, 0 and 1 stale after it), its idle-credit check (arrival 0
of a fresh key instead of 100 to 102), the top bench's miss at 66 whose entry
is taken (retry, then applied behind a SYN at 65), and two rows of the top
extra bench (misses at 100 and 69).

The layout
----------

The RTL change added no flop (7,006 registers in the partition, as before).
Both levels were laid out again from synthesis (8 threads, 30 minutes). The
partition's sign-off timing: setup +42.9 ps, hold +7.2 ps at FF. The top's
sign-off missed hold at FF: -3.1 ps in func and bist and -7.8 ps in shift,
on five engine inputs into their ingress registers, which had 53 to 68 ps of
setup at SS. The slew stage's hold repair had stopped at -9.2 ps
(RSZ-0064).

A new last stage at the top (``flow/hold_eco.tcl``, commit 124cfc5) reads
the closing stage's database with the open extractor's parasitics and puts
one buffer in front of each pin under 8 ps of hold, the fastest of four
that clears the margin while setup at the pin keeps 15 ps. It runs on the
flow's constraints (159 buffers, most on scan inputs) and on shift mode's
(80 buffers on engine inputs), and only the new buffers' nets are routed
again (router DRC clean).

``make signoff`` on commit 87c375e (182 minutes) ended with SIGN-OFF
TARGET PASS: both levels SIGNOFF PASS, both BIST-mode runs, every own check
and flat timing.

========================================  ==================  ==================
Figure                                    Release 1.2         Now
========================================  ==================  ==================
partition registers at synthesis          7,006               7,006
partition setup at SS, sign-off           +65.1 ps            +42.9 ps
partition hold at FF, sign-off            +9.5 ps             +7.2 ps
top setup at SS, sign-off                 +13.9 ps            +11.3 ps
top hold at SS and FF, sign-off           +21.4, +4.2 ps      +22.9, +8.0 ps
top hold stage buffers                    none                239
SLVT share, partition and top             13.09%, 5.68%       12.73%, 7.83%
flat setup at SS, func                    +10.2 ps            +11.1 ps
flat hold at FF                           +8.2 ps             +7.2 ps
top power, func workload                  215.5 mW            220.5 mW
top IR drop, VDD and VSS                  0.79%, 0.91%        0.90%, 0.99%
top mutants, all and control              29/30, 19/20        27/30, 18/20
========================================  ==================  ==================

The top's mutant check in that run left three survivors in the mask that
clears the passed bits (one bit position of a compare, in one partition and
one view each) and one in the drain term of a SYN 64 or more ahead, besides
the parking store's allocate at the flush flag, which survived in release
1.2 too. The strand case of the top extra bench (commit e5dbe49) parks only
bits 1 and 2 and caught none of them. The mask case (commit e0af88a) parks
passed and kept runs over every bit position for thirteen (N, a) pairs,
wrapped ones among them, read and forwarded, in every partition; emulated in
RTL it fails on every mutation of those cells that can change the mask where
it is used. The bench, coverage and mutant checks of the top on commit
bbd0e53 pass with 30 of 30 and 19 of 20. The top's whole sign-off was not
repeated with these cases.

Not run: ``signoff run --release`` at either level, the fresh-clone rebuild,
and the partition's mutant emulation of the new mask (the partition's own
mutant check caught 30 of 30 and 20 of 20).
