Clock arrival across the levels
===============================

Runs: the top's flow from synthesis on, four times on the RTL of commit
b0d4257 with six threads (runs 1 and 2, and the slew stage of run 2 again
three times), and flat timing with ``make flat-timing`` or the same sessions
on the flow's own extraction. Arrivals come from ``make clock-arrivals`` and
from flat timing, which now writes them for every mode and corner
(``*_clocks.txt``): the rising edge at each register's clock pin, midway
between the early and the late arrival.

Cause
-----

On the sign-off layouts of commit 4b7c545, flat timing failed on the
engine inputs' hold (-20.9 ps at SS and -14.5 ps at FF). The partitions'
registers were clocked well before the top's own:

.. code-block:: text

   func  SS  core_clk  top                registers  37942  885.8  847.8  922.3  74.5
   func  SS  core_clk  g_part[1].u_part   offset from the top's registers  -104.3 ps
   func  SS  core_clk  g_part[7].u_part   offset from the top's registers   -72.7 ps

The partition's register insertion at SS is 214.1 ps (the views step now
writes it, ``ctu_part_slow_clocks.txt``), while the arrival at each
partition's ``core_clk`` pin plus 214 ps fell about 88 ps short of the
top's register mean. The tree builder balances a hard block's clock pin
against the view's ``max_clock_tree_path`` arc, averaged over rise and
fall: 292.5 and 301.7 ps at the slow corner. That arc is the partition's
latest sink, its SRAM clock pins, which the partition clocks about 70 ps
after its registers, so the top delivered each partition's clock about
83 ps too early at SS (and about 50 ps at FF). The rest of the spread
(31 ps between partitions) came from the tree's own balance and from
routing. The ring trees, whose view arcs carry no SRAM, were within
33 ps.

Fix
---

- The views step writes each clock's mean register insertion for every
  corner. After the tree is built, the top puts a chain of clock buffers
  (BUFx4, about 30 ps each at SS) ahead of every partition clock pin until
  the pin's arrival plus that insertion meets the top's register mean,
  within half a buffer (``flow/partition_clocks.tcl``). In run 1 each core
  pin took two or three buffers.
- Routing moved some partitions by up to 35 ps against the estimate (run 1:
  partition 4 at +34.9 ps on core_clk, partitions 2, 3, 6 and 7 at +30 ps
  on ring_clk at SS and +39 at FF). The slew stage now trims the chains on
  the extracted wires, taking a buffer out or adding one only while that
  brings the pin nearer. Where partitions without a chain arrive late, as
  on ring_clk, every leaf net of the top's registers on that clock takes a
  buffer (58 nets, +27 ps at SS).
- The flow SDC left ``scan_mode`` free, so each clock mux's select had a
  gating hold check against the falling edge of ``scan_clk``, about 5.2 ns
  short. That check stood as the hold WNS of every round of the routed
  repair, which therefore could not see that a round that put hold buffers
  back for routing's sake lost hold: run 1 ended with engine inputs 80 ps
  short. The flow SDC now takes the inferred gating checks off the two
  muxes; the sign-off modes hold the select by case analysis.

Before and after
----------------

Offsets are the mean arrival at each partition's registers less the mean at
the top's, over the eight partitions. The bound for registers on port paths
is 30 ps. "Before" is the sign-off layout of commit 4b7c545; "after" is the layout
of commit a21ce72 as the flow extracted it (flat timing on the final
netlists and the flow's own parasitics), which the sign-off run then
timed. Spread is first to last at the top's registers.

.. list-table::
   :header-rows: 1

   * - Mode, corner, clock
     - Top registers, mean (spread), before
     - Partitions against the top, before
     - Top registers, mean (spread), after
     - Partitions against the top, after
   * - func FF core_clk
     - 570.6 (60.9) ps
     - -66.5 to -33.5 ps
     - 597.7 (47.0) ps
     - -0.1 to +22.6 ps
   * - func FF ring_clk
     - 463.0 (2.0) ps
     - -1.4 to +26.2 ps
     - 447.3 (2.1) ps
     - -0.8 to +18.7 ps
   * - func SS core_clk
     - 885.8 (74.5) ps
     - -104.3 to -72.7 ps
     - 963.9 (71.4) ps
     - -3.1 to +23.9 ps
   * - func SS ring_clk
     - 723.0 (4.0) ps
     - -2.4 to +32.8 ps
     - 718.9 (4.4) ps
     - -10.9 to +24.3 ps
   * - shift FF scan_clk
     - 605.4 (71.3) ps
     - -64.2 to -32.4 ps
     - 628.9 (70.8) ps
     - -1.3 to +20.7 ps
   * - shift SS scan_clk
     - 941.5 (81.8) ps
     - -100.5 to -70.2 ps
     - 1011.5 (99.6) ps
     - -5.1 to +21.4 ps

Hold buffers by the unit whose register they feed
(``flow/checks/hold_buffers.py`` on the final netlists):

=====================  ======================  ======================
Unit fed               4b7c545 (sign-off)      a21ce72 (flow)
=====================  ======================  ======================
all                    19,784                  23,585
g_ingress              9,666                   11,199
g_arbiter              7,416                   9,468
g_merge                1,100                   1,790
g_verdict_lane         929                     216
g_update_lane          189                     358
u_ring_node            187                     316
=====================  ======================  ======================

With the partitions' clocks aligned, the verdict lanes (partition to top)
need a quarter of their hold buffers, while the ingress registers and the
arbiter slots need more: those pay for the top tree's own spread (75 to 86 ps at SS
across its registers) and for 5% OCV on its long unshared branches, not for
the partitions.

