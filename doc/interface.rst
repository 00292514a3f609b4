Interface specification
=======================

The connection-tracking sequence updater takes TCP window and state updates
from eight packet engines and applies each flow's updates in the order of
their arrival numbers. This document gives everything that is seen at the
ports and registers of ``ctu_top`` and of its partition ``ctu_part``. A
testbench can be written from it alone.

All data ports are sampled and driven on the rising edge of their clock. Bit 0
is the least significant bit of every field.

Top ports
---------

``NUM_PARTITIONS`` is the top's sizing parameter (8, accepted 4 to 8).
``SCAN_TOP_CHAINS`` is the number of the top's own scan chains, fixed at the
first synthesis.

==================================  ====  ================================  ========  ==================================================
Port                                Dir   Width                             Clock     Meaning
==================================  ====  ================================  ========  ==================================================
``core_clk``                        in    1                                           core clock, 840 ps
``ring_clk``                        in    1                                           register ring clock, 5.0 ns
``scan_clk``                        in    1                                           scan shift clock, 10.0 ns
``core_rst_n``                      in    1                                           core reset, active low, asynchronous assertion
``ring_rst_n``                      in    1                                           ring reset, active low, asynchronous assertion
``eng<k>_upd_valid``                in    1                                 core      update offered, k = 0..7
``eng<k>_upd_ready``                out   1                                 core      update taken when valid and ready are both high
``eng<k>_upd_data``                 in    208                               core      update
``eng<k>_vrd_valid``                out   1                                 core      verdict strobe, never back-pressured
``eng<k>_vrd_data``                 out   40                                core      verdict
``ring_in_valid``                   in    1                                 ring      frame present on ``ring_in_data``
``ring_in_data``                    in    48                                ring      frame from the controller
``ring_out_valid``                  out   1                                 ring      frame present on ``ring_out_data``
``ring_out_data``                   out   48                                ring      frame to the controller
``scan_en``                         in    1                                 scan      shift enable
``scan_mode``                       in    1                                 scan      test mode, selects ``scan_clk`` for both trees
``scan_in``                         in    8*NUM_PARTITIONS+SCAN_TOP_CHAINS  scan      chain inputs, partition chains first
``scan_out``                        out   8*NUM_PARTITIONS+SCAN_TOP_CHAINS  scan      chain outputs
==================================  ====  ================================  ========  ==================================================

``scan_en`` and ``scan_mode`` are held low in functional use and in memory
BIST. Chain ``8*p + c`` is chain ``c`` of partition ``p``.

The delays of the clocked ports count from the clock's arrival at the
register nearest the mean arrival at the top's own registers, at each
corner, as the block's timing reads it with the partitions as hard blocks.
The top delivers each partition's clock so that the mean arrival at the
partition's registers lies within the bound for port registers (30 ps) of
the top's, but not on it: the partitions' registers are clocked from 8 ps
before to 15 ps after the top's at SS. Timed flat, the source constraints would take the
mean over both levels' registers and so a later reference, which shortens
every input budget by up to that much. The budgets are the top's, so flat
timing takes the top's reference: it reads the top's constraints as the
hand-off views resolve them, which name the reference register of every
budget (for the core ports a top register,
``g_ingress[6].u_ingress`` ``g_entry[1].entry_payload_q[18]`` on the layout
of commit 124cfc5).

Update
------

===========  ======  ===============================================================
Bits         Width   Field
===========  ======  ===============================================================
103:0        104     key: source address 31:0, destination address 63:32,
                     source port 79:64, destination port 95:80, protocol 103:96
118:104      15      arrival number
150:119      32      sequence number
182:151      32      acknowledgment number
198:183      16      window, as carried in the segment
206:199      8       TCP flags: FIN 199, SYN 200, RST 201, PSH 202, ACK 203,
                     URG 204, ECE 205, CWR 206
207          1       direction
===========  ======  ===============================================================

The key is in the engine's canonical order, so both directions of one
connection give one key. The direction bit says which end sent the segment.

When SYN is set, the bits CWR, ECE, URG and PSH (206, 205, 204, 202, read as a
4-bit number in that order, CWR the most significant) carry the window-scale
shift that the segment offered. The value 15 means that the segment carried no
window-scale option. Values 0 to 14 are shifts. When SYN is clear these bits
are ordinary flags and are ignored.

