Top bench: even load in pairs and two surviving mutants
=======================================================

The runs below were made on the RTL of commit 64aae6a with the top bench as
changed for this record, in the simulator and, where marked, also in the
bench built with Verilator. The plusargs are those of the bench list in
``designs/ctu_top.json``. Each mutant was applied to its own copy of
``rtl/`` outside the repository, in the one instance that the sign-off mutant
run names, and never to the RTL itself.

Even load in pairs (second review, R6)
--------------------------------------

R6 found that one spine slot per ingress and partition could not cover the
credit round trip. ``+test=even`` loads the partitions exactly evenly in the
pattern that needs two slots in a row. Every engine sends two arrivals of one
flow to a partition, then two to a flow in the next partition, and engine
``e`` starts at partition ``e``. The flows' keys are chosen by their hash, so
partition select ``(hash[31:16] * 8) >> 16`` gives the wanted partition.
Every engine offers an update in every cycle, and the reference model checks
every verdict and the counters.

============================================  =========  ==========  ======
Test                                          Simulator  Verilator   Target
============================================  =========  ==========  ======
``+test=even``                                4,000      4,000       3,980
``+test=workload`` (one update a visit)       4,000      4,000
``+test=reorder``, random visits              3,623      3,632
``+test=reorder``, one pair in five swapped   3,621      3,611
============================================  =========  ==========  ======

``+test=even`` took 39,996 updates in the 10,000-cycle window
(``FIGURE even_updates_per_1000_cycles 4000``) and passed its checks in both
simulators. The partitions are then the limit, at one update every two cycles
each, so the ingress pool covers the credit round trip in this pattern. The
``reorder`` figures differ between the two simulators, which run the same
bench and seed. The Verilator figures are those of the design review.

Mutant 94: pipeline idle without the window stage
-------------------------------------------------

Mutation: in ``rtl/ctu_part.sv`` line 436, ``!win_op.valid`` stuck at 1 in
``pipeline_idle`` of partition 0. A BIST start is refused while the partition
is busy, and with this mutant a start that arrives while an update sits in the
window stage (t+4) alone is taken.

The BIST case ``case_start_behind_update`` streams start writes every second
ring cycle and slips the ring clock between rounds. A trace of partition 0 on
the mutant showed that the writes of its twelve rounds met the update at -3,
-1, 0, 0, 2, 2, 4, 4, 5, 5, 6, 8, 9, 10, 12, 12, 13 and 14 cycles from its
read stage (t+1), and never at 3, which is the window stage (t+4).

``+test=bist_window`` aims every start. The ring clock is slipped so that the
write leaves the ring master half a core period after a chosen core edge, and
every write then meets partition 0 after the same number of core cycles. One
update from engine 0 waits in the input queue through each march. Its verdict
comes a fixed lead after the start that began that march, one lead for each
parity of the start's core edge, and the first two rounds measure both. A
search over six rounds finds the first offset, counted from the predicted
verdict, at which a start is taken. The next nine rounds sweep the offsets
below it, which put the start against the update from the cycle before its
admission to the first cycle after its verdict leaves the partition. Every
start that is taken carries a counter snapshot, which must already hold the
update's verdict, and no start below the first offset may be taken. The
stages in the table were read from a trace of partition 0 on the real RTL.

=======================  ==========================  ========  ========
Offset from the verdict  Stage of the update         Real RTL  Mutant
=======================  ==========================  ========  ========
-44                      input queue (t-1)           refused   refused
-43 to -40               admit to sequence (t..t+3)  refused   refused
-39                      window 2 (t+4)              refused   taken
-38                      write (t+5)                 refused   refused
-37                      verdict register (t+6)      refused   refused
-36                      gone                        taken     taken
=======================  ==========================  ========  ========

The mutant fails on the window-stage start, whose snapshot misses the
update's verdict:

.. code-block:: text

   BIST start -39 cycles from the verdict: taken
   MISMATCH at cycle 45174: BIST start taken 3 cycles before the first offset taken in the search
   MISMATCH: node 1 register 012: op 2 data 0000000d, expected 0000000e (mask ffffffff)
   BENCH FAIL: 2 mismatches

The real RTL passes (``BENCH PASS``), in both simulators.

Mutant 106: flush flag of drain-buffer entry 1
----------------------------------------------

Mutation: in ``rtl/ctu_park_store.sv`` line 170, the condition
``allocate[1]`` inverted where entry 1 of the drain buffer in partition 1
takes its flush flag (``entry_flush``). The expiry flag keeps its own
condition. The mutant's flag is loaded in every cycle in which entry 1 is
not allocated, and kept in the cycle in which it is.

Only the BIST flush scan sets a flush flag, and its reads are requested in
odd cycles only. A flush read into entry 1 therefore gets the flag of the
even cycle before it (0). The flag turns 1 again only if another flush read
follows in the next odd cycle. The BIST test parks three updates of one flow
in consecutive entries of partition 1, so the third read always mends the
flag of the second, and the mutant survives it.

``+test=bist_flush`` parks exactly two updates in every partition, in entries
one apart (even partitions) or two apart (odd), with nothing else parked. On
the mutant the second flush in partition 1 goes into entry 1 while entry 0 is
still held, and no flush follows. A trace of the drain buffer shows entry 1
taken with its flag at 0:

.. code-block:: text

   cycle 1080  request flush   allocate 010  busy 001  flush flags x01
   cycle 1083  take 010        busy 010      ready 010  flush flags x01

The flushed update then re-enters as a drained update, not as a flush. Its
verdict is still retry, with the flow's state and the drained bit set, and
the bench passes on both the mutant and the real RTL. We found no case in
which the two kinds part at the ports:

- a parked update keeps its own bit in the flow's bitmap while its entry is
  occupied, so as a drained update it is neither in order, stale nor
  parkable, and it gets retry;
- its key is valid and matches in its way, so it cannot miss;
- outcome, state, drained bit, signature and counters are those of the
  flush;
- the march and the sweep that follow overwrite every macro, so no state
  written by the op survives the BIST.

Mutant 106 is therefore equivalent at the top's ports. As a check on the
reading of the mutation, a variant that also inverts the condition for the
expiry flag was run, and ``+test=directed`` already kills that one (an expiry
answered retry in place of no flow, 4 mismatches).

A white-box check was written next: the bench held every drain-buffer
entry of every partition, through hierarchical references into the parked
stores, to the rule that an entry keeps the kind of read that allocated it
until it is taken. On the mutant it failed ``+test=bist_flush`` (three
mismatches from cycle 1080, partition 1, entry 1, flush flag 0 where the
allocation was a flush) and ``+test=bist``, and the real RTL passed all
twelve runs in the simulator and in the bench built with Verilator. The
sign-off's design check refuses a bench that reaches inside the design
(``bench/inside``: seven places in ``tb/ctu_top_tb.sv``), so the check was
taken out again, and the bench as committed does not kill mutant 106. The
mutant stays a survivor, listed as equivalent at the top's ports for the
reasons above.

Not run
-------

- The mutants were run only on the RTL copies, not with the sign-off mutant
  run. Mutant 106 ran every run of the list in the simulator, and only
  ``+test=bist_flush`` in Verilator.
- ``+test=even`` was not run on a netlist.
