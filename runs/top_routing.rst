Top clock tree and routing
==========================

Runs: ``make eco-top`` from the top's floorplan on, on the RTL of commit
b0d4257, six threads, in three attempts.

Early views
-----------

A top run needs the partition's abstract and timing views, and the
partition went through several routing runs. Views written from a placed
partition have no clock tree, and the top's tree builder then balanced the
top's registers against a partition insertion of about 2 ns: core_clk
latency came out at 2.1 to 2.6 ns, with a 4 ns slew at one register. The
last top run was therefore laid out against views written from the final
partition's clock-tree database (with propagated clocks and placement
parasitics). That abstract equals the final partition's from the first pin
to the end, and sign-off reads the final views.

Global routing
--------------

========================================  ==================  ===========
Global route of the top                   Overflow            Tightest
========================================  ==================  ===========
platform reserve, 25% on M2 to M7         5,807 tracks, fail  159%
10% on M3 to M7, 25% on M2                none short          130 to 143%
the same, after the flow's repair         fail (GRT-0232)     n/a
========================================  ==================  ===========

At the platform's reserve the spine's middle rows overflowed, mostly on M3
to M5, while M7 was 18% used: M6 over the partitions is open only in the
bands, so M7 over them is hard to reach. With 10% on M3 to M7 the route
closed, the tightest places being the engine ports' band edges at the east
partitions (x 217.7 um). The flow's repair after global routing then added
buffers in the spine's middle, where 6,100 nets cross 7,150 tracks between
y 461 and 515 um, and the incremental route failed. That repair is now
skipped, and timing is repaired on the routed database by the ECO round.

Detailed routing
----------------

A first detailed route (against views of an earlier partition, whose pins
later moved) started from 322,163 violations and went to 142,881, 60,675
and 33,441 in its first three passes, about 50 minutes in, and was
stopped when the partition's pins moved.

The second detailed route (with the flow's repair after global routing
skipped) went from 32,687 violations to 22 in 3.4 minutes and ended with 34:
V6 cut-spacing and off-die markers where engine pins on the west edge met
the partitions' M6 supply straps, which now cross the band. The top's
engine pins now skip the tracks that the straps cover, one pitch of margin
included. The third route ended with 20 markers: 8 V6 cut-spacing markers at
engine pins on both edges, and 12 off-die markers where the grid's M5 to M7
vias at x 185 to 187 um stand 9 to 23 nm past the die's north and south
edges. Neither is mended in this run.

ECO round and hand-off
----------------------

The ECO round started on the routed top at -72.6 ps setup, 223 slew
violations and a hold figure of -5,266 ps that comes from the flow SDC's
free scan_mode at the clock muxes (the mode SDCs hold it by case analysis).
Its first round kept -71.5 ps, and at about 4 minutes a round it could not
finish in the session's time, so it was stopped. The hand-off copies of the
top (build/ctu_top/final) are the routed database before the ECO round, and
the top's sign-off and flat timing ran on them. A clean ``make eco-top``
runs the ECO round.