Arrival numbers count the packets of each key as the chip received them,
from 0 for its first connection, and go on across later connections that
reuse the key: a new connection's SYN carries the number after the last
packet of the connection before it. The engine sends exactly one update for
every arrival number, also for a packet that it drops. Arrival numbers are
compared modulo 2^15.

Verdict
-------

===========  ======  ==============================================================
Bits         Width   Field
===========  ======  ==============================================================
14:0         15      arrival number of the update
30:15        16      flow signature, bits 15..0 of the key hash
34:31        4       outcome
38:35        4       TCP state of the flow after the update (0 after a miss that creates nothing)
39           1       drained: the update had been parked
===========  ======  ==============================================================

======  ================  ==================================================================
Code    Outcome           Meaning
======  ================  ==================================================================
0       applied           in order and in window, state updated
1       out of window     in order, sequence outside the window; state kept, arrival consumed
2       created           a new flow was made from this SYN
3       no flow           in order on a NONE or CLOSED flow, or expired from a NONE flow
4       table full        a miss that needed a way, and all four ways of the set are in use
5       stale             the arrival number was already consumed
6       retry             too far ahead, or the update's parking entry is taken
======  ================  ==================================================================

Codes 7 to 15 are never sent. A parked update gets no verdict until it is
drained. An update answered with retry has changed nothing, and the engine
sends it again later.

An engine matches a verdict to its packet by arrival number and signature. Two
outstanding updates of one engine can carry the same pair when their keys'
hashes agree in bits 15..0. The engine must hold back an update whose arrival
number and signature equal those of one of its own outstanding updates until
that verdict has arrived, and may send other updates meanwhile. When the
outstanding twin is parked, the wait lasts until it drains or expires. The
block does not check this rule.

Engine ports
------------

An update is taken at a rising edge of ``core_clk`` at which both
``eng<k>_upd_valid`` and ``eng<k>_upd_ready`` are high. An engine may
withdraw or change an update that has not been taken. ``eng<k>_upd_ready``
falls when ``core_rst_n`` asserts (section Resets gives the bound), and is low
from reset until both of these hold: every partition has finished its
clearing sweep, and the traffic-enable bit of the top's control register has
been written to 1. It falls when that bit is written to 0, and it may fall at
any time for flow control.

Every taken update gets exactly one verdict on ``eng<k>_vrd_valid`` of the same
engine port ``k``, unless a core reset intervenes. A parked update's verdict
comes when it is drained. Verdicts of one engine can come in any order.

Hash, partition and set
-----------------------

The key hash is CRC-32C (reflected polynomial 0x82F63B78). The CRC register
starts at the seed register's value, takes the key's 13 bytes from byte 0 (key
bits 7:0) to byte 12, each byte least significant bit first, and its final
value, without inversion, is the hash. With the reset seed 0xFFFFFFFF, a key
of thirteen zero bytes hashes to 0x43A45A1B, and the key whose bytes 0 to 12
are 1 to 13 hashes to 0x606D21BE. (With the usual final inversion the same
code gives 0xE3069283 for the ASCII string 123456789, the standard CRC-32C
check value.)

=====================  ============================================
Item                   Value
=====================  ============================================
partition              ``(hash[31:16] * NUM_PARTITIONS) >> 16``
set                    ``hash[7:0]``
signature              ``hash[15:0]``
=====================  ============================================

Flow table
----------

Each partition holds 256 sets of four ways. A way holds one flow: its key and
a valid bit, its state word and its parking bitmap. A partition behaves as if
it applied the updates that it admits one at a time, in the order of
admission. The rules below define the result of each.

Let ``N`` be the flow's next expected arrival number and ``a`` the update's
arrival number, and let ``ahead = (a - N) mod 2^15``.

