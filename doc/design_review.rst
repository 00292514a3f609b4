Design review
=============

We track two sets of findings against the plan here: D1 to D13 from the
plan's own review, and R1 to R6, a second set of cases found later by
reading the plan and the requirements. L1 to L8 are changes that layout
forced, and F1 to F5 faults found in release 1.1. Each row gives the
failing case, its severity, the fix or the reason for none, and the test or
run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Arrivals 101 and 102 from engine 2 park and keep both of its verdict
       credits; 100 from engine 6 releases 101, which can never be admitted,
       and the partition's input credits run out.
     - serious
     - Admission reserves a verdict-queue slot, a park returns it at once,
       and a drained update reserves a slot for its own engine.
     - pipeline model (one credit, two engines); partition bench
       ``+test=credits``, more parked updates than credits
   * - D2
     - A drained verdict went to the releasing engine without signature
       bits 15..8.
     - serious
     - The parked word stores the engine number and signature bits 15..8.
     - top bench ``+test=directed``, two directions from engines 0 and 2
   * - D3
     - A drain takes an admission slot, so reordering costs throughput.
     - serious
     - None: a drain is an applied update and the two-cycle loop forbids a
       second application in the idle phase. The cost 0.5/(1+f) is stated.
     - top bench ``+test=reorder`` (3,611 per 1,000 cycles)
   * - D4
     - BIST could start during traffic or the clearing sweep and leave parked
       entries behind.
     - serious
     - Start refused unless traffic is disabled and the partition is empty;
       parked updates get retry first; the sweep runs again after BIST.
     - top bench ``+test=bist`` (refused while traffic is enabled and
       during the sweep); partition bench ``+test=bist``
   * - D5
     - Ready flops showed ready at the edge after reset assertion, and ports
       reopened before configuration was restored.
     - serious
     - Ready falls with the reset and rises only after the sweep and a ring
       write of the traffic enable; the seed is writable only while disabled
       and empty.
     - top bench ``+test=core_reset``; partition bench ``+test=resets``
   * - D6
     - A single handshake per ring node lost back-to-back frames.
     - serious
     - Four-entry asynchronous request FIFO with Gray pointers.
     - partition bench ``+test=ring``; sign-off crossings at the partition
   * - D7
     - The collar select was timed in no mode, and ``bist`` held an exception
       on the functional SRAM inputs.
     - serious
     - Case analysis only in ``func``; ``bist`` times both legs and the
       select tree.
     - sign-off exceptions and slack in ``bist`` at the partition
   * - D8
     - The spine's slots put the top above its estimate and the sizing rule
       would have picked seven partitions.
     - serious
     - Size judged on cells and macros together; eight kept.
     - first synthesis record; top bench ``+test=directed``, all eight
       lanes to one partition in one cycle
   * - D9
     - The kit's macro power is about 3.3 mW each, not 2.0 or 1.2.
     - serious
     - Grid and shares sized for the Liberty figure, no estimate added on
       top, IR figures marked as estimates, macro clocks gated.
     - sign-off power and ir at the partition; the top's not run
   * - D10
     - A 40 um spine had too few vertical tracks for about 2,350 wires.
     - serious
     - Spine 70 um wide, die about 366 by 938 um.
     - top global route (overflow at 25% reserve, closed at 10%; see
       the top routing record)
   * - D11
     - The parked-store index let two flows of one set collide.
     - minor
     - Index with ``a mod 64``.
     - partition bench ``+test=table``, set 5, arrivals 1,010 and 946;
       pipeline model
   * - D12
     - The latency table assumed an even-cycle arrival and no queue
       register.
     - minor
     - Table gives 8 or 9 and 16 or 17 cycles.
     - partition bench ``+test=basic`` on both phases (9 cycles); top
       bench ``+test=directed`` (19 cycles)
   * - D13
     - The parked-store column faced the back of a way column.
     - minor
     - Parked store beside the port band, way columns in face-to-face pairs.
     - floorplan check (``make check-floorplan``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - No flow was ever removed, so sets filled and refused new connections
       until a reset.
     - serious
     - A way whose flow is CLOSED or NONE with nothing parked is free for the
       next creation, and a ring command evicts a silent flow. Ageing policy
       is left to the controller.
     - partition bench ``+test=table`` (free ways, eviction)
   * - R2
     - An update that overtook its flow's first update was answered no flow
       and blocked the flow for good.
     - serious
     - A miss with arrival 1 to 63 makes a provisional flow that expects
       arrival 0 and parks the update.
     - partition bench ``+test=table`` and ``+test=basic``
       (provisional flows)
   * - R3
     - No update field carried the window scale.
     - serious
     - In a SYN, CWR, ECE, URG and PSH carry the offered shift, 15 for none;
       scaling applies only when both ends offered it.
     - partition bench ``+test=window`` and ``+test=basic``
   * - R4
     - Two outstanding updates of one engine could carry the same arrival
       number and signature.
     - minor
     - The engine holds back such an update until the first verdict returns.
     - top bench ``+test=directed``, equal signatures in two partitions
   * - R5
     - A quarter of the updates arriving early costs a fifth of the
       throughput.
     - serious
     - Not changed, for the reason given at D3; still open.
     - top bench ``+test=reorder`` (3,611 per 1,000 cycles)
   * - R6
     - One spine slot per ingress and partition could not cover the credit
       round trip, capping the chip near 2.7 updates a cycle.
     - serious
     - A pool at each ingress lets any update whose partition has a free slot
       leave first.
     - top bench ``+test=even``, this item's case with exactly even load
       (4,000 per 1,000 cycles against 3,980); random partitions in the
       first window of ``+test=reorder`` give 3,632, under the bound of
       about 3,854 that the plan derives for this buffering (open)

Changes found in layout
-----------------------

Layout changed the plan in places that the reviews did not cover. Each
change is recorded here with the case that forced it, so that the next
review of the plan starts from it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - With the stacked macros abutting, nets between the port band and
       the channels at band height could cross the way columns only on M6
       outside the band; the router left 58 to 62 violations and the routed
       partition missed setup by up to 175 ps.
     - serious
     - A corridor of 8.64 um between the key and state macros of every
       column, 0.48 um between other macros.
     - partition routing record; floorplan check
   * - L2
     - With no M6 strap in the band, its middle was fed over 37 um of M5
       and dropped 46 mV (6.5%) against the partition's 1%.
     - serious
     - M6 supply straps cross the band (12% of its tracks); no partition
       signal uses M6 there.
     - sign-off ir at the partition; floorplan check (M6 band)
   * - L3
     - The raw core reset reached the bottom row's engine synchronizers in
       1.41 ns, over the one-period bound.
     - minor
     - Bound of two core periods at the synchronizers' clears. That bound
       alone did not keep ready ahead of the logic's reset (F4).
     - top placed timing; sign-off constrained and exceptions at the top
   * - L4
     - The seed's hash term crossed 900 um to the bottom rows in one cycle.
     - minor
     - One register a row down the spine; the seed changes only while
       traffic is disabled and the partitions are empty.
     - top bench, every run
   * - L5
     - Left to the pin placer, the partition's clock, reset and test pins
       moved when only its macros moved, under the top's wires.
     - serious
     - Fixed pin heights on the M4 tracks, and the top's engine pins kept
       off the partition's M6 straps.
     - abstract comparison in the top routing record
   * - L6
     - The top's grid had M5 and M7 straps, both north to south, and no M6
       in the spine: the spine was fed through the one M5 strap of each net
       that lay under an M7 strap, dropped 4.34% at its west edge, and the
       via stack along that strap broke V6 spacing and stood off the die.
     - serious
     - M6 straps at the partition's pitch between M5 and M7 in the top's
       grid, with no M5 to M7 rule.
     - sign-off ir and routing at the top; top routing record
   * - L7
     - The top's repair sized clock gates up to ICGx8DC, whose layout breaks
       the deck's ACTIVE.AUX.1 rule.
     - minor
     - The top bars the DC clock gates.
     - final netlist (no DC gate); the top's sign-off drc passes (commit
       4b7c545, on the 696 windows that it drew)
   * - L8
     - Spine nets that one buffer drove north to south over 100 to 300 um
       broke the 0.32 ns slew limit at 80 pins (0.65 ns at worst), and the
       ECO round's own reroutes in the crowded spine were taken back.
     - serious
     - A scripted slew stage after the ECO round cuts each net over 280 ps
       with repeaters every 70 um, or sizes up a short net's driver, and
       reroutes only the changed nets.
     - sign-off electrical at the top passes with no pin over the limit
       (commit 4b7c545); top routing record

