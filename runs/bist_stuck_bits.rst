Memory BIST with a stuck bit
============================

Every partition runs March C- on its 14 macros when a ring write of
``PART_CTRL`` bit 0 starts it, and all partitions run together. Each reports
done (bit 2), fail (bit 3) and a 14-bit failing-macro mask (bits 17..4) in
``PART_STATUS``. The mask holds the key macros in bits 0 to 3, the state
macros in 4 to 7, the bitmap macros in 8 to 11 and the two parked-store
macros in 12 and 13.

BIST is accepted when a simulation with a stuck bit in one macro model
reports that partition and macro over the ring. The bench's SRAM models
(``tb/models/fakeram_256x128.sv`` and ``fakeram_256x64.sv``) take the fault
from plusargs:

====================  ==========================================  ==============
Plusarg               Meaning                                     Default
====================  ==========================================  ==============
``+stuck_path=P``     instance pattern, pieces split at ``*``     no fault
``+stuck_bit=N``      bit of the word                             0
``+stuck_value=V``    value the bit is stuck at                   0
``+stuck_addr=A``     word that holds the fault                   every word
====================  ==========================================  ==============

The top bench's ``+test=bist`` reads the partition and the macro from the
same ``+stuck_path``, starts BIST in all eight partitions with one burst of
ring writes, and reads the eight ``PART_STATUS`` registers in one burst until
every partition is done. The frame of the faulty partition must show done,
fail and exactly that macro's mask bit, and every other frame must show done
with no fail. A reply is matched to its request by node and address, so a
frame from the wrong node is not taken as the answer.

Runs
----

Both runs are in the bench's plusarg list in ``designs/ctu_top.json``. They
were run on the RTL of commit 64aae6a, with the bench as changed for this
record, in the simulator and in Verilator. The table gives the simulator's
``bist_cycles``. Verilator gave 3,108 for both runs, with the same
frames.

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 18

   * - Run
     - Fault
     - Ring frame of the faulty partition
     - ``FIGURE bist_cycles``
   * - park
     - ``+test=bist +stuck_path=*g_part[5]*u_park_ram1* +stuck_bit=9``:
       partition 5, parked-store macro 1 (256x128, upper half of the parked
       word), bit 9 of every word stuck at 0
     - ``68020002000c``: node 6 (partition 5), response to
       ``PART_STATUS``, data ``0002000c`` (done, fail, mask ``2000``, bit 13
       = parked-store macro 1)
     - 3,114
   * - bitmap
     - ``+test=bist +stuck_path=*g_part[2]*u_bitmap_ram3* +stuck_bit=40
       +stuck_value=1 +stuck_addr=77``: partition 2, bitmap macro of way 3
       (256x64), bit 40 of word 77 stuck at 1
     - ``38020000800c``: node 3 (partition 2), response to
       ``PART_STATUS``, data ``0000800c`` (done, fail, mask ``0800``, bit 11
       = bitmap macro 3)
     - 3,114

In both runs the seven other partitions answered ``00000004`` (done, no
fail), and the bench ended with ``BENCH PASS``. The models confirmed where
the fault sat:

.. code-block:: text

   ctu_top_tb.dut.g_part[5].u_part.u_park_store.u_park_ram1.u_sram.g_macro.u_macro: bit 9 stuck at 0
   ctu_top_tb.dut.g_part[2].u_part.u_lookup.u_bitmap_ram3.u_sram.g_macro.u_macro: bit 40 stuck at 1

``bist_cycles`` counts core cycles from the first start write to the status
burst that finds every partition done. It includes the ring's polling, so
the march itself is shorter (2,560 accesses a macro and a few cycles to start
and compare). Both figures are well inside the limit of 20,000 cycles.

Check of the check
------------------

The bitmap run with ``+stuck_addr=300``, a word that does not exist, injects
no fault while the bench still expects one. It fails as it should:

.. code-block:: text

   MISMATCH at cycle 3676: partition 2 BIST status 00000004, expected failing macros 0800
   BENCH FAIL: 1 mismatches

Not covered
-----------

- Faults in the key and state macros and in parked-store macro 0 were not
  run. They use the same collar and mask logic as the two runs above.
- The models inject only stuck-at faults. Coupling and address-decoder
  faults, which March C- also detects, were not modelled.
- Both runs are on the RTL. The bench was not run with a stuck bit on the
  netlist.