Hit (the set holds a valid way with this key)
  * ``ahead = 0``: in order. The update is applied as described under TCP
    state and window, and ``N`` becomes ``a + 1``.
  * A SYN with ACK clear on a flow in state NONE whose bitmap bit
    ``N mod 64`` is clear: in order at any arrival number, as above.
  * ``1 <= ahead <= 63``: the update parks, unless its parking entry is taken
    by another flow or its bitmap bit is already set; then the outcome is
    retry.
  * ``64 <= ahead <= 16383`` on a flow in state NONE with an empty bitmap:
    the provisional flow starts again from this update, with ``N`` set as for
    a miss below, and the update parks. If its parking entry is taken the
    outcome is retry.
  * any other ``64 <= ahead <= 16383``: retry (too far ahead).
  * ``ahead >= 16384``: stale.

Miss (no valid way of the set holds this key)
  * SYN set and ACK clear, at any arrival number: the flow is created in a
    free way (outcome created), and ``N`` becomes ``a + 1``. With no free way,
    the outcome is table full.
  * any other update, at any arrival number: a provisional flow is made in a
    free way, in state NONE with ``N = (a - 63) mod 2^15``, and the update
    parks there. With no free way the outcome is table full. If its parking
    entry is taken the outcome is retry and no way is taken.

A way is free when its key is not valid, or when its state is NONE or CLOSED
and its bitmap is empty. The lowest-numbered free way is taken. A free way
that still holds a key keeps answering for that key until it is taken.

The provisional flow covers updates that overtake their flow's first update,
up to 63 arrival numbers before the first of them to come. When the SYN then
comes, it creates the flow in that way, and the parked updates behind it
drain in turn. When arrival ``N`` comes and is not a SYN, it is answered with
no flow, and each parked update drains in turn and is answered with no flow
as well. A new connection on a reused key is handled in the same way. While
the closed flow still holds its way, the SYN is in order there and row 1
creates the flow, and updates that overtake the SYN park on the closed flow.
Once the way has been taken by another key, the SYN is a miss, and the
updates that overtake it make a provisional flow.

A SYN that is in order on a flow in state NONE at ``ahead != 0`` passes the
updates parked at arrival numbers from ``N`` to ``a``, or every parked update
when ``ahead >= 64``. Their bitmap bits are cleared at once, they stay in
their parking entries and are answered by their expiry, and they are never
drained. A SYN that finds the bit of ``N`` set (the drain of arrival ``N`` on
its way back) waits behind it like any other update.

Parking and drain
-----------------

A flow in set ``s`` and way ``w`` parks arrival ``a`` in parked-store entry
``(s + 64*w + (a mod 64)) mod 256`` and sets bit ``a mod 64`` of its bitmap.
Flows of one set never share an entry. An entry that another set's flow holds
makes the update retry. A parked update returns its verdict slot and gets no
verdict yet.

When an applied update leaves its flow with ``N`` whose bitmap bit
``N mod 64`` is set, the parked update with arrival ``N`` is drained: it is
read from the parked store, its parking entry is freed, and it is admitted
again, ahead of the input queue, at the first even cycle at least six cycles
after the releasing update's admission in which it holds a verdict slot for
its own engine. Its bitmap bit stays set until that admission, and the
drained update clears it in its own write, so the way is not free while a
drain is on its way back. The drained update is then applied like any update,
and its verdict has drained set and goes to the engine that sent it, with its
full signature.

Parked-update timeout. A partition timer ticks every ``TIMEOUT`` core cycles
(a register, 65,536 after reset). Each tick starts a check, which visits the
parking entries in order, one a cycle. An update that is still parked at two
successive checks of its entry is due, and expires: it is answered with no
flow if the flow that holds its entry's way is in state NONE, and with retry
otherwise, with drained set in both cases, and its parking entry and bitmap
bit are freed. ``N`` does
not change. Expiries count in ``EXPIRED`` and not in ``DRAINED``. This
reclaims provisional flows whose SYN never comes (it was answered before the
provisional flow was made, the set was full, or the way was taken by another
key), and answers the updates parked behind a lost arrival.

Due updates expire one at a time, in entry order, ahead of queued updates
and behind drained updates and evictions, and each takes a verdict slot of
its engine. The check stays at a due entry while the expiry before it waits
for admission, so a check lasts 256 cycles and about six more for each due
entry, and a tick that comes during a check starts the next check when it
ends. While no drained update or eviction waits and the engines' verdict
slots come back, every parked update is answered within
``2 * TIMEOUT + 256 + 8 * D`` cycles of being taken, where ``D`` is the
number of updates parked in the partition.

