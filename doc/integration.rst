Integration notes
=================

``ctu_top`` is the connection-tracking sequence updater as one hard block.
Its eight packet-engine ports carry updates in and verdicts out on the west
and east edges, and its clocks, resets, register ring and test pins are on
the north edge. Inside it, the partition ``ctu_part`` is placed eight times
in mirrored pairs on both sides of a central spine. These notes are for the
team that places the block in a chip. The ports and registers are specified
in the interface specification, and the budgets and floorplan are derived in
the plan.

Every figure below names the run that made it. Where a passage names no
run, it is the sign-off run of ``make signoff`` on commit 01dba3c (release
1.4), or flat timing of both levels on the outputs of that run (``make
flat-timing``). The latest flat timing is recorded in
``runs/flat_timing.txt``. Figures marked as estimates rest on the SRAM
macros' typical-only model.

Floorplan
---------

The top's die is 365.472 by 931.23 um. The partition is 147.744 by 220.32 um
(32,551 um2), made with its pins on the west edge in R0. The partitions of
the west column are mirrored (MY), so that every partition's pin edge faces
the spine, and partitions ``p`` and ``p + 4`` form a mirrored pair in one row.

==========  ======  ===========  ===================  =====================
Partition   Row     Orientation  x um                 y um
==========  ======  ===========  ===================  =====================
0           0       MY           0 to 147.744         690.912 to 911.232
1           1       MY           0 to 147.744         460.608 to 680.928
2           2       MY           0 to 147.744         230.304 to 450.624
3           3       MY           0 to 147.744         0 to 220.32
4           0       R0           217.728 to 365.472   690.912 to 911.232
5           1       R0           217.728 to 365.472   460.608 to 680.928
6           2       R0           217.728 to 365.472   230.304 to 450.624
7           3       R0           217.728 to 365.472   0 to 220.32
==========  ======  ===========  ===================  =====================

=============================================  ===========
Space                                          Width um
=============================================  ===========
spine, between the two columns                 69.984
channel between partition rows                 9.984
north strip above row 0                        20
halo around each partition (placement, rows)   1.0
=============================================  ===========

The channels hold no cells, because the top cuts its rows in them back to
the spine. They carry routing and the top's supply straps only.

Keep-outs and routing over a partition
--------------------------------------

The partition routes on M2 to M6, with its own pins on M4. Its abstract
obstructs M1 to M5 over the whole outline, and M6 everywhere except the
reserved band from y = 73.44 to 146.88 um (partition coordinates, a third of
its height). The top may route over a partition:

- on M6 inside the reserved band, and nowhere else on M6
- on M7 and above, which the partition does not use

The top routes each engine port's bus across one partition in that band.
The partition's M6 supply straps cross the band too (12% of its tracks), so
a wire in the band must keep off them. The top's engine pins skip the M6
tracks within one pitch of a strap for the same reason.

Pins
----

Every signal pin of the partition stands at a fixed height on the M4 tracks
of its spine edge, in three groups:

=========================  ===================  ================================================
Stretch of the edge, um    Group                Pins
=========================  ===================  ================================================
0 to 73.44                 update               ``upd_valid``, ``upd_data``, ``upd_set``,
                                                ``upd_sig``, ``upd_engine``
73.44 to 146.88            clocks and test      ``core_clk``, ``ring_clk``, ``core_rst_n``,
                                                ``ring_rst_n``, ``scan_en``, ``scan_mode``,
                                                ``scan_in``, ``scan_out``, ``part_id``
146.88 to 220.32           verdict and ring     ``vrd_*``, ``upd_credit``, ``vrd_credit``,
                                                ``ring_in_*``, ``ring_out_*``
=========================  ===================  ================================================

At the top, engine port ``k`` has its pins on M6 on the west edge
(``k`` = 0 to 3) or the east edge (4 to 7), at the height of the reserved
band of row ``k mod 4``. The clocks, resets, ring and test pins leave through
the north strip.

Power
-----

The partition has rails on M1 and M2 and straps on M5 and M6 at a 5.4 um
pitch. Its supply pins are the M6 straps (0.288 um wide, offset 0.513 um),
123 shapes each for VDD and VSS. The top lands on them as follows:

- M7 straps 0.544 um wide every 10.8 um run the height of the die and take
  the partitions' M6 pins. The M6 to M7 vias use a cut pitch of 0.078 um,
  because the default via array breaks the V6 spacing rule.
- M8 and M9 straps 1.6 um wide every 25 um form the mesh under the bump
  array. The sign-off models the bumps as sources on M9 (720 points on VDD
  and 630 on VSS).
- Between the partitions, the top has its own M5 and M6 straps at the
  partition's pitch, which carry the spine's current between M5 and M7.

Of the 3% static drop allowed on each rail, the partition takes 1% and the
top 2%, since their drops add. Every figure in this table is an estimate.

==========  =====  ===================  ==================  ====================  ======================
Level       Share  Drop, ``func``       Power, ``func``     Drop, ``bist``        Power, ``bist``
==========  =====  ===================  ==================  ====================  ======================
ctu_part    1%     0.54% VDD,           21.20 mW            0.54% VDD,            47.4 mW
                   0.56% VSS                                0.56% VSS
ctu_top     2%     0.82% VDD,           217.7 mW            1.26% VDD,            402.3 mW, of which
                   0.94% VSS                                1.41% VSS             382.5 mW in the
                                                                                  partitions
==========  =====  ===================  ==================  ====================  ======================

The ``func`` figures come from the sign-off run of ``make signoff`` on
commit 01dba3c (release 1.4), with the activity of the partition bench's
``+test=basic`` run and the top bench's ``+test=workload`` run. The
``bist`` figures come from the BIST-mode configurations (power and drop
only, ``+test=bist``) on the same layouts in the same run. Power is taken
at the typical corner. In ``func`` the top counts each partition at the
power of the partition's own run. In ``bist`` the top's configuration still
counts each partition at 47.81 mW, the figure that it took from an earlier
partition run (commit 7809e17), so its 382.5 mW in the partitions does not
rest on this run's partition figure of 47.42 mW.

Clocks
------

==========  ==========  ==================  ==========================================
Clock       Period      Modes               Top pin, and the partition pins it reaches
==========  ==========  ==================  ==========================================
core_clk    840 ps      ``func``, ``bist``  ``core_clk``, to each partition's ``core_clk``
ring_clk    5.0 ns      ``func``, ``bist``  ``ring_clk``, to each partition's ``ring_clk``
scan_clk    10.0 ns     ``shift``           ``scan_clk``, to both partition pins
==========  ==========  ==================  ==========================================

The three clocks are asynchronous to each other. In ``shift`` the top's clock
muxes put ``scan_clk`` on the core and ring trees, selected by
``scan_mode``.

Insertion delays, as the mean arrival at the registers (first and last in
parentheses), in ps:

==================================  ========================  ========================  ========================
Tree                                SS                        TT                        FF
==================================  ========================  ========================  ========================
partition core, from its pin        215.0 (208.7, 225.0)      161.2 (154.6, 173.5)      130.3 (123.5, 144.0)
partition ring, from its pin        121.9 (119.8, 122.7)      93.0 (91.9, 93.8)         76.6 (75.3, 77.8)
top core, from the top's pin        978.0 (927.0, 1,012.8)    not run                   628.1 (588.2, 656.7)
top ring, from the top's pin        723.9 (722.0, 725.0)      not run                   470.0 (468.0, 471.3)
top scan, ``shift``                 1,022.4 (947.8, 1,057.9)  not run                   656.0 (601.9, 685.1)
==================================  ========================  ========================  ========================

The partition's rows are the figures that its views step writes for each
clock and corner (``build/ctu_part/views/ctu_part_<corner>_clocks.txt``,
``make views`` on the partition's layout of release 1.4, made from
synthesis on the RTL of commit f64ef3a). The top's rows come from the clock
arrival report of the flat sessions (``make clock-arrivals``, run after the
sign-off run of release 1.4 on its outputs). The partition's SRAM clock
pins are its latest sinks. In that report they stand 70.8 ps after the
partition's registers on ``core_clk`` at SS and 35.4 to 35.5 ps after them
at FF, in every partition.

Clock delivery rule
~~~~~~~~~~~~~~~~~~~

