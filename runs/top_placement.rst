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

Second run
----------

Run: the same stages on the RTL of commit a4b8da9 and the constraints of
commit 14700f3, in a separate build folder.

====================================================  ==========  =========
Paths, func, slow corner                              Run 1       Run 2
====================================================  ==========  =========
scan ports (setup now false outside shift)            -637        removed
update lane, first hop                                -249        +13.5
merge queue to ``vrd_data``                           -130        > +8
engine inputs                                         -37         > +38
worst register to register on ``core_clk``            -249        +8.0
whole level, WNS / TNS                                -637 / -31,523  -156 / -691
====================================================  ==========  =========

The six paths left are ``eng0_vrd_data`` and ``eng4_vrd_data`` outputs,
which miss their 380 ps budget by up to 156 ps because the merge queue's
output register is placed far from the pin buffer; they passed with +73 ps
in an intermediate placement of the same logic. The partition inputs also
arrive 559 to 744 ps after the clock, against the 300 ps that the partition
was promised, because the arbiters' port registers stand up to 500 um from
the partition pins. Flat timing is still positive there only through the
partition's own margin. Both want placement regions beside the pins for the
merge queues and the arbiters' port registers, which is the next floorplan
change. Hold was +20.5 ps at the slow corner and +5.3 ps at the fast one.

Third round
-----------

Runs: four placements of the top in a scratch folder, against timing views
that the placed partition gave (the routed partition was not ready), each on
the RTL and scripts as they then stood. Setup at the slow corner in
``func``, in ps.

=====================================================  ========  ==========
Change                                                 WNS       TNS
=====================================================  ========  ==========
regions for the arbiters and verdict registers         -578.7    -17,915
buffers of timing-driven placement removed, seed       -549.1    -5,076
passed down the spine a row a cycle (b0d4257)
reset assertion bounded by two core periods            -138.2    -2,215
repair settings of the tool layer (8103f53)            +24.9     0
=====================================================  ========  ==========

The arbiters now stand on their partition's half of the spine beside the
update pins, and each partition's verdict and credit registers beside its
verdict pins. That moved the partition inputs next to their drivers, but
the first run then showed two other causes. The ``vrd_data`` outputs of
engines 0 and 4 ran through buffers that timing-driven placement had put
on the wire to the pin before the port buffers were moved to the spine's
edge; legalization had pushed them into the north strip, 250 um out of the
way. Those buffers are now removed once the port buffers move, and repair
buffers the nets again. The ingress copies of the hash seed came straight
from the north register and missed by 186 ps in the bottom rows.

With those fixed, the raw core reset's path to the synchronizers of the
bottom row's engine ports took 1.41 ns against its 840 ps bound, and the
repair took the whole design for out of reach and stopped early. The bound
is now two core periods (see the plan, section Clocks and resets). The last
paths were the update lanes' first hop, on weak buffers, which the tool's
own settings closed. Hold was +21.2 ps at the slow corner and +3.3 ps at the
fast one, and ``shift`` +53.1 ps.