Creation and provisional allocation write the way's whole state word and
bitmap, so nothing of an earlier flow in that way survives.

Parking and draining cost admission slots. When a fraction ``f`` of the
updates park, a partition takes ``0.5 / (1 + f)`` new updates a cycle.

TCP state and window
--------------------

The flow state holds, for each direction ``x`` (0 and 1): the window edge
``edge[x]`` (32 bits), the largest window ``maxwin[x]`` (16) and the offered
scale ``scale[x]`` (4, 15 for none), and for the flow the TCP state (4), the
originator's direction ``orig`` and ``N`` (15).

=====  ===============  ================================================
Code   State            Meaning
=====  ===============  ================================================
0      NONE             provisional flow, or creation failed
1      SYN_SENT         SYN seen from the originator
2      SYN_RECV         SYN and ACK seen from the responder
3      ESTABLISHED      handshake complete
4      FIN_WAIT_0       FIN seen from direction 0 only
5      FIN_WAIT_1       FIN seen from direction 1 only
6      CLOSING          FIN seen from both directions
7      CLOSED           reset seen, or the last ACK after both FINs
=====  ===============  ================================================

The effective shift of direction ``x`` is ``sc(x) = scale[x]`` when neither
``scale[0]`` nor ``scale[1]`` is 15, and 0 otherwise. A segment with SYN set
always uses a shift of 0 for its own window.

Window check. In states ESTABLISHED, FIN_WAIT_0, FIN_WAIT_1 and CLOSING, an
update from direction ``d`` (the other direction is ``o``) is in window when
``(edge[o] - seq) mod 2^32 <= maxwin[o] << sc(o)``. An in-order update that is
not in window has outcome out of window: only ``N`` changes. In the other
states no window check is made.

An in-order update that passes (or needs no check) on a flow in state ``S`` is
applied by the first row that matches:

====  ========================  ====================================  ======================  ===============
Row   State ``S``               Update                                New state               Outcome
====  ========================  ====================================  ======================  ===============
1     NONE or CLOSED            SYN set, ACK clear                    SYN_SENT (flow made)    created
2     NONE or CLOSED            any other                             unchanged               no flow
3     any other                 RST set                               CLOSED                  applied
4     SYN_SENT                  from ``!orig``, SYN and ACK set       SYN_RECV                applied
5     SYN_RECV                  from ``orig``, ACK set, SYN clear     FIN_WAIT_d if FIN set,  applied
                                                                      else ESTABLISHED
6     ESTABLISHED               FIN set                               FIN_WAIT_d              applied
7     FIN_WAIT_x                FIN set, ``d != x``                   CLOSING                 applied
8     CLOSING                   ACK set, FIN clear                    CLOSED                  applied
9     any other                 any other                             unchanged               applied
====  ========================  ====================================  ======================  ===============

Window fields are updated as follows, for the applied update from ``d`` with
window ``W`` and acknowledgment ``A``:

* Row 1 (creation): ``orig = d``, ``scale[d]`` = the offered shift,
  ``scale[o] = 15``, ``maxwin[d] = W``, ``edge[d] = 0``, ``maxwin[o] = 0``,
  ``edge[o] = 0``.
* Row 4: ``scale[d]`` = the offered shift, ``maxwin[d] = W``,
  ``edge[d] = A + W``, and ``edge[o] = seq + 1 + maxwin[o]``.
* Rows 3 and 5 to 9, when ACK is set: let ``E = A + (W << s)`` with ``s = 0``
  if SYN is set and ``sc(d)`` otherwise. When ``S`` is SYN_SENT or SYN_RECV,
  ``edge[d] = E``. In the other states, ``edge[d] = E`` when
  ``(E - edge[d]) mod 2^32 < 2^31``, so the edge never moves back. In all these
  rows ``maxwin[d] = max(maxwin[d], W)``.
* Row 2 and updates without ACK change no window field.

