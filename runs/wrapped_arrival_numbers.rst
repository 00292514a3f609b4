Release 1.4: overtaking updates where arrival numbers wrap
==========================================================

A fault of the sequence check in release 1.3 (design review F8), mended in
commit f64ef3a.

Cause and fix
-------------

The miss rule read arrival 0 as a key's first update, answered no flow at
once, and arrivals 1 to 63 as updates that overtook a SYN at 0, which made
a provisional flow at ``N = 0``. Arrival numbers go on across the
connections of a key and are compared modulo 2^15, so both readings hold
only for a key's first connection. On the partition extra bench's new
``+test=wrap`` (TIMEOUT 256), K's first connection closed at 32766 and
another key took its way. The new connection's SYN-ACK at 0 came 110 cycles
ahead of its SYN at 32767: release 1.3 answered it no flow, and 1 to 3
parked behind it and expired with retry. With the first connection closed at
32764, a data segment at 1 ahead of the SYN at 32765 got ``N = 0``, the SYN
passed it, and its expiry answered it retry.

A miss that is not a SYN with ACK clear now makes the provisional flow at
every arrival number, with ``N = (a - 63) mod 2^15``, and the row that
starts an empty provisional flow again sets ``N`` the same way. The two
cases now give 32767 created, 0 applied and drained in SYN_RECV, 1 to 3
applied in ESTABLISHED, and 32765 to 0 applied with 1 drained behind 0, no
retry. A miss at 0 on a fresh key without SYN now parks and is answered by
its expiry (no flow, drained), or drains behind a SYN at 32705 to 32767.

A second update that overtakes the SYN gets retry when it is 64 or more
ahead of the first one's ``N``, as it did on a reused key from release 1.3
on. Arrivals 1 and 2 ahead of a SYN at 0 now park only when 2 comes first.

========================================  ==================  ==================
Bench run                                 Release 1.3 RTL     Now
========================================  ==================  ==================
partition ``+test=wrap``                  17 mismatches       pass
top ``+test=wrap`` (eight partitions)     64 mismatches       pass
========================================  ==================  ==================

The release 1.3 runs used the new benches and reference model on the RTL
of commit a93d85d. With the new reference model, that RTL also fails the
changed rows of the partition extra bench's strand case (10 mismatches) and
of the top extra bench's cases case (24). Every other extra bench run
passes on it. Bench rows changed only where the rule changes the outcome.
They are named in commit 2bb7d3a.

The protocol model takes the same rule and finds no error in 1,816,569
states, as before. Its arrival numbers stay below the modulus, so it could
not have shown this fault.

The layout
----------

The RTL change added no register (7,006 in the partition at synthesis).
Both levels were laid out again from synthesis (8 threads, 39 minutes in
all, the top's slew, closing and hold stages included). The top's closing
stage swapped 346 cells to SLVT (setup -2.5 to +10.0 ps on its own
extraction). Its hold stage found -3.6 ps on the flow's constraints and put
in 390 buffers there and 12 on shift mode's.

``make signoff`` on commit 2ea43eb (about 175 minutes) ended SIGN-OFF
TARGET FAIL. The partition is SIGNOFF PASS, both BIST-mode runs pass, and
so do flat timing and every own check but the top's gate. The top fails
two things:

* The sign-off's clocks check, at SS only. 17 of the top's 2,016 registers
  on port paths see the core clock more than 42 ps from the mean of them
  all. The worst is ``g_merge[0].u_merge_queue.vrd_data[33]``, at 930.5 ps
  against a mean of 977.8 ps (47.3 ps). It is 40.9 ps at TT and 37.2 ps at
  FF. The register hangs on leaf buffer ``clkbuf_leaf_286``, which the
  tree shares with the merge queue's pointers and ``g_merge[4]``'s clock
  gates. The layout of release 1.3 passed this check, and the flow has no
  step that holds the port registers' skew. This layout was not mended.
* The project's gate on the top's final timing reports, which time the
  router's extraction: -0.8 ps of setup at SS (``g_ingress[2]``'s
  ``input_data[76]`` to ``lane_payload[110]``) and -1.4 ps of hold at FF in
  shift (``eng2_upd_data[141]`` into its ingress register). On the
  sign-off's extraction the top has +9.8 ps of setup and +3.0 ps of hold,
  and the hold stage left no pin under its 8 ps margin there.

::

    FAIL  clocks       19 of 21 items passed, 8870 s
            fail port_skew/func/SS/core_clk: 0.047342 ns (at most 0.042), g_merge[0].u_merge_queue.vrd_data[33]$_DFF_P_/CLK at 0.9305, mean 0.9778; 17 of 2016 port registers over
    FAIL     ctu_top:slack:setup/func/SS                        WNS -0.8 ps, TNS -0.8 ps
    FAIL     ctu_top:slack:hold/shift/FF                        WNS -1.4 ps

========================================  ==================  ==================
Figure                                    Release 1.3         Now (2ea43eb)
========================================  ==================  ==================
partition registers at synthesis          7,006               7,006
partition setup at SS, sign-off           +42.9 ps            +52.9 ps
partition hold at FF, sign-off            +7.2 ps             +9.7 ps
top setup at SS, sign-off                 +11.3 ps            +9.8 ps
top hold at SS and FF, sign-off           +22.9, +8.0 ps      +13.3, +3.0 ps
top port-register skew at SS              within 42 ps        47.3 ps (fails)
top hold stage buffers                    239                 402
SLVT share, partition and top             12.73%, 7.83%       12.82%, 13.43%
flat setup at SS, func                    +11.1 ps            +7.9 ps
flat hold at FF                           +7.2 ps             +8.0 ps
top power, func workload                  220.5 mW            217.5 mW
top IR drop, VDD and VSS                  0.90%, 0.99%        0.82%, 0.91%
top mutants, all and control              27/30, 18/20        30/30, 19/20
========================================  ==================  ==================

