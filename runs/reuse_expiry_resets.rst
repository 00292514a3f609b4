Release 1.1 defects: reused keys, a run of expiries, resets at the ports, and the sign-off target
=================================================================================================

What decided it
---------------

Release 1.1 (commit f9f481b) was read against the requirements and the
interface specification, and five faults were found, each with a failing
case. Items 1, 2 and 4 changed the RTL, so both levels were laid out again
from synthesis and signed off on the new layout.

1. A new connection on a reused 5-tuple got no flow once another key had
   taken the closed flow's way: its SYN at the next arrival number was a
   miss, and a miss created only at arrival 0.
2. Updates parked behind one lost arrival were answered over five to six
   timer periods. The check after each tick offered a due entry only while
   no other expiry was pending, so an entry passed by while one waited for
   admission waited a whole period for its next visit.
3. The first ring frame after ``ring_rst_n`` rises can meet the top's node
   still in reset when the release comes within the recovery time of the
   ring reset synchronizer before that edge.
4. Ready at a core reset: the logic behind the engine ports took its reset
   at the third core edge after the north synchronizer cleared, and nothing
   timed the path through each port's synchronizer clear to the pins.
5. ``make signoff`` ended with status 0 whatever failed.

Item 1: arrival numbers across reused keys
------------------------------------------

The locked benches fix the numbering: the partition bench sends a new SYN at
arrival 4 after a RST at 3 and expects it created, and it expects arrival 4
sent again after the flow closed at 18 to be stale. Numbers that start again
at 0 for a new connection would make that arrival 4 the overtaking update of
a new connection. We therefore keep numbers going on across connections, as
the bench does, and the specification now says so (Update). Two rules
changed in the sequence check:

- a SYN with ACK clear on a miss creates the flow at any arrival number, and
  ``N`` becomes ``a + 1``;
- on a flow in state NONE, a SYN with ACK clear is in order at any number,
  so a provisional flow made by an update that overtook the SYN of a new
  connection is created by that SYN.

Still open: once the key has left the table, an update that overtakes the
new connection's SYN gets no flow when its arrival number is 64 or more. A
provisional flow for it would need the number of a SYN that has not come,
and the locked bench expects a miss at arrival 100 to get no flow.

Item 2: expiries
----------------

A first mend kept due entries in a 256-bit vector and offered them from a
second pointer. It added 264 flops, and the partition's core-domain scan
flops came to 7,011, over seven chains of 1,000 (the flow stopped with
FLW-0921 at placement). The mend that stands has no vector: the check stays
at a due entry while the expiry before it waits for admission, and a tick
during a check starts the next one when it ends. Ten flops more than
release 1.1; 29,722 cells against 29,599 at synthesis.

Partition bench ``+test=expiry``, cycles from taking to verdict of the last
parked update, simulator:

==========================  ============  ============  =====================
Case                        Release 1.1   Now           Bound 2T + 256 + 8D
==========================  ============  ============  =====================
21 parked, TIMEOUT 256      1,503         553           936
25 parked, TIMEOUT 512      3,249         799           1,480
10 parked, TIMEOUT 256      1,008         523           848
==========================  ============  ============  =====================

Expiries now come in entry order, about one every 5.5 cycles. Outside the
bench, runs that moved the parking time across a whole period gave at most
611 cycles for 21 parked at TIMEOUT 256, and 787 for 62 parked. The bound
assumes that no drained update or eviction waits and that the engines'
verdict slots come back.

Item 3: the ring reset release
------------------------------