All sums are modulo 2^32. The state in the verdict is the state after the
update. For retry, stale and parked updates it is the flow's current state,
and for a miss that creates nothing it is 0.

Eviction
--------

A ring write to a partition's evict register names a set and a way. The
partition then applies an eviction to that way as one admitted operation. If
the way holds a valid flow, its state becomes CLOSED, which frees it once
its bitmap is empty. If updates are parked on it, ``N`` moves to the first
parked arrival number after ``N``, and the parked updates drain in order,
each applied by the rows of the state table on the CLOSED flow (no flow, or a
new flow for a SYN without ACK). An eviction that finds the bitmap bit of
``N`` itself set (a drain on its way back) leaves ``N`` alone. The chain
stops at the next missing arrival number.
Updates parked beyond it drain once that arrival comes, or after a further
eviction of the same way. Eviction gives no verdict. It is the controller's
means of removing flows that went silent without FIN or RST.

Where requests meet
-------------------

* Two updates of one flow: applied in arrival-number order, whatever their
  order of admission. Which of them parks depends on their order of admission.
* Updates from one engine to one partition are admitted in the order in which
  the engine sent them. Between engines the order is free.
* Two creations in one set: the one admitted first takes the lower free way.
  If only one way is free, the other gets table full. Which is first is free.
* Two flows whose parking entries coincide: the first to park holds the entry,
  and the other gets retry until the entry drains.
* A drained update is admitted ahead of the input queue.
* Two ring requests to one node are performed in the order in which they
  arrived at that node.
* A ring write and an update that reads the written configuration in the same
  cycle: the update sees the old or the new value.

Latency and throughput
----------------------

=========================================================  ========
Figure                                                     Limit
=========================================================  ========
partition port to port, unloaded, either arrival phase     10 cycles
engine port to verdict, unloaded, update applied at once   20 cycles
updates taken by the top, flows spread evenly, in order    4 a cycle
BIST start to done, every partition                        20,000 cycles
=========================================================  ========

The partition's latency counts from the cycle in which ``upd_valid`` is high
at its port to the cycle in which ``vrd_valid`` is high. The top's counts from
the edge that takes the update to the cycle in which ``eng<k>_vrd_valid`` is
high.

An engine has at most one update on its way to each partition, so it sends
one partition at most one update every six to seven cycles, by the rows
between them (0.167 and 0.143 updates a cycle).

Partition ports
---------------

All partition ports are on the spine edge. Every core-clock port is
registered inside the partition: each input goes to a flip-flop, and each
output comes from one. The ring ports pass through the node's one ring
register stage.

==========================  ====  =====  =====  =============================================
Port                        Dir   Width  Clock  Meaning
==========================  ====  =====  =====  =============================================
``core_clk``                in    1             core clock (``scan_clk`` in shift mode)
``ring_clk``                in    1             ring clock (``scan_clk`` in shift mode)
``core_rst_n``              in    1      core   synchronous reset from the top, active low
``ring_rst_n``              in    1      ring   synchronous reset from the top, active low
``upd_valid``               in    1      core   update present
``upd_data``                in    208    core   update
``upd_set``                 in    8      core   set index, hash bits 7..0
``upd_sig``                 in    8      core   hash bits 15..8
``upd_engine``              in    3      core   engine that sent the update
``upd_credit``              out   1      core   one input-queue slot freed
``vrd_valid``               out   1      core   verdict present
``vrd_data``                out   40     core   verdict
``vrd_engine``              out   3      core   engine to which the verdict goes
``vrd_credit``              in    8      core   one merge-queue slot freed, a bit an engine
``ring_in_valid``           in    1      ring   ring frame in
``ring_in_data``            in    48     ring
``ring_out_valid``          out   1      ring   ring frame out
``ring_out_data``           out   48     ring
``scan_en``                 in    1      scan   shift enable
``scan_mode``               in    1      scan   test mode
``scan_in``                 in    8      scan   chain inputs
``scan_out``                out   8      scan   chain outputs
``part_id``                 in    3             partition number, tied at the top
==========================  ====  =====  =====  =============================================

