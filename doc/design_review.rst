Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the plan and the
requirements alone. Each row gives the failing case that was shown, its
severity, the fix or the reason for none, and the test or run that covers it.
A test named as planned has not run yet.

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
     - pipeline model (one credit, two engines); partition bench run with
       more parked updates than credits
   * - D2
     - A drained verdict went to the releasing engine without signature
       bits 15..8.
     - serious
     - The parked word stores the engine number and signature bits 15..8.
     - top bench run with two directions from engines 0 and 2
   * - D3
     - A drain takes an admission slot, so reordering costs throughput.
     - serious
     - None: a drain is an applied update and the two-cycle loop forbids a
       second application in the idle phase. The cost 0.5/(1+f) is stated.
     - top bench reordering workload figure
   * - D4
     - BIST could start during traffic or the clearing sweep and leave parked
       entries behind.
     - serious
     - Start refused unless traffic is disabled and the partition is empty;
       parked updates get retry first; the sweep runs again after BIST.
     - top bench BIST-refusal run
   * - D5
     - Ready flops showed ready at the edge after reset assertion, and ports
       reopened before configuration was restored.
     - serious
     - Ready falls with the reset and rises only after the sweep and a ring
       write of the traffic enable; the seed is writable only while disabled
       and empty.
     - top bench core-reset run
   * - D6
     - A single handshake per ring node lost back-to-back frames.
     - serious
     - Four-entry asynchronous request FIFO with Gray pointers.
     - bench ring run; signoff crossings check
   * - D7
     - The collar select was timed in no mode, and ``bist`` held an exception
       on the functional SRAM inputs.
     - serious
     - Case analysis only in ``func``; ``bist`` times both legs and the
       select tree.
     - ``bist`` timing reports from the select register; signoff exception
       record
   * - D8
     - The spine's slots put the top above its estimate and the sizing rule
       would have picked seven partitions.
     - serious
     - Size judged on cells and macros together; eight kept.
     - first synthesis record; top bench run with all lanes to one partition
   * - D9
     - The kit's macro power is about 3.3 mW each, not 2.0 or 1.2.
     - serious
     - Grid and shares sized for the Liberty figure, no estimate added on
       top, IR figures marked as estimates, macro clocks gated.
     - signoff power and ir at both levels
   * - D10
     - A 40 um spine had too few vertical tracks for about 2,350 wires.
     - serious
     - Spine 70 um wide, die about 366 by 938 um.
     - top global route congestion report
   * - D11
     - The parked-store index let two flows of one set collide.
     - minor
     - Index with ``a mod 64``.
     - partition bench run with set 5, arrivals 1,010 and 946; pipeline model
   * - D12
     - The latency table assumed an even-cycle arrival and no queue
       register.
     - minor
     - Table gives 8 or 9 and 16 or 17 cycles.
     - partition bench latency on both phases; top bench latency figure
   * - D13
     - The parked-store column faced the back of a way column.
     - minor
     - Parked store beside the port band, way columns in face-to-face pairs.
     - partition floorplan run and the floorplan check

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
     - partition bench flow-reuse run
   * - R2
     - An update that overtook its flow's first update was answered no flow
       and blocked the flow for good.
     - serious
     - A miss with arrival 1 to 63 makes a provisional flow that expects
       arrival 0 and parks the update.
     - partition bench provisional-flow run
   * - R3
     - No update field carried the window scale.
     - serious
     - In a SYN, CWR, ECE, URG and PSH carry the offered shift, 15 for none;
       scaling applies only when both ends offered it.
     - partition bench window run
   * - R4
     - Two outstanding updates of one engine could carry the same arrival
       number and signature.
     - minor
     - The engine holds back such an update until the first verdict returns.
     - top bench colliding-signature run
   * - R5
     - A quarter of the updates arriving early costs a fifth of the
       throughput.
     - serious
     - Not changed, for the reason given at D3; still open.
     - top bench reordering workload figure
   * - R6
     - One spine slot per ingress and partition could not cover the credit
       round trip, capping the chip near 2.7 updates a cycle.
     - serious
     - A pool at each ingress lets any update whose partition has a free slot
       leave first.
     - top bench throughput run with random keys