Faults found in release 1.1
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Key K closes at arrival 70 and another key's SYN takes its way. K's
       new connection sends its SYN at 71: a miss, which created only at
       arrival 0, so the connection got no flow.
     - serious
     - Arrival numbers go on across connections of a key. A SYN with ACK
       clear creates on a miss at any number and is in order on a flow in
       state NONE. The rest of this fault is F6.
     - partition extra bench ``+test=reuse``
   * - F2
     - 21 updates park behind a lost arrival at TIMEOUT 256; the last is
       answered 1,503 cycles after it parked, since the check passed due
       entries by while an expiry waited.
     - minor
     - The check stays at a due entry until the expiry ahead is admitted.
     - partition extra bench ``+test=expiry`` (553 cycles, bound 936)
   * - F3
     - ``ring_rst_n`` rises inside the synchronizer's recovery time before
       the edge that samples the first frame, which then meets the top's
       node in reset and is dropped.
     - minor
     - None in the RTL: one more delay stage takes a frame sampled while
       the reset is low, which the top bench's ring reset run refuses. The
       specification states which frames around the release are taken.
     - ``make ring-reset-late``; top bench ``+test=ring_reset``
   * - F4
     - The bottom row's ready fell 1,880 ps after ``core_rst_n`` at SS,
       later than 380 ps before the third core edge, at which the ingress
       took its reset.
     - serious
     - Two stages after the north synchronizer move that reset to the fifth
       edge; the path through each port's clear is timed to the pins.
     - ``make reset-ports`` at SS and FF
   * - F5
     - ``make signoff`` ended with status 0 whatever failed.
     - minor
     - Every run and check runs to the end, with a verdict line each, and
       the target fails if any failed.
     - the sign-off run of ``make signoff``