Credits. The partition's input queue has four entries. After a core reset the
sender holds no credit, and the partition pulses ``upd_credit`` once for each
entry when its clearing sweep ends, then once for each entry that it frees. The
sender may raise ``upd_valid`` for one cycle for each credit that it holds. The
partition starts with two credits for each engine's merge queue, spends one on
each verdict for that engine, and gets one back for each cycle in which that
engine's bit of ``vrd_credit`` is high. It sends at most one verdict a cycle.

Register ring
-------------

The ring runs from ``ring_in`` through the top's node and each partition's
node in turn, partition 0 first, and back through the top to ``ring_out``.
Each node adds one ring cycle, and the top delays ``ring_in`` by three ring
cycles ahead of its node. A frame therefore takes ``NUM_PARTITIONS + 4`` ring
cycles from ``ring_in`` to ``ring_out`` (12 with eight partitions), and the
top's node takes a frame three ring cycles after ``ring_in`` samples it. A
frame is 48 bits:

=======  ======  ===================================================
Bits     Width   Field
=======  ======  ===================================================
31:0     32      data
41:32    10      register address
43:42    2       operation: 0 read, 1 write, 2 response, 3 error
47:44    4       node: 0 the top, ``1 + p`` partition ``p``
=======  ======  ===================================================

A node passes on unchanged every frame that is a response or an error, or
that names another node. A frame that names no node comes back unchanged. A
node takes a read or write that names it off the ring, and that ring cycle
leaves the node empty. It sends the response, with the request's node and
address, in a later ring cycle in which no frame arrives at it. A controller
that sends a frame in every ring cycle gets the responses once it pauses. The
node takes a frame in every ring cycle, and performs its requests in order.

Errors with code 2, and the top's refusal of a partition BIST start (code 3),
replace the refused request in its own ring cycle. Every other error comes in
a later ring cycle, like a response.

A response to a read carries the register's value, and to a write the value
written. A read of a write-only register returns 0. An error carries a code
in its data:

=====  ==============================================================
Code   Meaning
=====  ==============================================================
1      the node's core side is in reset
2      the node is full: four requests wait for the core side and four
       responses wait for an idle ring cycle
3      refused: the register's condition for the write does not hold
4      no such register, or a write to a read-only register
=====  ==============================================================

Registers live in the core clock domain, except where noted. A write to a
register takes effect within ten core cycles after the node takes the frame.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

=======  ==============  ======  ==========  ========================================================
Address  Name            Access  Reset       Meaning
=======  ==============  ======  ==========  ========================================================
0x000    ``ID``          R       0x43540000  bits 3:0 give ``NUM_PARTITIONS``
                                 + count
0x001    ``CTRL``        RW      0           bit 0 traffic enable; bits 31:1 read as 0
0x002    ``SEED``        RW      0xFFFFFFFF  hash seed; a write is refused unless traffic is disabled
                                             and no update has been taken since the core reset
0x003    ``STATUS``      R       see text    bit 0 traffic enabled, bit 1 every partition has ended
                                             its sweep, bit 2 an update has been taken since reset
0x004    ``SNAPSHOT``    W       none        any write copies the counters into their snapshots
0x010    ``TAKEN``       R       0           snapshot: updates taken over all engines
0x011    ``VERDICTS``    R       0           snapshot: verdicts sent over all engines
=======  ==============  ======  ==========  ========================================================

The top's node also refuses, with code 3, a write to a partition's ``CTRL``
register that sets the BIST start bit while traffic is enabled, as last
performed when the frame passes the top's node (a start sent before the
``CTRL`` write's response may meet either value).

