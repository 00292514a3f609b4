Partition bench: macro enables
==============================

The partition's last sign-off mutant run kept one mutant that the benches
did not catch, number 19 in its ``mutants.csv``::

  19,all,set aside,,"rtl/ctu_park_store.sv:108: u_park_store.read_valid stuck
  at 1 in 'read_valid || write_park', in the logic of u_park_store.park_ce"

With ``read_valid`` stuck at 1, ``park_ce`` is held high, so both
parked-store macros are enabled and clocked in every cycle. No output
changes, because the drain buffer captures only the word read in the even
cycle after a drain, probe or flush request, and sign-off set the mutant
aside as changing only a RAM's pins while idle. It does break the rule that
each macro's clock is gated to its access cycles in ``func`` (design review,
D9), on which the grid and IR figures rest.

Check
-----

The interface specification now states, in its section Macro enables, which
macros each operation enables in which cycle, and the totals that follow
from them. The partition bench judges every cycle from the end of a core
reset on:

* an even cycle reads all twelve way macros or none, and both parked-store
  macros or neither, and writes nothing;
* an odd cycle writes only: the state and bitmap of at most one way, its key
  only with them, and both parked-store macros only with a way;
* the clearing sweep writes all four keys for exactly 256 cycles with no
  other macro on, and a march enables all fourteen for exactly 2,560 cycles
  with 1,280 writes;
* no macro is clocked with its enable low.

At each counter check, with nothing parked, it compares every macro's
enabled cycles with the totals of the specification, taking the updates
taken at the port, the evictions and BIST starts that it made, and the
``PARKED`` and ``EXPIRED`` counters. A mismatch is an ``$error``.

The counts are taken at the macro models, which keep an access record for
each instance (path, enabled edges, and whether the last edge read or
wrote). A first version bound a probe module into the models from the bench
file, and ``signoff run signoff/ctu_part.toml --only design,bench`` refused
it::

  FAIL  design       13 of 14 items passed, 15 s
          fail bench/inside: 2 places where the bench reaches inside the design:
          tb/ctu_part_tb.sv:160 bind fakeram_256x128, tb/ctu_part_tb.sv:161 bind fakeram_256x64
  PASS  bench        13 of 13 items passed, 70 s

Hierarchical references into ``dut`` would be refused in the same way, and
would not resolve in the flattened netlists that the gate-level runs use. The
bench now reads the models' record through their packages
(``fakeram_256x128_access_pkg``, ``fakeram_256x64_access_pkg``), which
``--only design`` passes (14 of 14 items). The runs below used model copies
that hold this record, and the top bench's ``+test=workload`` run passed in
the simulator with them too. The partition bench does not build without it.

Runs
----

The mutant was made on a copy of ``rtl/`` from commit c5b5d9b::

  cp -r rtl /var/cache/ctu_tb_part/mutant
  sed -i '108s/assign park_ce   = read_valid || write_park;/assign park_ce   = 1'"'"'b1 || write_park;/' \
    /var/cache/ctu_tb_part/mutant/ctu_park_store.sv

Each of the nine plusarg entries of ``designs/ctu_part.json`` was run on the
real RTL and on the mutant, in the simulator (file list of the design and
its bench, the macro models and the kit's clock-gate cell, ``+period_ns=0.84``)
and in Verilator, with the options of the sign-off bench build and a latch
model of the clock-gate cell::

  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module ctu_part_tb --x-initial unique --x-assign unique models.sv RTL... \
    tb/ctu_ref_pkg.sv tb/ctu_ring_master.sv tb/ctu_tb_clocks.sv tb/ctu_tb_traffic.sv tb/ctu_part_tb.sv
  obj/bench +verilator+seed+1 +test=basic +period_ns=0.84

.. list-table::
   :header-rows: 1
   :widths: 28 18 34

   * - Run
     - Real RTL
     - Mutant (parked-store enables, expected and seen)
   * - ``+test=basic``
     - BENCH PASS
     - BENCH FAIL, 2 and 1,820
   * - ``+test=random +seed=1``
     - BENCH PASS
     - BENCH FAIL, 812 and 8,451
   * - ``+test=window``
     - BENCH PASS
     - BENCH FAIL, 0 and 3,415
   * - ``+test=credits``
     - BENCH PASS
     - BENCH FAIL, 40 and 3,076
   * - ``+test=table``
     - BENCH PASS
     - BENCH FAIL, 30 and 7,856
   * - ``+test=ring``
     - BENCH PASS
     - BENCH FAIL, 378 and 2,838
   * - ``+test=resets``
     - BENCH PASS
     - BENCH FAIL, 0 and 760
   * - ``+test=bist``
     - BENCH PASS
     - BENCH FAIL, 5,268 and 8,196
   * - ``+test=bist +stuck_path=*u_state_ram2* +stuck_bit=77 +stuck_value=1``
     - BENCH PASS
     - BENCH FAIL (cycle checks, no totals in this run)

The figures are the simulator's. Verilator gave the same verdicts in all
eighteen runs, and the same counts in basic, window and credits. The other
runs differ with the simulators' random numbers. On
the mutant it stops at the first ``$error``, in the first cycle of the
clearing sweep. The Verilator build of the mutant had the bench without its
last change, which sets two of the monitor's variables in the bench's
initial block. The mutant's basic run in the simulator::

  ERROR: tb/ctu_part_tb.sv:294: macro enables at cycle 1 after reset: macro 12 on during the clearing sweep
  ERROR: tb/ctu_part_tb.sv:294: macro enables at cycle 1 after reset: macro 13 on during the clearing sweep
  macro enables: 113 way writes, 6 key writes, 1563 parked-store reads and 1 writes
  macro enables: 1 sweeps, 0 marches, 0 idle cycles, 2743 mismatches
  macro enabled cycles, keys, states, bitmaps, parked store: 379 375 374 374 226 123 118 118 226 123 118 118 1820 1820
  ERROR: tb/ctu_part_tb.sv:294: macro enables at cycle 1820 after reset: parked-store macro 12 enabled in 1820 cycles, expected 2
  BENCH FAIL: 13 mismatches

and on the real RTL::

  macro enables: 118 admissions (116 updates taken, 1 parked, 0 expired, 1 evictions)
  macro enables: 113 way writes, 6 key writes, 1 parked-store reads and 1 writes
  macro enables: 1 sweeps, 0 marches, 1332 idle cycles, 0 mismatches
  macro enabled cycles, keys, states, bitmaps, parked store: 379 375 374 374 226 123 118 118 226 123 118 118 2 2
  BENCH PASS

The real RTL's ``+test=bist`` run saw two marches and three sweeps, and each
parked-store macro enabled in 5,268 cycles, 2 x 74 parked updates plus
2 x 2,560.

Not run
-------

* ``signoff run --only bench``, gate-level runs, coverage and the mutant
  check with the models that hold the access record, since those models are
  not in ``tb/models`` yet.
* The key writes made while ``core_rst_n`` is held low are stated in the
  specification but not counted, because the bench starts counting when
  the reset ends.
* An expiry probe whose entry is drained in the cycle after its admission
  costs an admission that the totals do not count. No run met that case, and
  the bench would report it as a mismatch.