Own checks on that layout: SLVT 8.12% of 126,955 cells; 104 scan chains
(64 through the partitions, 40 of the top's own), the longest 973 flops,
all flushed; the floorplan check passes every item.

Fourth run: supply grid and clock gates
---------------------------------------

Runs: ``make eco-top`` from the floorplan on, on commit c8b37c9 (RTL of
commit b0d4257), six threads, against the views of the final partition
(the partition's layout of commit 8b769fd).

Two causes were read from the third run's sign-off before this run:

- Static drop. The third run's grid had M5 and M7 straps, which both run
  north to south, and no M6 straps in the spine. The spine's cells reached
  M7 only where one M5 strap of each net lay under an M7 strap at x 185 to
  187 um, where pdngen joined the two by a via stack the height of the die.
  The drop was worst at the spine's west edge (4.34% at x 154.6 um, 32 um
  from that column), and the stack's ends stood 9 and 23 nm past the die
  (the 12 off-die router markers). Its cuts, 34 nm apart, also gave 11,092
  V6.S.1-2-3 and 22 M6.W.2 markers in the sign-off windows that the drc
  check had finished. The grid now has M6 straps at the partition's pitch
  (0.288 um every 5.4 um) between the M5 and M7 straps, M5 to M6 and M6 to
  M7 vias (the latter at a cut pitch of 0.078 um), and no M5 to M7 rule.
- Clock gates. The same windows held 11 ACTIVE.AUX.1 markers, each on an
  ICGx8DC clock gate, to which the top's repair had sized its gates; the
  partition's gates stay at ICGx5 and its drc passed. The top now bars the
  DC gates.

The ECO round's hold margin is 20 ps at the top (10 ps in the flow), for the
3.8 ps by which flat timing found a partition's verdict bit shorter than its
view did.

Results:

- Floorplan: 2,579 M5 to M6 and 6,610 M6 to M7 via arrays for VDD (2,579
  and 6,582 for VSS).
- Placement to GDS in 18 minutes; the detailed route went from 59
  violations to none in its fourth pass, 5.1 minutes.
- ECO round: it started at -53.0 ps setup and 145 slew violations, met setup
  in its second round and spent 54 rounds (73 minutes) on slew and
  capacitance, whose count at the flow's margins fell from 7,473 to 4,876
  pins. The hold figure of -5,236 ps that it reports throughout comes from
  the flow SDC's free scan_mode at the clock muxes, which the mode SDCs hold
  by case analysis. The router left no marker.
- The flow's final timing with the mode SDCs (``make gate-top``): setup
  +7.4 ps at SS and hold +9.4 ps at FF in func and bist; shift +305.6 ps
  setup. The flow gate passes with nothing pending.
- Equivalence of the final netlist with the RTL (``make equivalence-top``):
  equivalent.
- Own checks on the final layout: SLVT 10.04% of 130,191 cells; 104 scan
  chains, the longest 973 flops, all flushed in 1,037 shifts; the
  four-state reset check passes; the floorplan check passes every item.
- Flat timing on the sign-off parasitics of both levels
  (``runs/flat_timing.txt``): every path across a partition boundary meets
  setup by 120.7 ps or more and hold by 17.7 ps or more in every mode; the
  verdict bit that missed shift hold by 3.8 ps at FF now has 17.7 ps. The
  check still fails on two kinds of paths that do not cross a boundary.
  The engine inputs miss hold by up to 21.1 ps at SS: flat, the mean clock
  arrival that their budgets count from falls on a register inside a
  partition (777 ps at SS), against the top's own registers in the sign-off
  analysis, and the ingress registers are clocked at 926 ps. In shift, data
  paths inside a partition from its core tree to its ring tree miss hold by
  up to 92.2 ps, since the top's ring tree reaches each partition about 180
  ps later than its core tree; in shift, scan_en selects the scan input of
  every flop, so these paths carry nothing, but the check does not leave
  them out. Both stand as open items of the check.

Fifth step: slew ECO stage
--------------------------

Runs: the last two steps of ``make eco-top`` (the slew stage and the
hand-off files), six threads, with the flow of commit 6d57c55, on the
fourth run's ECO round, whose database and parasitics the stage reads; no
earlier stage was run again.

Cause, read from the fourth run's sign-off timing reports and the routed
DEF: the 80 pins over the 0.32 ns slew limit at SS lay on nets in the
spine that one buffer drives north to south over 100 to 300 um to one to
four loads. The worst, net6856, ran 305 um on M5 from a BUFx12 at y 377 um
to one AND2 at y 677 um, with a slew of 0.65 ns at its load. The ECO
round's repair counted its slew and capacitance targets at the flow's
margins (4,876 pins) and undid its last rounds for the router violations
that they brought in the spine; it ended with 105 pins past the libraries'
limits.

The new stage (``flow/slew_eco.tcl``) takes only the nets with a pin over
280 ps at either flow corner on the extracted parasitics. It cuts each one
with BUFx6f repeaters every 70 um along the line from the driver to the
farthest load, each repeater taking the loads of its stretch, or sizes up
the driver of a net too short to cut. Only the new and resized cells move in
legalization, and only the changed nets are routed again.

Results:

- 144 nets over 280 ps before the stage; it added 168 repeaters and sized
  10 drivers, on 323 nets. Legalization moved 61 of the new cells over 12
  rows, the farthest 15.6 um. The incremental global route left an
  overflow of 537, rerouted with the nets round it; the detailed route went
  from 6,743 violations to none in its fifth pass.
- Two nets driven by hold buffers (HB1xp67, 32 and 39 um), for which the
  library has no larger cell, were left as they are (under the limit).
- On the stage's own extraction: 3 nets still over 280 ps; setup +7.7 ps.
- The flow's final timing with the mode SDCs (``make gate-top``): setup
  +7.7 ps at SS and hold +6.6 ps at FF in func and bist; shift +305.7 ps
  setup. The flow gate passes with nothing pending.
- Equivalence of the final netlist with the RTL (``make equivalence-top``):
  equivalent.
- Own checks on the final layout: SLVT 10.03% of 130,359 cells; 104 scan
  chains, the longest 973 flops, all flushed in 1,037 shifts; the
  four-state reset check passes.
- Sign-off slack and electrical on the stage's result (``--only
  slack,electrical``, func and bist modes read before it was stopped):
  worst slew 0.300 ns at SS and 0.26 ns at TT and FF, setup +2.3 ps at SS,
  hold +6.6 ps at FF.
- Whole sign-off on this layout, rebuilt from an empty build folder on
  commit 4b7c545 (``signoff run signoff/ctu_top.toml --record``, 14 jobs,
  8285 s, after the partition's own run on the same commit): SIGNOFF PASS,
  29 groups in func, bist and shift. No pin over the slew limit (worst
  0.300 ns at SS), setup +2.3 ps at SS, hold +20.4 ps at SS and +6.6 ps at
  FF, drop 0.80% VDD and 0.91% VSS, 217.4 mW, drc deck clean on the 696
  windows drawn. The rebuild's flow figures equal the ones above. Excerpt:
  ``signoff_ctu_top.txt``.