Partition registers (node ``1 + p``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ==============  ======  ==========  ========================================================
Address  Name            Access  Reset       Meaning
=======  ==============  ======  ==========  ========================================================
0x000    ``ID``          R       0x43500000  bits 2:0 give ``part_id``
                                 + id
0x001    ``CTRL``        W       none        bit 0 starts BIST, bit 1 copies the counters into their
                                             snapshots; the BIST start is refused (code 3) while the
                                             sweep or BIST runs, or while the input queue, the
                                             pipeline, the drain buffer or the verdict queue
                                             holds an update
0x002    ``STATUS``      R       0           bit 0 sweep ended (1 through BIST until the sweep after
                                             it starts), bit 1 BIST running, bit 2 BIST done, bit 3
                                             BIST failed, bits 17:4 failing macros
0x003    ``EVICT``       W       none        bits 7:0 set, bits 9:8 way; refused (code 3) while an
                                             eviction is still pending
0x004    ``TIMEOUT``     RW      65536       parked-update timer period in core cycles, 256 to
                                             2^24 - 1; other values are refused (code 3); a write
                                             applies to the period under way
0x010    ``APPLIED``     R       0           snapshot counters, one for each outcome in code order:
  to                                         applied, out of window, created, no flow, table full,
0x016                                        stale, retry, counting every verdict by its outcome,
                                             drained, expired and flushed ones included
0x017    ``PARKED``      R       0           snapshot: updates parked
0x018    ``DRAINED``     R       0           snapshot: updates drained
0x019    ``EXPIRED``     R       0           snapshot: parked updates that expired
=======  ==============  ======  ==========  ========================================================

Counters are 32 bits and wrap. The failing-macro mask numbers the macros as:
key ways 0 to 3 (bits 0 to 3), state ways 0 to 3 (4 to 7), bitmap ways 0 to 3
(8 to 11), parked store low and high words (12 and 13).

Resets
------

``core_rst_n`` and ``ring_rst_n`` may be asserted at any time, alone or
together, for at least four cycles of their clock.

Core reset alone
  Every update in flight is dropped without a verdict, and the tables,
  counters, configuration (traffic enable, seed) and BIST state return to
  their reset values. ``eng<k>_upd_ready`` and ``eng<k>_vrd_valid`` fall
  within 2.0 ns of ``core_rst_n`` falling, through the reset synchronizer
  beside each port, and ready stays low until the sweeps end and traffic is
  enabled again. The logic behind the ports takes its reset at the fifth
  rising edge of ``core_clk`` after the reset reaches the top's north
  synchronizer, which is more than 380 ps after both have fallen. Ready falls
  at a time unrelated to ``core_clk``: an update that an engine sees taken in
  that cycle is an update in flight at the reset. A ring request to a node
  whose core side is in reset gets error code 1, and so does a request still
  queued in a node when its core reset asserts. Ring frames in flight are
  kept.

Ring reset alone
  Ring frames in flight and requests queued in the nodes are dropped. A
  request already passed to the core side may still take effect, but its
  response is dropped. ``ring_out`` may carry frames for up to four ring
  cycles after ``ring_rst_n`` falls. Configuration, counters, tables and
  traffic are not touched.

After each reset ends, the first access is served normally. An update
offered in the first cycle in which ``eng<k>_upd_ready`` is high is taken.
The block samples ``ring_in`` at every rising edge of ``ring_clk``, and a
frame sampled while ``ring_rst_n`` is low is dropped. From the second edge
after ``ring_rst_n`` rises every frame is taken, so a frame sent in the first
ring cycle after the release is taken. A frame sampled at the first edge
after the release is taken as well, unless the release came within the
recovery time of the top's ring reset synchronizer before that edge; then it
is dropped without an error. A node
learns of its core side's reset through a synchronizer, so a request that
reaches it within four ring cycles after ``core_rst_n`` rises may still get
error code 1.

Clearing sweep
--------------

After a core reset, and again after BIST, each partition clears the key valid
bits of all 256 sets, one set a cycle, and admits no update until the sweep
ends. Updates that arrive meanwhile wait in the input queue.

Memory BIST
-----------

Writing 1 to bit 0 of a partition's ``CTRL`` starts March C- on all fourteen
macros of that partition together, at the core clock:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0). Parked
updates are first answered with retry verdicts, with drained set and the
flow's current state, and the parking occupancy is cleared. These retries
count in ``DRAINED``, as drains do. When the march ends, ``STATUS`` shows
done, and failed with the mask
of the macros that read a wrong value. The clearing sweep then runs again, and
admission resumes after it. The parked entries are answered in a scan of all
256 entries, one a cycle, before the march begins, and the march itself takes
2,560 cycles plus a few of start and compare latency. In the top bench's
``bist`` run every partition showed done 3,025 cycles after the first start
write, the ring's status polling included, well under the 20,000-cycle
limit.

