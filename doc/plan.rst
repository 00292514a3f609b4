Connection-tracking sequence updater: plan
==========================================

The block sits in a stateful firewall processor that terminates four 800GbE
ports. Its eight packet engines finish TCP segments out of order. The block
takes one window and state update per segment from each engine and applies
each flow's updates in the order in which the chip received the segments,
then returns a verdict to the engine that sent the update. The kit is ASAP7
and the core clock runs at 1.19 GHz (840 ps).

The top ``ctu_top`` hashes each update's key, steers it along a central spine
to one of eight flow-table partitions and merges the verdicts. The partition
``ctu_part`` is one hard block placed eight times in mirrored pairs. It holds
1,024 flows in four ways of 256 sets and fourteen SRAM macros. The whole
design holds 112 macros.

What is seen at the ports and registers is specified in the interface
specification. This document gives the structure, the budgets and the
floorplan, and derives the main sizes.

Throughput and latency
----------------------

A partition admits one update every two cycles, because each single-port
macro is read at the edge that ends an even cycle and written at the edge
that ends an odd one. Eight partitions take four updates a cycle. A 64-byte
frame with its preamble and gap takes 84 bytes on the wire, so an 800GbE port
carries 1.19 G frames a second, which is one frame a cycle at 1.19 GHz, and
four ports need four updates a cycle.

Line rate holds for evenly spread flows whose updates arrive in order. A
parked update costs a second admission when it drains, so with a fraction
``f`` parked a partition takes ``0.5 / (1 + f)`` new updates a cycle, and the
chip ``4 / (1 + f)``.

======================================================  ============
Segment                                                 Cycles
======================================================  ============
partition port to port, queue register and phase wait   8 or 9
engine pin to verdict, unloaded, worst of 64 pairs      19
======================================================  ============

Outside the partition, the top spends cycles on the input and launch
registers with the hash, a register at each partition row that a lane
crosses on the way out and back, the registers on both sides of each
partition port, and the merge queue with its output register.
The spine adds one register for each partition row that a lane crosses,
which is why the figure depends on the distance between the engine's row
and the partition's row. Every partition port is registered on both sides.

The limits are 10 cycles through a partition and 20 from engine pin to
verdict. The figures that the benches measure are in the README.

Random partitions
~~~~~~~~~~~~~~~~~

The top bench's random-partition load (``+test=reorder``, its first window
of 5,000 cycles, figure ``random_updates_per_kcycle``) keeps at least two
updates queued at every engine, so every engine offers an update each cycle,
eight a cycle in all against the four that the partitions admit. Each
update's partition is drawn at random, evenly and independently, and every
flow's updates arrive in order, so nothing parks. The bench's
``+test=random`` is a different run, 4,000 updates of flows that share ten
sets with at most 24 queued over all engines, which checks outcomes and
measures no throughput.

At full rate a partition admits one update every two-cycle period and the
chip takes eight a period, so a partition receives on average exactly one
update a period, binomially distributed with variance
``8 x 1/8 x 7/8 = 0.875``. Its backlog is a random walk with no drift between
an empty and a full buffer of ``K`` places. Such a walk is empty in about
``0.875 / (2K)`` of the periods (the diffusion approximation, within 0.2
points of the exact chain for ``K`` from 8 to 16), and each of those periods
loses an admission. The chip then takes at most ``4 x (1 - 0.875 / (2K))``
updates a cycle.

=============================================================  ==========================
Buffer in front of one partition                               Updates per 1,000 cycles
=============================================================  ==========================
input queue and all eight arbiter slots, ``K`` = 12            3,854 (bound)
measured, top bench                                            3,632
what the locked 3,980 would need, ``K`` = 88                   3,980
=============================================================  ==========================

The measured figure lies below the bound for twelve places and matches about
five. We read this as the arbiter slots adding little, because each
ingress fills only one slot at a partition and its pool of four stalls when
its entries wait on full partitions. No finite buffer of this size reaches
line rate on this load, since the load itself is uneven over short windows.
The locked goal is therefore measured with flows spread evenly
(``+test=workload``, 4,000), and the random-partition figure stands as a
further figure (design review R6).

Partition
---------

