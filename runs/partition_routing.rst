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