The top must deliver each partition's clock early by the partition's mean
insertion delay at its registers, for each clock and corner, so that the
registers on both sides of a partition port see the same arrival. The port
budgets of both levels count from that mean.

Note that the timing view's ``max_clock_tree_path`` arc is not that figure.
It is the partition's latest sink, the SRAM clock pins. In the timing views
of the partition's layout of release 1.4 it reads 296.9 ps at SS and
176.2 ps at FF for ``core_clk`` at the table's lowest slew. A tree that
balances a partition pin on that arc delivers the clock about 80 ps too
early at SS. The trees of commit 4b7c545 were built that way, and the clock
arrival report shows the result:

=====================  =========================  =========================
Partition registers    SS, against the top's      FF, against the top's
                       registers                  registers
=====================  =========================  =========================
core_clk               72.7 to 104.3 ps early     33.5 to 66.5 ps early
ring_clk               2.4 ps early to 32.8 late  1.4 ps early to 26.2 late
scan_clk, ``shift``    70.2 to 100.5 ps early     32.4 to 64.2 ps early
=====================  =========================  =========================

This is what made the flat check's input hold misses on the layouts of
commit 4b7c545. Flat, the partitions'
registers are most of all registers, so the register nearest the mean
arrival, from which the engine inputs' budgets count, is a partition
register clocked at 777.4 ps at SS. The ingress register that catches the
engine input is clocked at 925.6 ps, 148 ps later, and the input paths'
hold buffers (143.6 ps with the port) do not cover that.

The top's flow now follows the rule. After its tree is built, each
partition clock pin gets a chain of clock buffers until the pin's arrival
plus the partition's mean register insertion meets the mean at the top's
registers, and the last stage trims the chains on the extracted wires.
On the layout of commit a21ce72, flat timing on the flow's extraction gave
the partitions' registers against the top's as follows, all within the
30 ps bound for port registers: ``core_clk`` -3.1 to +23.9 ps at SS and
-0.1 to +22.6 ps at FF, ``ring_clk`` -10.9 to +24.3 ps at SS and -0.8 to
+18.7 ps at FF, ``scan_clk`` in ``shift`` -5.1 to +21.4 ps at SS and -1.3
to +20.7 ps at FF. The top's own registers arrive at 964 ps at SS and
598 ps at FF on ``core_clk`` (means). On the sign-off's parasitics of the
layouts of release 1.4 the clock arrival report gives ``core_clk`` -3.7 to
+19.4 ps at SS and -11.0 to +11.7 ps at FF, ``ring_clk`` +5.0 to +20.0 and
+14.7 to +23.8 ps, and ``scan_clk`` -4.7 to +17.5 and -11.1 to +10.8 ps,
with the top's registers at the means in the table above.

Port budgets and flat slack
---------------------------

Budgets are the delay outside the level, maximum and minimum, from the mean
register arrival. Minimum delays are 0 everywhere.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Input
     - Output
   * - top: ``eng<k>_*``, core-clock scan chains
     - ``func``, ``bist``
     - 0.380 ns
     - 0.380 ns
   * - top: ``ring_*``, ring-clock scan chains (``8p + 7`` and 103)
     - ``func``, ``bist``
     - 2.0 ns
     - 2.0 ns
   * - top: every registered port
     - ``shift``
     - 4.0 ns
     - 4.0 ns
   * - top: ``core_rst_n``, ``ring_rst_n``
     - every mode
     - maximum delay 1.68 ns, hold not checked
     -
   * - partition: ``core_rst_n``, ``upd_*``, ``vrd_*``, ``upd_credit``,
       ``part_id``, scan chains 0 to 6
     - ``func``, ``bist``
     - 0.30 ns
     - 0.30 ns
   * - partition: ``ring_*``, ``ring_rst_n``, scan chain 7
     - ``func``, ``bist``
     - 3.0 ns
     - 3.0 ns
   * - partition: every data port
     - ``shift``
     - 6.0 ns
     - 6.0 ns

Outside ``shift`` the scan data ports of the top carry nothing. Their setup
is a false path there and their hold is checked.