Units: input queue, lookup, sequence check and parking, window check and
update, parked-update drain, verdict return. Around them sit the ring node,
the register block, the BIST controller, one BIST collar per macro, and the
partition control (clearing sweep, BIST sequence, eviction).

=================  ===============  =====  ================================================
Memory             Macro            Count  Content
=================  ===============  =====  ================================================
keys               fakeram_256x128  4      key 104, valid, spare
flow state         fakeram_256x128  4      per direction edge 32, maximum window 16, scale 4;
                                           TCP state 4, originator 1, next arrival 15
parking bitmap     fakeram_256x64   4      bit ``a mod 64`` set when arrival ``a`` is parked
parked updates     fakeram_256x128  2      update 208, set, way, engine, signature 15..8,
                                           valid (230 of 256 bits)
=================  ===============  =====  ================================================

For an update admitted in cycle ``t``:

=====  ===================  =============================================================
Cycle  Stage                Work
=====  ===================  =============================================================
t      admit                pick the drained or the queued update, drive the set index to
                            the twelve way macros
t+1    read                 capture the macro outputs in registers
t+2    match                compare four keys and the keys in flight, select the way
t+3    sequence, window 1   in order, parkable or consumed; first half of the window check
t+4    window 2             second half, new state, forward to the updates behind
t+5    write                state, bitmap, key and parked-store writes reach the macros
t+6    verdict              verdict register toward the spine
=====  ===================  =============================================================

The loop from the sequence stage through window 2 and back to the sequence
stage is the required two-cycle loop: an update sees the state that its
flow's previous update, admitted two cycles earlier, is about to write.
State, bitmap and key allocation are forwarded from the two updates in
flight. An update is admitted only with a slot reserved in the verdict queue,
so nothing stalls inside the pipeline. A park gives its slot back at once. A
drained update is read from the parked store at the even edge that ends
``t+4`` and re-enters at ``t+6`` or later, ahead of the queue, once it holds a
verdict slot for the engine stored with it.

Top
---

Ingress, one per engine port: input register, CRC-32C of the key, partition
select and set index, and a small pool from which an update leaves as soon as
its partition has a free slot for this ingress. The pool keeps one ingress
from blocking behind a busy partition while the credit of its last update to
that partition is still on its way back.

Spine: eight update lanes and eight verdict lanes running the height of the
die, registered at every partition row. At each partition an arbiter holds
one slot for each ingress, and flow control is by credits, so nothing inside
the spine stalls. At each engine port a merge queue takes verdicts from all
partitions and drains one a cycle without back-pressure.

North control: clock muxes, reset synchronizers, the ring's top node with the
top's registers, and the root of the scan-enable tree.

Sizing
------

``NUM_PARTITIONS`` is set at the first synthesis to come nearest the planned
size, judged on cells and macros together. Only eight partitions give the 112
macros, so eight are kept unless the cell count is off by more than a
partition. The requirement's estimates were 33,000 cells per partition and
35,000 in the top. The spine's 64 arbiter slots of about 230 bits each
(about 14,700 flops) put the top above that estimate. The measured counts are
in the first synthesis record under runs/.

Floorplan
---------

Partition. The macros take 10 x (16.72 x 84) + 4 x (16.72 x 42) =
16,854 um2. With about 3,700 um2 of cells, 62% starting utilization needs
(16,854 + 3,700) / 0.62 = 33,150 um2, which at an aspect of 1:1.5 is
149 x 223 um. Each way's key, state and bitmap macros form one column of
84 + 84 + 42 = 210 um, so the core is 222 um high with 6 um at the column
ends, and 148 um wide:

===========================================  =========
Band, from the spine edge eastward           Width um
===========================================  =========
port band: ports, queues, ring node, BIST    28
parked-store column, pins west               16.72
W0 (pins east, MY)                           16.72
logic channel W0/W1                          18
W1 (pins west)                               16.72
W2 (pins east, MY)                           16.72
logic channel W2/W3                          18
W3 (pins west)                               16.72
===========================================  =========

The columns stand back to back, so every macro's pin edge faces logic. The
layout snaps these sizes to the site (0.054 um), the row (0.27 um) and the
M4 and M5 pitch (0.048 um), so that mirrored copies stay on the top's tracks:
the partition is 147.744 by 220.32 um, with the M6 band from y = 73.44 to
146.88 um. The partition routes on M1 to M6 and has its supply pins on M6.