One more stage of ring input delay (four in place of three) was tried in
the simulator. The top bench's ``+test=ring_reset`` then failed: it sends a
frame sampled at the last ring edge before the release, 0.3 ring cycles
ahead of it, and expects it dropped, and with four stages the frame met a
node already out of reset and was answered ("1 ring frames came back from
before the ring reset"). Taking that frame would also let a port accept a
transfer while the logic behind it is in reset.

No fixed delay can do both. A frame sampled at edge R is judged by whether
the reset had ended at R, and with an asynchronous release close before R
any register that samples it may resolve either way. Three stages drop the
frame at the first edge when the synchronizer takes the release one edge
late; four take a frame sampled while the reset is still low when it does
not. We kept three stages and wrote the rule as the design keeps it
(interface specification, Resets): frames sampled while ``ring_rst_n`` is
low are dropped, every frame from the second edge after the release is
taken, and a frame at the first edge is taken unless the release came within
the synchronizer's recovery time before it. The new own check
``make ring-reset-late`` holds the synchronizer over one more edge and shows
that rule in both cases; it passes on release 1.1 too, as no RTL changed.

Item 4: ready at a core reset
-----------------------------

Two stages between the north synchronizer and the timed reset register
move the reset of the logic behind the ports to the fifth core edge. The new
check ``make reset-ports`` times ``core_rst_n`` through each port's
synchronizer clear to its ready and verdict strobe pins, with the timer's
clear arcs on, against that edge less 380 ps, counted from the first
register that samples the north synchronizer in its worst phase, and
against the 2.0 ns that the specification states. Routed layouts, flow
parasitics, ps:

============  ======  ======  =========  ========  ================  =======  ========  =======
Layout        Edge    Corner  North min  First     Worst pin         Arrival  Required  Slack
                              arrival    register
                                         clock
============  ======  ======  =========  ========  ================  =======  ========  =======
release 1.1   third   SS      402.7      1,008.9   eng3_upd_ready    1,880.2  693.9     -1,186.3
release 1.1   third   FF      209.7      625.8     eng3_upd_ready    1,049.0  883.8     -165.2
new           fifth   SS      795.0      929.2     eng7_vrd_valid    1,665.0  2,845.8   +1,180.7
new           fifth   FF      433.5      585.6     eng7_vrd_valid    933.2    2,828.0   +1,894.7
============  ======  ======  =========  ========  ================  =======  ========  =======

On release 1.1, 12 of the 16 pins failed at SS and 5 at FF. The reset net
reaches the bottom row through about 50 buffers. The check counts the
engine's edge from the clock source; counted from the top's reference
register it would be 818 ps (SS) and 513 ps (FF) less strict. It also counts
the shared reset buffers with both derates, about 30 ps of pessimism.

The constraint ``set_max_delay 1680 -from`` the reset pins still bounds the
path to the synchronizers' clears. With clear arcs on it would also reach
the ready pins with 1,300 ps; the sign-off does not time clear arcs.

Item 5: the sign-off target
---------------------------

The target now runs every sign-off run and own check to the end, prints a
``VERDICT`` line for each, and fails naming those that failed. A whole run
passes on SIGNOFF PASS alone, and a BIST-mode run when each check that it
ran passed. Tried with a stand-in for the command, an OPEN top, a failed
BIST-mode check and a missing target each made it fail.

The layout
----------

The ECO round met a partition with nothing to repair for the first time
(setup +55.4 ps, hold +9.5 ps on the router's extraction) and stopped on a
``return`` outside a procedure; that branch was mended (commit a842f29).

Both levels were built from synthesis on the new RTL in the working build
folder (35 minutes, 6 threads), and a fresh clone of commit 58e69f9 built
them from an empty build folder in 28 minutes (4 threads) with byte-identical
final DEF and netlist at both levels. ``make signoff`` on commit ee2edb7
(155 minutes, ``SIGNOFF_JOBS=10``) ended with SIGN-OFF TARGET PASS.

========================================  ==================  ==================
Figure                                    Release 1.1         Now
========================================  ==================  ==================
partition cells at synthesis              29,599              29,722
partition setup at SS, sign-off           +20.9 ps            +65.1 ps
partition hold at FF, sign-off            +10.0 ps            +9.5 ps
top setup at SS, sign-off                 +10.8 ps            +13.9 ps
top hold at SS and FF, sign-off           +21.5, +6.4 ps      +21.4, +4.2 ps
top ECO round, setup before and after     -150.1, +11.9 ps    -82.5, +17.7 ps
closing stage swaps                       118                 6
top cells counted for the SLVT share      136,444             124,164
SLVT share, partition and top             10.95%, 9.41%       13.09%, 5.68%
flat setup at SS, func                    +9.5 ps             +10.2 ps
top power, func workload                  216.9 mW            215.5 mW
top IR drop, VDD and VSS                  0.90%, 0.96%        0.79%, 0.91%
========================================  ==================  ==================

The top's worst setup endpoint is an engine input to its ingress register
(``eng3_upd_data[129]``, +13.9 ps); the worst hold at FF is in ``shift``
(+4.2 ps). The routing check was the longest group of the top's run
(8,156 s).

The top's mutant check passed with 29 of 30 and 19 of 20 caught. The
survivor, the retry-on-miss term of the sequence check inverted in
partition 7, turns every verdict that the sequence stage sets into retry,
and no top bench run checked such a verdict in that partition. A top extra
bench (commit 1ce8a4e) now checks no flow, stale and table full in every
partition; it fails on that mutant in partition 7 alone (11 mismatches) and
passes on the design. The first version of that bench did not catch it, since the mutant inverts only the first five terms and acts only where the update's parking entry is occupied; a case that parks a flow's update in the entry of a later miss (commit 90d2ae1) does. The bench, coverage and mutant checks of the top on that commit pass and catch 30 of 30 and 19 of 20; the survivor of the control draw is the parking store's allocate inverted at the flush flag, as in release 1.1. The top's whole run was not repeated with the new bench.

The partition's ``--release`` run on commit 3078fe3 passed (29 groups,
record 16 of 16). The top's was not run for this release.