Flat timing crosses every partition port as one register-to-register path.
The slack below is the worst path through each port group over all eight
copies, in ps, with the side that launches it, from the port tables that
``make flat-timing`` writes (``<mode>_<corner>_ports.txt``), on the
outputs of the sign-off run of release 1.4.
``func`` and ``bist`` give the same figures.

``func`` and ``bist``:

=============================  ====================  ===========  ===========  =========  =========
Partition ports                Launched by           Setup SS     Setup FF     Hold SS    Hold FF
=============================  ====================  ===========  ===========  =========  =========
``upd_*``                      top (arbiter)         +289.2       +546.8       +112.8     +40.5
``vrd_credit``                 top                   +240.5       +541.5       +153.8     +40.9
``upd_credit``                 partition             +276.7       +561.1       +226.9     +105.0
``vrd_*``                      partition             +243.4       +519.8       +78.5      +26.5
``ring_in_*``                  partition p-1         +2,800.0     +3,851.3     +139.2     +49.8
                               (setup), top (hold)
``ring_out_*``                 partition             +1,399.8     +2,147.8     +470.7     +220.7
``scan_in``                    top pin               false        false        +102.8     +39.5
``scan_out``                   partition             false        false        +185.0     +74.8
=============================  ====================  ===========  ===========  =========  =========

``shift``:

=============================  ====================  ===========  ===========  =========  =========
Partition ports                Launched by           Setup SS     Setup FF     Hold SS    Hold FF
=============================  ====================  ===========  ===========  =========  =========
``scan_in``                    top pin               +4,331.2     +5,085.3     +95.3      +33.9
``scan_out``                   partition             +4,274.9     +5,086.1     +148.6     +51.9
``vrd_*``                      partition             +9,550.2     +9,748.7     +205.2     +85.6
``ring_out_*``                 partition             +4,414.9     +5,162.5     +891.3     +452.2
=============================  ====================  ===========  ===========  =========  =========

The port tables leave out ``core_rst_n`` and scan chain 7 in ``func`` and
``bist``. The boundary report of the same sessions
(``<mode>_<corner>_boundary.txt``) gives them lower slack than any row
above: ``core_rst_n`` has +176.0 ps of setup at SS and +476.0 ps at FF
(``g_part[5]``), and ``scan_in[39]`` into ``g_part[4]``'s ring node has
+83.2 ps of hold at SS and +27.1 ps at FF.

In ``shift`` no timed path crosses ``upd_*``, ``vrd_credit``,
``upd_credit`` or ``ring_in_*``: their capturing flops hold ``scan_en`` at
1, so their data inputs are deselected and the flat check takes out those
checks (the proof is in ``flow/checks/flat_load.tcl``).

Flat timing passes in every mode and corner on those outputs: setup
+15.2 ps at SS in ``func`` and ``bist`` (+206.8 ps in ``shift``), hold
+24.3 ps at SS and +9.0 ps at FF. The budgets count from the top's own
reference registers, as the top's timing alone does (interface
specification, section Top ports). With the source constraints, whose flat
mean counts the partitions' registers, setup at SS was +3.6 ps on the top's
layout of commit e2b8da8 (``make flat-timing-mean``), which was not run on
the layouts of release 1.4. The top's own sign-off reads +14.8 ps of setup
at SS, its worst path, from engine input ``eng6_upd_data[175]`` to its
ingress register.

Reset, start-up and the ring
----------------------------

Ring frames are 48 bits: data in bits 31:0, register address in 41:32,
operation in 43:42 (0 read, 1 write, 2 response, 3 error) and node in 47:44
(0 the top, ``1 + p`` partition ``p``). A node sends its response in a later
ring cycle in which no frame arrives at it, so a controller that sends a
frame every ring cycle gets its responses once it pauses. The registers used
below:

=======  =======  ============  ======  =================================================
Node     Address  Register      Access  Use here
=======  =======  ============  ======  =================================================
0        0x001    ``CTRL``      RW      bit 0 traffic enable
0        0x002    ``SEED``      RW      hash seed, 0xFFFFFFFF after reset
0        0x003    ``STATUS``    R       bit 0 traffic enabled, bit 1 every partition has
                                        ended its sweep, bit 2 an update was taken