Routing changed the columns in two ways. Columns that stand back to back,
and the state and bitmap macros of a column, keep 0.48 um apart, because
macros snapped to the pitch a few nanometres apart broke the M4 spacing
rule. Between the key and state macros of every way column, and between the
two parked-store macros, a corridor of 8.64 um (y = 84.62 to 93.26 um)
crosses the partition inside the band. Only M6 crosses a macro column, and
the band keeps M6 for the top, so without the corridor the nets between the
port band and the channels at band height crowded the M6 tracks at the
band's edges and went round the band. The columns now run from y = 0.60 to
219.74 um, with 0.6 um at the ends. The key macro at the foot of each way
column stands upside down (R180 in an MY column, MX in an R0 one), so that
its address, control and write-data pins lie below the band and only its
read data inside it. The run records under runs/ give the
figures (partition routing).

The partition's pins stand at fixed heights, spread evenly over their
group's stretch of the west edge on the M4 tracks, so that a change inside
the partition does not move them under the top's wires. One contiguous
band of a third of the partition's height (74 um) carries no partition signal
wire on M6, and the partition's LEF leaves it open, so that the top can route
the engine buses across it. The LEF is made with the pins on the west edge.
The partitions in the east column are placed R0, and those in the west
column MY, so all face the spine.

Top. About 2,350 wires cross the spine's middle: eight update lanes of about
228 bits, eight verdict lanes of about 44, the credits, the partition scan
chains and the ring. At about 35 usable vertical tracks per um on M3, M5 and
M7 after local wiring and straps, the spine is 70 um wide. Four partitions
stand on each side, with channels of at most 10 um, under a north strip of
about 20 um for the north control and the ring and test pins. The die is
148 + 70 + 148 = 366 um wide and 4 x 222 + 3 x 10 + 20 = 938 um high. As
laid out with the snapped partition it is 365.472 by 931.23 um, with a
69.984 um spine, 9.984 um channels and a 20 um north strip. Partition ``p``
stands in row ``p mod 4`` from the north, in the west column for ``p < 4``,
and engine port ``k`` in row ``k mod 4``, so the spine registers each lane
once per row.
Engine ports 0 to 3 have their pins on the west edge and 4 to 7 on the east
edge, each at the height of its row's reserved M6 band, so each bus crosses
one partition on M6. The top routes to M7, and M8 and M9 carry power.

Spine repeaters. The spine registers each lane once per row, so its stage
pitch is one partition row and channel, 220.32 + 9.984 = 230.3 um. The slow
corner's slew limit is 320 ps. In the first routed tops, every net over the
limit was a spine net of 150 to 360 um driven by one buffer, and no shorter
net broke it. A cut every 70 um with a BUFx6f gave about 200 ps at the slow
corner. Placement's repair therefore buffers every net longer than half the
stage pitch, 115 um, which puts at most one repeater between two row stages
and keeps each segment 35 um under the shortest net that failed. The slew
stage after the ECO round stays for what routing still leaves over the limit.

Budgets
-------

Every partition port is registered on both sides. On the top side the
register is the spine register at the partition's row (arbiter, lane tap or
merge queue), and on the partition side it is the port register in the port
band. A port path is therefore one register-to-register path, which the two
levels share at the partition pin. Budgets count from the mean clock arrival
at the registers, because the top delivers each partition's clock early by
the partition's mean insertion delay at its registers. That is not the
timing view's ``max_clock_tree_path`` arc, which is the partition's SRAM
clock pins, about 80 ps later at the slow corner. The integration notes
(section Clocks) give both figures for each clock and corner.

Core ports. A core path has 840 - 25 = 815 ps after the setup uncertainty.
The top's part is the spine register's clock-to-output and at most the spine
width (70 um) plus a channel of wire, about 150 ps at the slow corner. The
partition's part runs within the 28 um port band. We give the outside 300 ps
in each direction, so the partition keeps 515 ps from pin to register and
from register to pin, and both levels have margin.