Faults found in release 1.2
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F6
     - K closes at arrival 70 and another key takes its way. The new
       connection's SYN-ACK at 72 overtakes its SYN at 71: a miss at 64 or
       more without SYN got no flow, and 73 to 75 parked behind 72 and
       expired for good.
     - serious
     - A miss without SYN at any number but 0 makes the provisional flow,
       with N 63 below the update, and an empty provisional flow starts
       again from an update too far ahead of it.
     - partition and top extra benches ``+test=overtake``
   * - F7
     - A SYN in order on a NONE flow moved N past parked updates, or past
       the drain of N on its way back. They were later drained under a
       number 64 higher and answered stale, their bits stayed set, and the
       way was never free again.
     - serious
     - The SYN waits while bit N is set. The updates that it passes lose
       their bits at once and are answered by their expiry, and no drain
       is requested for a passed bit.
     - partition extra bench ``+test=strand``

Faults found in release 1.3
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F8
     - K's first connection ends at arrival 32766 and another key takes its
       way. The new connection's SYN-ACK at 0 overtakes its SYN at 32767:
       the miss at 0 got no flow, and 1 to 3 parked behind 0 and expired
       for good. With the RST at 32764, a data segment at 1 that overtook
       the SYN at 32765 got a provisional flow at N = 0, which the SYN
       passed, so it waited for its expiry.
     - serious
     - No arrival number marks a key's first connection. A miss without
       SYN at any number makes the provisional flow at N = a - 63 modulo
       2^15, and so does the row that starts an empty provisional flow
       again.
     - partition and top extra benches ``+test=wrap``