1 + p    0x001    ``CTRL``      W       bit 0 starts BIST
1 + p    0x002    ``STATUS``    R       bit 0 sweep ended, bit 1 BIST running, bit 2
                                        BIST done, bit 3 BIST failed, bits 17:4 failing
                                        macros
=======  =======  ============  ======  =================================================

Power-up:

#. Hold ``scan_en`` and ``scan_mode`` low, start ``core_clk`` and
   ``ring_clk``, and assert ``core_rst_n`` and ``ring_rst_n`` for at least
   four cycles of their clocks. The block synchronizes their release.
#. Each partition clears its table in 256 core cycles. Read node 0
   ``STATUS`` until bit 1 is set.
#. Write the hash seed to node 0 ``SEED`` if the reset value is not wanted.
   The write is refused (error code 3) once traffic is enabled or an update
   has been taken since the core reset.
#. Write 1 to node 0 ``CTRL`` bit 0. ``eng<k>_upd_ready`` then rises, and
   an update offered in its first cycle is taken.

Reset of each domain alone:

- ``core_rst_n`` alone drops every update in flight without a verdict and
  returns tables, counters, traffic enable, seed and BIST state to their
  reset values. ``eng<k>_upd_ready`` and ``eng<k>_vrd_valid`` fall at once,
  within the bound of the interface specification (section Resets). Ring
  frames in flight are kept. A ring request to a node whose core side is in
  reset gets error code 1, and may still get it up to four ring cycles after
  the reset ends. Start-up then repeats from step 2.
- ``ring_rst_n`` alone drops the ring frames in flight and the requests
  queued in the nodes. A request already passed to the core side may still
  take effect, but its response is lost. Configuration, counters, tables and
  traffic are not touched, and a frame sent in the first ring cycle after the
  release is taken.

Memory BIST:

#. Write 0 to node 0 ``CTRL`` bit 0 and let the updates in flight finish.
#. Write 1 to bit 0 of each partition's ``CTRL``. The start is refused
   (error code 3) while traffic is enabled, while the sweep or BIST runs, or
   while the partition still holds an update.
#. Parked updates are first answered with retry, with drained set, and the
   engines send them again later.
#. Read each partition's ``STATUS`` until bit 2 (done) is set. Bit 3 shows a
   failure and bits 17:4 the failing macros: key ways 0 to 3, state ways 0 to
   3, bitmap ways 0 to 3, then the parked store's low and high words.
#. The partition clears its table again. Traffic may be enabled once done is
   set; updates then wait in the partition's input queue until the sweep
   ends.

In the top bench's ``+test=bist`` run of the release 1.4 sign-off, every
partition showed done 3,025 cycles after the first start write (3,114 in
each of the two runs with a stuck bit), against the limit of 20,000.

The engines' hold-back rule
---------------------------

An engine matches a verdict to its update by arrival number and signature
(key hash bits 15..0), and two keys can share a signature. An engine must
therefore hold back an update whose arrival number and signature equal those
of one of its own outstanding updates until that update's verdict has
arrived. When the outstanding twin is parked, the wait lasts until it drains
or expires. It may send other updates meanwhile. The block does not check
this rule.

Scan
----

==========================  ==================================================
Item                        Value
==========================  ==================================================
chains                      104: chain ``8p + c`` is chain ``c`` of partition
                            ``p`` (0 to 63), then 40 of the top's own (64 to
                            103)
pins                        ``scan_in[103:0]``, ``scan_out[103:0]``, north edge
ring-clock chains           ``8p + 7`` and 103, the rest on the core tree
longest chain               966 flops in a partition, 973 at the top
shift clock                 ``scan_clk``, 10.0 ns, with ``scan_mode`` high
shift enable                ``scan_en``
lockup latches              none
==========================  ==================================================

Each chain holds flops of one clock tree and one edge only, so no chain
needs a lockup latch, and no chain ends on a synchronizer's first stage. In
the release 1.4 sign-off, the project's scan check (``make scan-part
scan-top``) flushed every chain of the routed layouts, in 1,030 shifts in
the partition and 1,037 at the top.

Open items and what is not checked
----------------------------------

=========================================  ================================  ==================================================
Item                                       Figure                            Reason
=========================================  ================================  ==================================================
surviving mutant at the top                none since the top extra bench's  release 1.4's own sign-off left one (the park
                                           ``+test=flush`` (commit f710805)  store's allocate inverted where entry 1 takes
                                                                             its flush flag); the new test catches it
