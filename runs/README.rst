Runs
====

One row for each run that decided something. Slack is setup at the slow
corner in ``func`` (SS 0.63 V 100 C, 5% derates, 25 ps uncertainty) and hold
at the fast corner, both in ps. Placement runs use ideal clocks and
estimated wires; routed runs are timed on the final report's extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29,569 and 65,868 cells
     - first_synthesis.rst
   * - partition place 1 (RTL 3749ed4)
     - ctu_part
     - placement
     - +34.5
     - 0
     - +5.6
     - not run
     - not run
     - 32,551 um2 die
     - partition_placement.rst
   * - partition place 2 (RTL 3a923cf)
     - ctu_part
     - placement
     - +52.1
     - 0
     - +1.0
     - not run
     - not run
     - 32,551 um2 die
     - partition_placement.rst
   * - top place 1 (RTL 2c5e7fb)
     - ctu_top
     - placement
     - -636.7
     - -31,523
     - +5.5
     - not run
     - not run
     - 340,338 um2 die
     - top_placement.rst
   * - top place 2 (RTL a4b8da9)
     - ctu_top
     - placement
     - -156.3
     - -691
     - +5.3
     - not run
     - not run
     - 340,338 um2 die
     - top_placement.rst
   * - top place 3a to 3d (RTL b0d4257)
     - ctu_top
     - placement
     - -578.7 to +24.9
     - -17,915 to 0
     - +3.3
     - not run
     - not run
     - 340,338 um2 die
     - top_placement.rst
   * - partition route 1
     - ctu_part
     - detailed route
     - not extracted
     - n/a
     - n/a
     - none
     - 58
     - 32,551 um2 die
     - partition_routing.rst
   * - partition route 2 (macro gaps)
     - ctu_part
     - detailed route
     - not extracted
     - n/a
     - n/a
     - none
     - 62
     - 32,551 um2 die
     - partition_routing.rst
   * - partition route 3 (4.32 um corridor)
     - ctu_part
     - ECO round
     - -39.0
     - -1,547
     - +10.1
     - none
     - 0
     - 32,551 um2 die
     - partition_routing.rst
   * - partition route 4 (repair settings)
     - ctu_part
     - ECO round, sign-off
     - -73.3
     - -197
     - +10.1
     - none
     - 0
     - 32,551 um2 die
     - partition_routing.rst
   * - partition route 5 (8.64 um corridor)
     - ctu_part
     - ECO round
     - +15.2
     - 0
     - +10.1
     - none
     - 0
     - 32,551 um2 die
     - partition_routing.rst
   * - partition route 6 (M6 straps in the band, fixed pins)
     - ctu_part
     - ECO round, sign-off
     - +10.6
     - 0
     - +10.1
     - none
     - 0
     - 32,551 um2 die
     - partition_routing.rst
   * - top route 1 (earlier partition views)
     - ctu_top
     - detailed route, stopped
     - n/a
     - n/a
     - n/a
     - none
     - 33,441 after 3 passes
     - 340,338 um2 die
     - top_routing.rst
   * - top route 2
     - ctu_top
     - global route
     - +22.9 after the tree
     - 0
     - n/a
     - GRT-0232 after repair
     - n/a
     - 340,338 um2 die
     - top_routing.rst
   * - top route 3 (no repair after global route)
     - ctu_top
     - detailed route
     - n/a
     - n/a
     - n/a
     - none
     - 34 at the west pins
     - 340,338 um2 die
     - top_routing.rst
   * - top route 4 (M6 straps in the spine, no DC clock gates)
     - ctu_top
     - ECO round, sign-off
     - +4.5 (sign-off)
     - 0
     - +7.5 (sign-off)
     - none
     - 0
     - 340,338 um2 die
     - top_routing.rst
   * - top route 4 with the slew stage (flow of commit 17eb3d3)
     - ctu_top
     - slew stage; flow final report
     - +7.7
     - 0
     - +6.6
     - none
     - 0
     - 340,338 um2 die
     - top_routing.rst
   * - sign-off of both levels, rebuilt from empty (commit 4b7c545)
     - both
     - SIGNOFF PASS at both levels
     - +20.9 partition, +2.3 top
     - 0
     - +10.0 partition, +6.6 top
     - none
     - 0 (router); drc deck clean
     - 32,551 and 340,338 um2 die
     - signoff_ctu_part.txt, signoff_ctu_top.txt
   * - top run 1 (partition clock chains, spine nets cut at 115 um)
     - ctu_top
     - slew stage; flow final report
     - +5.7
     - 0
     - -79.9 (engine inputs)
     - none
     - 0
     - 340,338 um2 die
     - top_clock_arrival.rst
   * - top run 2 (no gating checks on the clock muxes, ECO on timing alone, trim at the slew stage, hold to 5 ps)
     - ctu_top
     - slew stage; flow final report; flat
     - +9.5
     - 0
     - +6.8
     - none
     - 0
     - 340,338 um2 die
     - top_clock_arrival.rst
   * - sign-off of both levels (commit a21ce72, make signoff; fresh-clone rebuild byte-identical)
     - both
     - partition SIGNOFF PASS; top SIGNOFF FAIL on slack alone (28 of 29 groups passed)
     - +20.9 partition, -0.57 top (one endpoint)
     - -0.6 top
     - +10.0 partition, +6.4 top
     - none
     - 0 (router); drc deck clean
     - 32,551 and 340,338 um2 die
     - signoff_ctu_part.txt, signoff_ctu_top.txt, top_clock_arrival.rst
   * - top closing stage (flow of commit e2b8da8 on the layout of a21ce72)
     - ctu_top
     - closing stage: 118 cells to SLVT, no cell moved
     - -0.7 to +10.0 on the open extractor's parasitics (flow's constraints)
     - 0
     - +6.4, unchanged
     - none
     - unchanged (no wire changed)
     - 340,338 um2 die
     - top_closing.rst
   * - flat timing on the top's reference (sign-off outputs of a21ce72, then e2b8da8)
     - both
     - flat, every mode at SS and FF
     - -0.7 on a21ce72; +9.5 on e2b8da8 (+3.6 with the flat mean)
     - n/a
     - +6.4
     - n/a
     - n/a
     - n/a
     - top_closing.rst, flat_timing.txt
   * - sign-off of both levels (ctu_part on commit e2b8da8, ctu_top on f3944d0)
     - both
     - partition SIGNOFF PASS; top SIGNOFF PASS (29 groups)
     - +20.9 partition, +10.8 top
     - 0
     - +10.0 partition, +6.4 top
     - none
     - 0 (router); drc deck clean
     - 32,551 and 340,338 um2 die
     - signoff_ctu_part.txt, signoff_ctu_top.txt, top_closing.rst
   * - release runs (ctu_part on commit 90ac979, ctu_top on c52cce5, --release)
     - both
     - SIGNOFF PASS at both levels, nothing open; record figures within bounds
     - +20.9 partition, +10.8 top
     - 0
     - +10.0 partition, +6.4 top
     - none
     - drc deck clean
     - 32,551 and 340,338 um2 die
     - signoff_release.txt
   * - new RTL, partition place with a due vector for expiries (RTL between 00da3c2 and its parent)
     - ctu_part
     - stopped at scan stitching: 7,011 core-domain scan flops over seven chains of 1,000
     - not run
     - not run
     - not run
     - not run
     - not run
     - 32,515 cells at synthesis
     - reuse_expiry_resets.rst
   * - both levels from synthesis on the RTL of commit 00da3c2 (make signoff on commit ee2edb7)
     - both
     - SIGN-OFF TARGET PASS: SIGNOFF PASS at both levels, BIST-mode runs, own checks, flat timing; fresh-clone rebuild byte-identical
     - +65.1 partition, +13.9 top
     - 0
     - +9.5 partition, +4.2 top
     - none
     - 0 (router); drc deck clean
     - 32,551 and 340,338 um2 die
     - reuse_expiry_resets.rst, signoff_ctu_part.txt, signoff_ctu_top.txt
   * - partition release run (commit 3078fe3, --release)
     - ctu_part
     - SIGNOFF PASS, nothing open; record figures within bounds
     - +65.1
     - 0
     - +9.5
     - none
     - drc deck clean
     - 32,551 um2 die
     - signoff_release.txt
   * - both levels from synthesis on the RTL of commit b5fb179, top hold stage of commit 124cfc5 (make signoff on commit 87c375e)
     - both
     - SIGN-OFF TARGET PASS: SIGNOFF PASS at both levels, BIST-mode runs, own checks, flat timing
     - +42.9 partition, +11.3 top
     - 0
     - +7.2 partition, +8.0 top
     - none
     - 0 (router); drc deck clean
     - 32,551 and 340,338 um2 die
     - overtake_passed_updates.rst, signoff_ctu_part.txt, signoff_ctu_top.txt
   * - both levels from synthesis on the RTL of commit f64ef3a, flow of commit 124cfc5 (make signoff on commit 2ea43eb)
     - both
     - SIGN-OFF TARGET FAIL: partition SIGNOFF PASS; top SIGNOFF FAIL on clocks (port-register skew 47.3 ps at SS, at most 42) and its own gate (-0.8 ps setup, -1.4 ps hold on the router's extraction); BIST-mode runs, flat timing and other own checks pass
     - +52.9 partition, +9.8 top
     - 0
     - +9.7 partition, +3.0 top
     - none
     - 0 (router); drc deck clean
     - 32,551 and 340,338 um2 die
     - wrapped_arrival_numbers.rst, signoff_ctu_part.txt, signoff_ctu_top.txt
   * - top again from its slew stage with the flow of commit eb2145f (port register clocks, margins 14 and 11 ps)
     - ctu_top
     - gate passes; sign-off parasitics, slack, corners, electrical, equiv, power and IR (func and BIST) pass; flat timing, reset ports pass; clocks unfinished; DRC, LVS, routing, gatesim and benches not run
     - +14.8 top
     - 0
     - +2.8 top
     - none
     - 0 (router); drc deck not run
     - 340,338 um2 die
     - wrapped_arrival_numbers.rst
   * - make signoff on commit 01dba3c (partition of commit 2ea43eb, top of the flow of commit eb2145f): release 1.4
     - both
     - SIGN-OFF TARGET PASS: SIGNOFF PASS at both levels (top port-register skew 40.9 ps at SS, at most 42), BIST-mode runs, own checks, flat timing
     - +52.9 partition, +14.8 top
     - 0
     - +9.7 partition, +2.8 top
     - none
     - 0 (router); drc deck clean
     - 32,551 and 340,338 um2 die
     - wrapped_arrival_numbers.rst, signoff_ctu_part.txt, signoff_ctu_top.txt
   * - top extra bench +test=flush (commit 2a92bb2, --only bench,coverage,mutants)
     - ctu_top
     - SIGNOFF PARTIAL: bench, coverage and mutants pass; mutants 30 of 30 and 20 of 20 (survivor 107 caught)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - park_flush_flag.rst
   * - top release run (commit 250264a, --release), layouts of release 1.4
     - ctu_top
     - SIGNOFF PASS, nothing open; record figures 21 of 21
     - +14.8
     - 0
     - +2.8
     - none
     - drc deck clean
     - 340,338 um2 die
     - signoff_release_top.txt
   * - CI on commit 95a92ba
     - both
     - failed after 2,341 s: disk full while the top's closing stage wrote its database
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - ci_time_and_space.rst
   * - ``.ci/run`` in fresh clones of commits 95a92ba (6 threads) and a3e3c91 (8 threads)
     - both
     - CI passes, in 2,964 s and 2,396 s; final DEF of each level byte for byte as in release 1.4
     - +48.5 partition, +0.3 top (router's extraction)
     - 0
     - +10.1 partition, +5.1 top (router's extraction)
     - not read
     - 0 (router)
     - 32,551 and 340,338 um2 die
     - ci_time_and_space.rst
