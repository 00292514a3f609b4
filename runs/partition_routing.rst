Partition routing: the wall of way columns
==========================================

Runs: ``make eco-part`` from the partition's placement to its ECO round and
GDS, four times, on the RTL of commit b0d4257. Detailed routing used eight
threads.

First route
-----------

The router ended its 64 passes with 58 violations, and extraction then
refused the layout (RCX-0577, 55 shorts), so no parasitics, no views and no
GDS came out. The violations were of two kinds:

* 26 spacing violations between macros. Columns that stand back to back had
  been snapped to the M4 pitch 16 to 32 nm apart, and the key macros, turned
  over and dropped onto the tracks, stood 24 nm below the state macros. Their
  M4 obstructions were reported against each other and against the wires to
  the pins at their edges.
* 32 M6 shorts in the channel between W0 and W1, in the 5 um below the
  reserved band.

Second route
------------

Fix: a gap of 0.48 um between columns that stand back to back and between
stacked macros, and fewer global-routing tracks on M6 at the band's edges in
that channel. The macro spacing violations went, but the router still left
62 violations, 43 of them M6 shorts at the channel's west edge beside W0, at
the same height. A second pass of the router's own clean-up changed nothing.

The nets in those shorts joined cells in the port band to cells in the
channel, both at band height. Only M6 crosses a macro column, and the band
keeps M6 for the top, so each such net went down to the M6 tracks just below
the band, crossed the park-store and W0 columns there and turned up into the
channel at the same spot.

Third route
-----------

Fix: a corridor of 4.32 um between the key and state macros of every column,
and between the two parked-store macros at the same height, which opens M2
and M4 across the partition inside the band. The rows' halo keeps cells out
of it (a placement blockage over it had put fixed tap and end cells under
the blockage, which the legalizer refused). The router ended with no
violation, in 5 minutes instead of 21.

=========================  ==========  ==========  ==========
Figure                     Route 1     Route 2     Route 3
=========================  ==========  ==========  ==========
router violations          58          62          0
global route, tightest     144%        138%        133%
detailed route time        21 min      20 min      5 min
=========================  ==========  ==========  ==========

Timing after routing
--------------------

The routed partition met no longer: global routing had estimated +17 ps at
the slow corner, and extraction after detailed routing gave -175 ps. The
worst paths run from the lookup's key compare to the state and bitmap
registers of the sequence stage and cross the wall of way columns twice,
with wires of 34 to 44 fF that go round the reserved band.

==========================================  ==========  ===========
ECO round on the routed database            WNS         TNS
==========================================  ==========  ===========
none (first extraction)                     -175.4 ps   -4,242 ps
generic: repair, then reroute once          -222.7 ps   -6,746 ps
the tool's routed repair (commit 590d718)   -39.0 ps    -1,547 ps
==========================================  ==========  ===========

Hold is +25.1 ps at the slow corner and +10.1 ps at the fast one, and
``shift`` passes by more than 3 ns. The router reports no violation after
the ECO round either. The partition's setup miss of 39 ps is open; the
failing endpoints are 174 ``u_seq_check.seen`` bits, 33 ``u_lookup.seq_state``
bits and a few others, all behind the same compare.

Repair settings
---------------

Fix (commits ff8f1b1 and b5f761b): the partition takes the repair settings
that the top uses (close the ends within reach, pay area for speed, give long
late wires room), and the flow runs six threads. The same run in a scratch
folder and in the build gave the same figures.

=====================================  ==========  ==========
Figure, func, slow corner              Before      After
=====================================  ==========  ==========
placed setup WNS                       +17 ps      +35.5 ps
after the tree                         n/a         +12.8 ps
first extraction after routing         -175.4 ps   -129.8 ps
after the ECO round, the tool's own    -38.8 ps    +6.5 ps
estimate
after the ECO round, final report's    -39.0 ps    -73.3 ps
extraction                             (TNS -1,547)  (TNS -197)
=====================================  ==========  ==========

The tool's repair works on a quick extraction in which only the nets that
can decide timing are priced exactly, and it ended at +6.5 ps. The final
report's extraction of the same database gives -73.3 ps on five endpoints of
``u_lookup.seq_state``. The worst is a single net of 45 fF, from the state
select in the first channel to a buffer beside the register. A second ECO
round in a scratch folder, with every net extracted exactly, saw the same
-73.1 ps and could not improve it: each round that shortened the net cost
the worst end more than it gained. The five endpoints stay open and are
listed in signoff/pending. Hold is +21.4 ps at the slow corner and +10.1 ps
at the fast one, and the router reports no violation.

Wider corridor
--------------

The net behind the worst of those endpoints runs from the state select in
the second channel (x 119 um) to a buffer beside the register in the first
channel (x 76 um), across the W1 and W2 columns at the corridor's height.
At 4.32 um the corridor held too few M2 and M4 tracks, so such nets went
round the band. Fix: the corridor is 8.64 um, nearly all the height that
the way columns leave in the partition, and the rows' halo grows to match.
A run in a scratch folder, with the flow and settings of the build, gave:

=======================================  ==========  ==========
Figure, func, slow corner                4.32 um     8.64 um
=======================================  ==========  ==========
first extraction after routing           -129.8 ps   -55.0 ps
after the ECO round, final report's      -73.3 ps    +15.2 ps
extraction
hold, slow and fast corner               +21.4 / +10.1 ps  +17.4 / +10.1 ps
detailed route time                      5 min       4 min
router violations                        0           0
=======================================  ==========  ==========

Supply straps across the band, fixed pins
-----------------------------------------

The first whole sign-off of the partition (4.32 um corridor) failed static
drop: 6.5% on VDD and 6.6% on VSS against 1%, 46 mV at (116.9, 101.3) um.
Outside the band the drop was about 2 mV; inside it rose to 46 mV at the
middle, which the grid fed over 37 um of M5 alone, because the band's
routing blockage also kept the grid's M6 straps out. Wider and denser M5
straps (0.408 um at a 2.7 um pitch) overflowed global routing. Fix: the
blockage is now made after the grid, so the M6 straps cross the band (12% of
its tracks), and the ECO round takes the blockage out once the last route
is in, since the checker counted the straps under it as shorts (28 markers).

The pins were left to the pin placer, which moved the clock, reset and test
pins by up to 13 um when only the macros moved, so the top no longer met
them. Each pin now stands at a fixed height on the M4 tracks, clear of the
rows' rails. The abstract of the clock-tree database, from which the top was
laid out, and that of the final partition are identical from the first pin
to the end.

===========================================  ===========
Figure, this run                             Value
===========================================  ===========
setup WNS, func and bist, slow corner        +10.6 ps
hold WNS, slow and fast corner               +23.9 / +10.1 ps
setup WNS, shift, slow corner                +3,210 ps
router violations, after the ECO round       0
===========================================  ===========