Top tree length
---------------

The top's insertion at SS is 0.89 to 0.97 ns, more than a period, because
the clock pins stand on the north edge and the tree runs the height of the
931 um die with a repeater about every 100 um. A shorter tree (a trunk down
the spine with balanced taps for each partition row, or the clock pins at
mid-height) was not tried: it changes the pin plan that the floorplan
check holds, and no run was left for it. From the tree's own report, the
unshared part of the paths between the north and south rows is about
500 ps at SS, so 5% OCV costs those paths about 50 ps, which a trunk
splitting at mid-height would roughly halve.

Slew and the ECO round
----------------------

Placement's repair now buffers every net over 115 um (the plan derives the
length). Before the ECO round, run 1 had 14 slew violations, against the
80 pins that the earlier top's slew stage mended. The ECO round no longer
repairs limits (its first try spent 14 rounds, 17 minutes, on some 5,500
nets over the partitions that the repair wanted faster for crosstalk, which
no sign-off limit asks for) and took 13 minutes. The slew stage then met 36
nets over its 280 ps target, most behind hold delay cells that have no
larger size; a repeater beside such a driver now takes the load. It left
3 nets over 280 ps and none over the 320 ps limit in its own check, and
repaired hold after the trim to 5 ps (2,635 cells added or resized).

Setup at the top
----------------

Flat timing on that layout passes in every mode and corner: setup +1.2 ps
at SS and hold +6.8 ps at FF overall, and across a partition boundary setup
+196.4 ps and hold +28.0 ps (``func``, FF), against -20.9 ps of input hold
before. Flat, the core ports' reference register is now a top register
(``g_ingress[7]`` ``lane_payload[81]`` at SS), and the ring ports' is a
partition's ring register, whose arrival lies within the bound of the
top's, so the flat check keeps the sign-off's own reference.

The worst top path of commit 4b7c545 (+2.3 ps) ran from
``g_ingress[6]`` ``lane_payload[185]`` to ``g_update_lane[6]``'s first row
stage. Its report shows the launch clock arriving 152 ps after the capture
clock (969 ps through the ingress's launch clock gate and a leaf of 39
loads, against 817 ps), and two hold delay cells (220 ps) in the data path.
No change was made for it: placing the ingress against its lane does not
remove the skew of the gated branch, and the run left no time for a test.
The new layouts' worst setup paths are listed in the sign-off excerpt.

Setup at sign-off
-----------------

The top's sign-off of commit a21ce72 read one endpoint 0.57 ps short at
SS in ``func`` and ``bist`` (1 of 79,152):

.. code-block:: text

   fail setup/func/SS: -0.000574 ns (at least 0), g_credit_lane[6].u_lane.g_row[1].g_stage.stage[4]$_DFF_P_/QN to part_vrd_credit[38]$_DFF_P_/D

The flow's own extraction gave +9.5 ps at its worst endpoint. The path
holds two hold delay cells (HB1xp67, 113 ps) between the credit lane's row
stage and the top's credit register, and five RVT buffers. Two changes to
the slew stage were tried on a rebuilt copy of the layout, each swapping
cells on setup paths to SLVT on the stage's own extraction, where the swap
keeps every footprint:

======================  ============  ==========================  ===================================
Margin                  Cells         Flow's extraction           Sign-off ``--only slack``
======================  ============  ==========================  ===================================
15 ps                   89            setup +15.6, hold +3.4 ps   the same -0.57 ps: the path was
                                                                  not among the flow's paths under
                                                                  15 ps
30 ps, hold kept 20 ps  5,645         setup +23.3, hold -13.0 ps  not run
======================  ============  ==========================  ===================================

Neither was kept, and the flow is that of commit a21ce72. The miss stands
in ``signoff/pending``. The next step is an ECO read on the sign-off's own
parasitics, which the flow stage cannot read, or a swap limited to paths
without hold delay cells.

Not done or not checked
-----------------------

- The shorter tree above.
- A change for the worst setup path of commit 4b7c545 above.
- A whole sign-off run after a fix for the 0.57 ps miss.