Macro enables
-------------

Each of the fourteen macros of a partition is a single-port SRAM whose clock
passes through its own clock gate, opened by the macro's enable. A macro
therefore sees a clock edge only at the end of a cycle in which it is
enabled, and each such edge is one access: a read, or a write when its write
enable is high. ``scan_en`` opens every gate, and it is held low in
functional use and in BIST.

Cycles are even or odd. The cycle that follows the first rising edge of
``core_clk`` at which ``core_rst_n`` is sampled high is even, and the two
alternate from there. Updates, drained updates, evictions, expiry probes,
expiries and BIST flush answers are admitted in even cycles only. Outside
the clearing sweep and the BIST march, a macro is read only at the edge that
ends an even cycle and written only at the edge that ends an odd one. An
operation admitted in cycle ``t`` enables the macros as follows, where ``w``
is the way that it reads or takes. A partition is idle when nothing is
admitted or in flight and neither the sweep nor the march runs.

==============================  =======  ====================  ====================  ====================
Operation                       Cycle    Key macros            State and bitmap      Parked store
==============================  =======  ====================  ====================  ====================
idle                            any      none                  none                  none
admission (lookup and read)     t        all four, read        all eight, read       none
write-back                      t+5      way ``w`` written     way ``w`` written     none
                                         on a creation
park                            t+5      way ``w`` written     way ``w`` written     both written
                                         on a provisional
                                         flow
drain                           t+4      none                  none                  both read
expiry probe                    t+4      none                  none                  both read
BIST flush scan                 even     none                  none                  both read
clearing sweep                  256 in   all four written      none                  none
                                a row
BIST march                      2,560    all written           all written           both written
                                in a
                                row
==============================  =======  ====================  ====================  ====================

* Admission reads all twelve way macros together, whatever the operation,
  and the rows below add to it.
* Write-back is made by an update applied in order, drained or not (any
  outcome of the rows of the state table, out of window included), a
  creation, an eviction of a valid way and an expiry of a valid way. The
  state and bitmap macros of one way are always enabled together, and a key
  macro is written only on a creation in a free way or on a provisional
  flow. Retry,
  stale, table full, a BIST flush answer and an expiry probe write nothing.
* A park writes both parked-store macros, which hold one 256-bit word, and
  the flow's state and bitmap in the same cycle.
* A drain reads the parked store at ``t+4`` of the update (or eviction) that
  releases it. The drained update is then admitted at ``t+6`` or later, and
  has its own admission and write-back.
* An expiry probe is admitted like an update and reads the way macros at
  ``t``. It reads the parked store at ``t+4`` only if the entry is still
  parked, and the expiry then has its own admission and, for a valid way,
  write-back. An expiry probe whose entry is drained in the cycle after its
  admission reads nothing more and expires nothing.
* The BIST flush scan requests each parked entry in an odd cycle and reads
  it in the even cycle that follows. Its retry verdict then takes an
  admission and no write-back.
* The clearing sweep writes all four key macros in every cycle, even and
  odd, for 256 cycles after each core reset and after each march, with no
  other macro enabled. While ``core_rst_n`` is held low the key macros are
  also written, at set 0, in every cycle.
* The march enables all fourteen macros in each of its 2,560 cycles (1,280
  reads and 1,280 writes) and nothing else runs meanwhile.

From the end of a core reset to a moment with nothing in flight and nothing
parked, the counts of enabled cycles therefore are:

=============================  ============================
Macros                         Enabled cycles
=============================  ============================
key, way ``w``                 A + K(w) + 256 S + 2,560 M
state and bitmap, way ``w``    A + W(w) + 2,560 M
parked store, each half        2 P + 2,560 M
=============================  ============================

Here A is the number of admissions, which is the updates taken plus P plus
the expiries plus the evictions (plus any expiry probe that found nothing),
P the updates parked (``PARKED``), K(w) and W(w) the key and way writes of
way ``w``, S the clearing sweeps (one more than M) and M the marches. Every parked update is written once, and read
once when it is drained, expired or flushed. The partition testbench counts
each macro's enabled clock edges at the macro model and checks them against
this section, cycle by cycle and in these totals.