throughput, random partitions              3,632 per 1,000 cycles, no        finite buffers before the partitions,
                                           locked limit                      see the plan, section Throughput and
                                                                             latency (design review R6)
throughput, two arrivals of one flow a      3,611 per 1,000 cycles, no        a drain takes an admission slot (design review
visit, a fifth of the pairs reversed       locked limit                      R5)
SYN passing parked updates, SYN waiting    directed cases only               the random traffic never sends a SYN onto a flow in
behind a drain                                                               state NONE
overtaking SYN at four partitions          not simulated                     a bench cannot set ``NUM_PARTITIONS``; eight were
                                                                             run
parking entries shared between sets in     not modelled                      the bench accepts retry where the reference model
the reference model                                                          parks, as before
top's release run                          SIGNOFF PASS on commit 250264a    release 1.4's layouts; see the README
CI duration                                2,396 s in a fresh clone of       over the aim, because the top's ECO round inserts
                                           commit a3e3c91 (aim 30 minutes)   hold buffers after routing and reroutes them
timing of the partitions at the top's      by timing view, not flat          the sign-off command times the partition by its
sign-off                                                                     Liberty views, and flat timing is the project's
                                                                             own check
power and static drop                      estimates                         the SRAM macros have a typical-only model
DRC                                        696 of 3,478 windows at the       the sign-off deck runs on a sample of windows
                                           top, 69 of 345 in the partition
LVS                                        metal and vias traced to pins     the kit has no LVS deck, so no device is
                                                                             extracted
equivalence                                ``scan_en`` = ``scan_mode`` = 0   scan outputs are not compared
RTL against the top's netlist              2,741 of 117,824 compare points   these rest on 20,000 random cycles, not a proof
clock-domain crossings in ``shift``        not searched                      the mode only shifts the chains
hold-back rule                             not checked by the block          the engines keep it
=========================================  ================================  ==================================================

Hand-off views
--------------

``make views`` builds the views of both levels from each level's last
database, under ``build/<level>/views/``. They are never committed. The
figures in them come from the runs named in the README's sign-off section.

==============================  ===========  ====================  ==============  ==============================================
View                            Level        Corner                Mode            File under ``build/<level>/views/``
==============================  ===========  ====================  ==============  ==============================================
GDS                             both         none                  none            ``<level>.gds``, the top's with the
                                                                                   partition merged in
LEF abstract                    both         none                  none            ``<level>.lef``; the partition's leaves the
                                                                                   M6 band open
Liberty timing view             both         SS, TT, FF            ``func``        ``<level>_<corner>.lib`` (slow, typical,
                                                                                   fast), one corner a session, estimates
register clock arrivals         both         SS, TT, FF            ``func``        ``<level>_<corner>_clocks.txt``
final netlist                   both         none                  none            ``<level>.v``
SPEF                            both         SS, TT, FF            none            ``<level>_<corner>.spef``, one extraction
                                                                                   a corner
SDC, values resolved            both         none                  func, bist,     ``<level>_<mode>.sdc``, written on the final
                                                                   shift           database, read back in a plain timer
==============================  ===========  ====================  ==============  ==============================================

Notes on these views:

- The Liberty views are written from the ``func`` constraints without the
  driving cells. Every path through an SRAM in them rests on the macros'
  typical-only model, so those arcs are estimates.
- The kit has one set of RC rules, so the three SPEF files differ only in
  the last digits.
- Each mode's SDC is written out with its reference registers resolved and
  holds no ``source`` line, helper procedure or corner's library name;
  ``make views`` fails if one does not read back cleanly with the slow
  cells and with the fast ones. Until commit e2b8da8 the writer named the
  slow library in every driving cell, and the SDC did not read at FF.
- Each Liberty view and each SPEF is written in a session of its own with
  only its corner's libraries loaded. In the views of the partition's
  layout of commit a21ce72, clock to ``vrd_credit`` reads 353 ps (slow),
  253 ps (typical) and 195 ps (fast) at the table's first entry, so the
  fast view does not carry slow delays.
