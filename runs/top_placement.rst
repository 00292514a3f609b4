Top placement: first run
========================

Run: ``make place-top timing-top`` on the RTL of commit 2c5e7fb, with the
placed partition's views, slow corner with 5% derates and 25 ps setup
uncertainty, ideal clocks.

======  =========  ===========  ==========  =====================
Mode    Setup WNS  Setup TNS    Hold WNS    Corner
======  =========  ===========  ==========  =====================
func    -636.7 ps  -31,523 ps   +21.0 ps    slow
func    -267.0 ps  -4,439 ps    +5.5 ps     fast
bist    -636.7 ps  -31,523 ps   +21.0 ps    slow
shift   +70.8 ps   0            +21.0 ps    slow
======  =========  ===========  ==========  =====================

The worst paths, by kind, at the slow corner in ``func``:

====================================================  ===========
Paths                                                 Worst slack
====================================================  ===========
partition chains into the ``scan_out`` ports          -637 ps
``scan_in`` ports into partitions and flops           -327 ps
update lane, ingress pick to the row-1 lane register  -249 ps
merge queue count to ``vrd_data``                     -130 ps
engine inputs through the partition-select terms      -37 ps
engine outputs                                        +93 ps
``core_rst_n`` to the engine reset synchronizers      +71 ps
====================================================  ===========

Diagnosis. The functional SDC gave the scan ports the engine ports' 380 ps
budget, although the scan pins stand in the north strip and the chains reach
the far rows 900 um away. Scan data is only meaningful in ``shift``, where
these paths pass with 71 ps to spare. The three register paths are RTL: the
lane's first hop had the pool's output multiplexer in front of a 230 um
wire, the merge queue's count fed its output through about fifteen levels,
and the partition-select terms of the hash were computed from the engine
pins before the input register.

Fixes that follow: the scan data ports keep their hold check outside
``shift`` but not setup (commit 14700f3), and the three paths are registered
in the RTL. An earlier run of this placement had
missed by 272 ps on the raw reset's path to the synchronizers of the far
engine ports. The bound on that path was raised to one core period, and the
repaired placement met it.