Ring ports. Ring frames pass straight from one partition's output register
to the next partition's input register, so a ring path has a partition at
both ends and the top's wire between them, up to a partition height and a
channel (about 230 um) plus the spine. Both inner parts and the wire must fit
in 5000 - 25 = 4975 ps. With 3.0 ns outside each port, each partition keeps
1975 ps and the wire gets the remaining 1025 ps. Equal budgets below half
the period would leave the wire nothing.

Scan ports. scan_in and scan_out run straight to the top's pins, whose budget
is 4.0 ns of the 10 ns shift period. The top's wire from the north pins to
the farthest partition row (about 700 um) gets up to 2.0 ns, so 6.0 ns lie
outside the partition and it keeps 3975 ps. In shift every other partition
port is also on scan_clk and takes the same budget. In functional use and in
BIST the scan ports carry nothing, and they take the budget of their chain's
clock (chain 7 holds the ring flops).

Minimum delays are 0 everywhere: the other level may change a port at the
clock edge, and each level meets its own hold.

Beside each budget stands the worst flat slack of a path through a port of
the group, in ps, from flat timing of both levels on the outputs of the
sign-off run of ``make signoff`` on commit 01dba3c, release 1.4 (the
boundary report that ``make flat-timing`` writes, worst over the paths of
each row's clock). ``func`` and ``bist`` give the same figures. The integration notes
give the slack of each port group and side.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Period
     - Outside, max and min, in and out
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``core_rst_n``, ``upd_*``, ``vrd_*``, ``upd_credit``, ``part_id``,
       scan chains 0 to 6
     - ``func``, ``bist``
     - 840 ps
     - 0.30 ns, 0
     - +176.0
     - +476.0
     - +78.5
     - +26.5
   * - ``ring_*``, ``ring_rst_n``, scan chain 7
     - ``func``, ``bist``
     - 5.0 ns
     - 3.0 ns, 0
     - +1,399.8
     - +2,147.8
     - +83.2
     - +27.1
   * - every data port
     - ``shift``
     - 10.0 ns
     - 6.0 ns, 0
     - +4,274.9
     - +5,085.3
     - +95.3
     - +33.9

Every path across a partition port meets in flat timing.

At the top the port budgets are the specification's: 380 ps each way on the
engine ports, 2.0 ns on the ring ports and 4.0 ns on the scan ports in shift.
On the layouts of commit 4b7c545 the engine inputs missed hold flat by
20.9 ps at SS and 14.5 ps at FF, because the trees of that commit balanced
each partition pin on the ``max_clock_tree_path`` arc and clocked the
partitions' registers 73 to 104 ps ahead of the top's. With each
partition's clock delivered by its register insertion, flat timing on the
flow's extraction of the layouts of commit a21ce72 passed in every mode and
corner (setup +1.2 ps at SS, hold +6.8 ps at FF). On the sign-off's
parasitics of the same layouts hold
passed, and setup at SS missed by up to 4.8 ps on four engine inputs and
one credit path (``runs/top_clock_arrival.rst``). The input misses came
from the flat reading of the budgets, which counted from the mean over both
levels' registers; flat timing now takes the top's own reference
registers, as the top's timing does. The credit path was a skew inside the
top, which the top's closing stage met (``runs/top_closing.rst``). On the
outputs of the sign-off run of release 1.4 flat timing passes in every mode
and corner: setup +15.2 ps at SS in ``func`` and ``bist``, hold +24.3 ps at
SS and +9.0 ps at FF.

core_rst_n and ring_rst_n are asynchronous. They clear only the reset
synchronizers, and their paths are bounded by a maximum delay with hold
not checked.

Clocks and resets
-----------------

==========  =======  ===================  ========================================
Clock       Period   Modes                Source
==========  =======  ===================  ========================================
core_clk    840 ps   func, bist           top port, through the core clock mux
ring_clk    5.0 ns   func, bist           top port, through the ring clock mux
scan_clk    10.0 ns  shift                top port; the muxes put it on both trees
==========  =======  ===================  ========================================

The three clocks are asynchronous to each other. Each partition has its own
trees below its ``core_clk`` and ``ring_clk`` pins. The top delivers each
partition's clock early by that partition's mean insertion delay at its
registers, so the registers on both sides of a partition port see the same
arrival.

Every crossing between the ring and core domains goes through a
synchronizer wrapper. Each ring node passes requests to the core side through
a four-entry asynchronous FIFO with Gray pointers, so it takes one frame
every ring cycle and never waits on the core.

Resets are asserted asynchronously at the top's pins and released through
the top's synchronizers. They reach the partitions and the top's own flops as
registered, timed signals, and every datapath flop has a synchronous reset,
so every flop can take a scan flop. Only the synchronizers have asynchronous
resets, and they stay out of the chains. ``eng<k>_upd_ready`` and
``eng<k>_vrd_valid`` fall through the synchronizer beside each port. Two
stages between the north synchronizer and the timed reset register hold the
logic behind the ports out of reset until the fifth core edge after the north
synchronizer clears, which leaves the path from the pin through the farthest
port's synchronizer to its pins more than three core periods less the
engine's 380 ps. The layout's reset check times that path at both corners.

Power
-----

The requirement's estimates are 2.0 mW for each active 256x128 and 1.2 mW for
each 256x64, about 25 mW per partition with every macro active. The kit's
typical-only Liberty gives each macro 1.345 pJ a clock edge, about 3.3 mW at
1.19 GHz with leakage, or 47 mW per partition in BIST. The grid and the bump
pitch are sized for the larger figure, and no estimate is added on top of the
Liberty's own power. Every IR figure rests on that typical-only model and is
an estimate. In functional use each macro's clock is gated to its access
cycles.

Of the 3% static drop allowed on each rail, the partition takes 1% and the top
2%, since their drops add.

The partition's grid has rails on M1 and M2 and straps on M5 and M6 at a
5.4 um pitch, and its supply pins are the M6 straps. The M6 straps cross the
reserved band too. A first grid left M6 out of the band, so the middle of
the band was fed over 37 um of M5 alone, and sign-off read a drop of 46 mV
(6.5%) there against 2 mV elsewhere. The straps take 12% of the band's M6
tracks, and the top's engine buses, about 250 wires a band, use fewer than
a quarter of the rest. No partition signal wire uses M6 in the band.

The top's grid has rails on M1 and M2, straps on M5 and M6 with the
partition's pitch where no partition stands, M7 straps every 10.8 um over
the whole die, and M8 and M9 straps every 25 um under the bumps. The M7
straps land on the partitions' M6 pins. M5 and M7 both run north to south,
so the M6 straps carry the spine's current between them. A first top grid
without them fed the spine through the one M5 strap of each net that lay
under an M7 strap, and its west edge dropped 4.3%. With them the top drops
0.82% on VDD and 0.94% on VSS in ``func``, and 1.26% on VDD and 1.41% on
VSS in ``bist``, where the eight partitions draw 382.5 mW of the top's
402.3 mW (the sign-off run of ``make signoff`` on commit 01dba3c, release
1.4, whose BIST configuration still counts each partition at the 47.81 mW
of an earlier partition run).

Test
----

Scan: eight chains in each partition of at most 1,000 flops, and as many top
chains of at most 1,000 flops as the top's flops need, fixed at the first
synthesis. A chain never mixes the core and ring trees without a lockup latch
and never ends on a synchronizer's first stage. Chains are stitched by
location after the first global placement.

Memory BIST runs March C- (10 operations a word) on all fourteen macros of a
partition together and in all partitions together: 256 x 10 = 2,560 cycles
plus a few cycles of start and compare latency, against the limit of 20,000.

Constraints by mode
~~~~~~~~~~~~~~~~~~~

Each level has one SDC for each mode in ``constraints/``. The table lists
every constraint that differs between ``func``, ``bist`` and ``shift``, and
every exception, with the reason written beside it in the SDC. The
uncertainties (25 ps setup, 8 ps hold), the 5% OCV derates and the SRAM
derate of 0.90 and 1.10, which the top also applies to the partitions'
timing views, are the same in every mode.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 8 10 40

   * - Constraint
     - ``func``
     - ``bist``
     - ``shift``
     - Level
     - Written reason
   * - ``core_clk`` 840 ps and ``ring_clk`` 5.0 ns on their own ports
     - yes
     - yes
     - no
     - both
     - the functional clocks, which the clock muxes replace in shift
   * - ``scan_clk`` 10.0 ns
     - no
     - no
     - yes
     - both
     - on the top's ``scan_clk`` pin, and on both clock pins of the
       partition, since the top's clock muxes put ``scan_clk`` on both trees
   * - case analysis ``scan_en`` = ``scan_mode`` = 0
     - yes
     - yes
     - no
     - both
     - scan is off, and the clock muxes pass ``core_clk`` and ``ring_clk``
   * - case analysis ``scan_en`` = ``scan_mode`` = 1
     - no
     - no
     - yes
     - both
     - every scan flop takes its scan input
   * - case analysis ``u_bist.bist_sel*/QN`` = 1
     - yes
     - no
     - no
     - partition
     - the select register holds every memory collar at its functional leg,
       which removes only the BIST legs. In ``bist`` the functional legs, the
       BIST legs and the select tree are all timed
   * - input and output delay, max 0.30 ns, min 0, core ports
     - yes
     - yes
     - no
     - partition
     - derived under Budgets
   * - input and output delay, max 3.0 ns, min 0, ring ports
     - yes
     - yes
     - no
     - partition
     - derived under Budgets
   * - input and output delay, max 6.0 ns, min 0, every data port
     - no
     - no
     - yes
     - partition
     - the top's 4.0 ns scan budget and up to 2.0 ns of the top's wire
   * - input and output delay, max 380 ps, min 0, engine ports and core
       scan chains
     - yes
     - yes
     - no
     - top
     - the specification's engine budget
   * - input and output delay, max 2.0 ns, min 0, ring ports and ring scan
       chains
     - yes
     - yes
     - no
     - top
     - the specification's ring budget
   * - input and output delay, max 4.0 ns, min 0, every registered port
     - no
     - no
     - yes
     - top
     - the specification's scan budget
   * - false path, setup, from the scan inputs and to the scan outputs
     - yes
     - yes
     - no
     - top
     - with ``scan_en`` held at 0, ``scan_in`` reaches only the deselected
       scan leg of a chain's first flop, and nothing outside reads
       ``scan_out`` until shift. The chains run 900 um from the north pins,
       which no core budget covers. Hold stays checked
   * - maximum delay 840 ps between ``core_clk`` and ``ring_clk``, both
       ways, without clock latency, with hold false
     - yes
     - yes
     - no
     - both
     - the clocks are asynchronous and every crossing goes through a
       synchronizer or a Gray-pointer FIFO, so there is no hold relation,
       and pointer bits and FIFO words stay within one core cycle of each
       other
   * - maximum delay 1.68 ns from ``core_rst_n`` and ``ring_rst_n``, without
       clock latency, with hold false
     - yes
     - yes
     - yes
     - top
     - the pins clear only the reset synchronizers, whose release is
       synchronized, so removal and hold are not checked. The bottom row's
       synchronizers stand 900 um from the pins, so assertion may take two
       core periods, and ready is low before the third edge

Every maximum I/O delay has its minimum, as *SDC Constraint Writing: Clock
and Path Constraints in Practice*, section 2.3, requires, and every false
path carries its reason in the SDC, as section 2.4 asks. There are no
multicycle paths in any mode at either level, so no setup multiplier needs
the hold that section 2.5 and *Multicycle Path Constraints
(set_multicycle_path)*, section 1, pair with it. No functional path to or
from an SRAM has any exception. The layout's own SDC (``flow.sdc``) defines
all three clocks at once, with ``scan_clk`` physically exclusive of the
other two, so that synthesis and layout repair the shift paths as well. It
is not a sign-off mode.

RTL freeze
----------

The RTL is frozen at commit b0d4257, the last change that the layout runs
called for (the seed passed down the spine a row a cycle). A later RTL
change needs a reason from a report, a review or a failing test, and is
recorded in runs/ with that reason. Since the freeze the RTL changed for
the faults of the design review: F1 to F5 in commit 00da3c2 (release 1.2),
F6 and F7 in commit 1d6b109 (release 1.3), and F8 in commit f64ef3a
(release 1.4). Commit b5fb179 renamed one field and changed no logic.