Port register clocks and margins
--------------------------------

The flow has no step that holds the port registers' skew, and the tree
left ``clkbuf_leaf_286`` and its neighbours early. The slew stage now finds
the top's registers on engine port paths, scan and reset ports left out
(2,016, the sign-off's count), and gives each leaf net whose port registers
arrive more than 22 ps ahead of their mean one clock buffer in front of
their clock pins (``flow/port_clocks.tcl``, commit eb2145f). It times
without derates and read ``vrd_data[33]``'s leaf at 34.4 ps where the
sign-off read 47.3 ps, hence the lower limit. It moved 271 registers with
23 buffers, each leaf from 22 to 34 ps ahead to between 11 ps late and
3 ps ahead.

The delayed registers are mostly ingress registers behind engine inputs,
whose hold then shrinks. With the hold stage at 8 ps the gate read -0.5 ps
on ``eng2_upd_data[105]`` in shift at FF, and with the closing stage at
10 ps it read -0.2 ps of setup at SS on the router's extraction. The
closing margin is now 14 ps (1,159 SLVT swaps) and the hold margin 11 ps
(2,230 buffers on the flow's constraints and 58 on shift mode's).

======================================  ===================  ====================
Figure, top                             Layout of 2ea43eb    Layout of eb2145f
======================================  ===================  ====================
gate, setup at SS (router extraction)   -0.8 ps              +0.3 ps
gate, hold at FF in shift               -1.4 ps              0.0 ps
sign-off setup at SS                    +9.8 ps              +14.8 ps
sign-off hold at FF, shift              +3.0 ps              +2.8 ps
port-register skew at SS, sign-off      47.3 ps (fails)      40.9 ps
port-register skew at SS, own reading   not run              37.3 ps
hold stage buffers                      402                  2,288
SLVT share                              13.43%               15.18%
flat setup at SS, hold at FF            +7.9, +8.0 ps        +15.2, +9.0 ps
top power, func workload                217.5 mW             217.7 mW
======================================  ===================  ====================

The own reading loads the final database with the sign-off run's SS
parasitics and the func view constraints, and takes each port register's
late arrival against their mean (``flow/port_clocks.tcl``'s selection, a
script outside the repository). It was not run on the layout of 2ea43eb.
On the layout of eb2145f it read 37.3 ps where the sign-off read 40.9 ps
(below), so it reads 3.6 ps low there.

Sign-off of release 1.4
-----------------------

``make signoff`` on commit 01dba3c (``SIGNOFF_JOBS=10``, 153 minutes), on
the partition of 2ea43eb and the top laid out with the flow of eb2145f,
ended SIGN-OFF TARGET PASS. Both levels are SIGNOFF PASS, both
BIST-mode runs pass, and so do flat timing and every own check, the top's
gate included. The top's run took 134 minutes.

::

    PASS  clocks       21 of 21 items passed, 7867 s
            port_skew/func/SS/core_clk: 0.040866 ns (at most 0.042), g_ingress[0].u_ingress.input_data[147]$_DFF_P_/CLK at 0.9371, mean 0.9779; 0 of 2016 port registers over
    SIGNOFF PASS ctu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGN-OFF TARGET PASS

The port-register skew passes by 1.1 ps at SS (36.0 ps at TT, 33.6 ps at
FF). The worst register is now ``g_ingress[0]``'s ``input_data[147]``,
40.8 ps early. Why the slew stage left its leaf as it was has not been
traced. The margin is thin, and a later layout can fail the check again.

========================================  ==================  ==================
Figure, release 1.4 (commit 01dba3c)      Partition           Top
========================================  ==================  ==================
setup at SS, sign-off                     +52.9 ps            +14.8 ps
hold at SS, FF (worst mode), sign-off     +24.4, +9.7 ps      +21.7, +2.8 ps
flat setup at SS, hold at FF              n/a                 +15.2, +9.0 ps
partitions' arrivals from the top's       n/a                 -11.1 to +23.8 ps
power, func workload                      21.20 mW            217.7 mW
IR drop VDD, VSS (func)                   0.54%, 0.56%        0.82%, 0.94%
power and IR drop, BIST                   47.4 mW, 0.56%      402.3 mW, 1.41%
mutants, all and control                  30/30, 20/20        30/30, 19/20
lines, branches                           100%, 99.7%         100%, 99.5%
SLVT share                                12.82%              15.18%
reset ports, worst at SS                  n/a                 1,734.3 ps
========================================  ==================  ==================

The top's mutant survivor is the parking store's allocate inverted where
entry 1 takes its flush flag, as in release 1.3. Not run: the fresh-clone
rebuild. ``signoff run --release`` at the top, run after the release on
commit 250264a, passed (``runs/signoff_release_top.txt``). The partition's
``--release`` run on commit 0467dd8, whose partition inputs are those of
2ea43eb and of this release, passed (``runs/signoff_release.txt``).

No ECO patch or metal change was made for this mend, so no such script
stands outside the flow. The layout is the flow's own output from
synthesis (partition) and from the top's slew stage on.
