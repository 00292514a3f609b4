First synthesis and the partition count
=======================================

Run: ``make synth-part synth-top`` on the RTL of commit 3a923cf (partition)
and 2c5e7fb (top), synthesis at the slow corner with LVT and RVT cells and
registers kept. The top was synthesized with the partition as a black box.

=========  =======  ======  ====================
Level      Cells    Flops   Blocks
=========  =======  ======  ====================
ctu_part   29,569   6,996   14 SRAM macros
ctu_top    65,868   34,367  8 partitions
=========  =======  ======  ====================

With eight partitions the design holds 8 x 29,569 + 65,868 = 302,420 cells
and 112 macros, against the planned 300,000 and 112. Seven partitions would
give 272,851 cells and 98 macros, and six 243,282. Eight is nearest on both
counts, so ``NUM_PARTITIONS`` stays at 8.

The partition came in below the requirement's estimate of 33,000, and the
top above its 35,000, as the plan expected from the spine's arbiter slots.

Partition by unit (cells / flops):

==============  =======  =====
Unit            Cells    Flops
==============  =======  =====
u_lookup        8,772    2,125
u_seq_check     6,198    1,239
u_park_store    2,917    723
u_in_queue      2,577    918
u_window        2,053    445
u_regs          1,990    677
u_ring_node     1,762    487
partition top   2,812    289
others          488      93
==============  =======  =====

Top by unit (cells / flops):

===================  =======  ======
Unit                 Cells    Flops
===================  =======  ======
ingress, 8           21,112   9,704
arbiters, 8          15,825   14,656
merge queues, 8      11,682   5,832
top level            11,780   207
lanes                3,400    3,300
ring node, registers 2,000    650
===================  =======  ======

The top's flops need at least 36 core chains and one ring chain of at most
1,000 flops, so ``SCAN_TOP_CHAINS`` was fixed at 40. The partition's 6,996
flops fill seven core chains of 964 and one ring chain of 249, which leaves
little room for more partition flops.

An earlier snapshot of the top RTL, before clock gates replaced the hold
multiplexers of the slot and pool registers, gave 112,944 cells, above what
the sign-off command fits on this machine at one level. The clock gates
saved about 27,000 multiplexer cells.
