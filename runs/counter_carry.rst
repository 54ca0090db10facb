Counters past bit 24
====================

Commit 3cdbf1f (the RTL frozen at ae3c7d7), make counters and make
increment-proof, run twice: on the RTL as committed, and on a scratch copy
whose rtl/wide_increment.sv line 9 reads
``localparam int GROUPS = (WIDTH - GROUP - 1) / GROUP;`` in place of
``(WIDTH + GROUP - 1) / GROUP``. With that fault the incrementer builds six
groups of four bits, so bits 24 to 31 of its output are never driven. The
fault passes the sign-off bench and every other test of make ci, because no
bench run accepts more than a few thousand descriptors a port.

Counter bench
-------------

Verilator 5.046, one thread, both runs side by side on this machine.

.. list-table::
   :header-rows: 1

   * - RTL
     - core_clk cycles
     - Wall time
     - Verdict
   * - as committed
     - 50,348,688
     - 1,502 s
     - BENCH PASS
   * - with the fault
     - 50,348,688
     - 1,433 s
     - BENCH FAIL after 8 errors

Excerpt of the run on the RTL as committed (build/counters/counters.log)::

    ports enabled at cycle 2168, 16781312 transfers each way per port
    cycle 12587167: inserted 4194999 4195000 4195000 4194999
    cycle 25169167: inserted 8388999 8389000 8389000 8388999
    cycle 37751167: inserted 12582999 12583000 12583000 12582999
    cycle 50336167: inserted 16777999 16778000 16778000 16777999
    port 0 INSERTED        1001000
    port 0 DEQUEUED        1001000
    port 0 OCCUPANCY       0
    port 0 ECC_CORRECTED   0
    port 0 ECC_UNCORRECTED 0
    ...
    port 3 INSERTED        1001000
    port 3 DEQUEUED        1001000
    50348688 core_clk cycles
    BENCH PASS

Excerpt of the run with the fault::

    port 0 DEQUEUED        1000
    ERROR at cycle 50348304: port 0 DEQUEUED reads 00001000, expected 01001000
    ...
    port 3 INSERTED        1000
    ERROR at cycle 50348592: port 3 INSERTED reads 00001000, expected 01001000
    port 3 DEQUEUED        1000
    ERROR at cycle 50348616: port 3 DEQUEUED reads 00001000, expected 01001000
    50348688 core_clk cycles
    BENCH FAIL after 8 errors

Every port returned all 16,781,312 pointers in the order of acceptance,
three cycles after each request, in both runs. The fault shows only in the
register reads: INSERTED and DEQUEUED wrap at 2^24 and read 0x00001000 at
every port.

Incrementer proof
-----------------

Yosys 0.69 with read_slang, ``miter -equiv`` of wide_increment against
``value + 1'b1`` and ``sat -verify -prove-asserts`` (build/proof/increment.log).

- As committed: ``SAT proof finished - no model found: SUCCESS!``
- With the fault: ``SAT proof finished - model found: FAIL!``, counterexample
  ``in_value 80a27200``; make increment-proof exits with an error.

What these checks do not reach
------------------------------

- No simulation reaches the wrap at 2^32 (about 12.9 billion core_clk cycles
  at one transfer a slot); the proof covers it for the incrementer, and the
  register reads of the sign-off bench cover the counters' low bits.
- ECC_CORRECTED and ECC_UNCORRECTED count one per error injected over AXI, so
  no run takes them past their low bits; the proof covers their incrementer,
  which is the same module.
- Neither check runs on a netlist. The gate-level runs of sign-off repeat the
  sign-off bench alone.

Continuous integration
----------------------

.ci/run with an empty HOME on a clean clone of 3cdbf1f passed (rc 0) in
1,630 s. The counter bench took 1,517 s of it beside the other groups, and
read 0x01001000 in INSERTED and DEQUEUED at every port as above.
