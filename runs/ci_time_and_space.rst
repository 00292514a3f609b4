CI at commit 95a92ba: disk space and run time
==============================================

CI's run of commit 95a92ba failed after 2,341 s, with exit code 2. The
top's closing stage had resized its cells, and its final report then could
not write the stage's database because the disk was full.
The lanes that its output shows before that point had passed.

Disk space
----------

A CI build leaves about 20 GB in ``build/`` (20 GB at the end of the local
run below, 16 GB when the top's closing stage starts). The working
machine's disk had 14 GB free before stale build folders outside the
repository were removed, and 79 GB after. ``.ci/run`` now checks the free
space of the disk that holds ``build/`` before it starts, and stops at once
with the figure when it is under 25 GB (``CI_FREE_GB``). It was seen to fail
with ``CI_FREE_GB`` set above the size of the disk.

Run time
--------

``.ci/run`` was run by hand in a fresh clone of commit 95a92ba, with an empty
HOME and the build folder inside the clone, as CI runs it. It passed in
2,964 s. The top's layout is the long lane, and its times are read from the
files that each stage leaves:

==============================================  ==========  ===========
Step                                            6 threads   8 threads
==============================================  ==========  ===========
start to the top's placed timing                5:54        5:04
clock tree                                      1:22        1:03
global and detailed routing                     5:36        4:24
GDS of the routed layout                        1:03        0:55
ECO round                                       17:19       14:06
slew stage                                      3:42        3:07
closing stage                                   4:57        3:50
hold stage                                      8:24        6:21
gate, equivalence and the top's checks          1:04        1:03
whole run                                       2,964 s     2,396 s
==============================================  ==========  ===========

The first row holds the partition's flow and views, which the top's
floorplan waits for, and the top's synthesis and placement. The bench
subsets, the partition's checks and both early sign-off runs end within
29 minutes, beside the top's layout. CI's own run of commit 01dba3c took
2,269 s at 6 threads, so its machine ran faster than this one.

The ECO round takes the most. After detailed routing the top's hold slack
is -72.3 ps, at 20,311 endpoints. The round inserts 6,371 hold buffers on
the routed layout, and at 6 threads its 19 detailed-routing passes take
733 s of its 17 minutes. The top's layout stages alone take longer than the
30-minute aim. Repairing hold before detailed routing would shorten the
round, but it changes the layout and so waits for the next layout change.

The fresh clone's final DEF at each level is the same, byte for byte, as
the release 1.4 build's, which was laid out at 8 threads with synthesis at
8 (the clone at 6 and 4). The thread count changes only the run time, so CI
now lays out at 8, as the sign-off build does. The second run, in a fresh
clone of commit a3e3c91 with that count, passed in 2,396 s and gave the same
two DEFs again.

Not run: CI itself on commit a3e3c91 or later, before landing.
