make ci without the counter bench
=================================

At 3cdbf1f make ci ran the counter bench beside its three groups, and .ci/run
took 1,630 s, 1,517 s of it the counter bench (runs/counter_carry.rst),
against the 20 minutes at which CI aims. Commit a17457b takes the bench out of
make ci and into make signoff, where it runs beside the partition's flow.
make ci now runs the incrementer proof first, then the three groups and the
early sign-off, as it did before 3cdbf1f. No check was removed, and no RTL,
constraint, flow script or sign-off setting changed.

Time of make ci
---------------

.ci/run on a clean clone of a17457b, with an empty HOME and nothing else
running on the machine (15 cores), on 2026-12-26::

    Sat Dec 26 18:12:00 UTC 2026
    SAT proof finished - no model found: SUCCESS!
    ...
    SIGNOFF PARTIAL pifo_top (not signed off): 3 passed; not applicable: lock, placement; not run: design, ...
    rc=0
    Sat Dec 26 18:24:21 UTC 2026
    elapsed 741 s

.. list-table::
   :header-rows: 1

   * - Commit
     - make ci
     - .ci/run
   * - 3cdbf1f
     - counter bench beside the three groups, then the early sign-off
     - 1,630 s, rc 0
   * - a17457b
     - incrementer proof, the three groups, then the early sign-off
     - 741 s, rc 0

The fault still fails CI
------------------------

On a scratch clone of a17457b whose rtl/wide_increment.sv line 9 reads
``localparam int GROUPS = (WIDTH - GROUP - 1) / GROUP;``, make ci stops at
its first step::

    ERROR: Called with -verify and proof did fail!
    SAT proof finished - model found: FAIL!
      \in_value       -2136837632  80a27200    10000000101000100111001000000000
    make: *** [checks/increment_proof.mk:10: increment-proof] Error 1

    real    0m0.093s

The counter bench catches the same fault (runs/counter_carry.rst), but it now
runs only in make signoff and by hand.

The counter bench in make signoff
---------------------------------

make signoff of a17457b began at 18:27 UTC in a clean clone whose build
folder was empty, with FLOW_THREADS=10, SIGNOFF_BESIDE_THREADS=4 and
SIGNOFF_THREADS=10. Its first step, the counter bench, ran beside the
partition's flow and passed (build/signoff/counters.log, own_checks.result
and memory.txt)::

    port 3 INSERTED        1001000
    port 3 DEQUEUED        1001000
    50348688 core_clk cycles
    BENCH PASS
    - Verilator: cpu 1707.313 s on 1 threads; allocated 8 MB
    counters: PASS
    memory counters peak_gb 1.19 at_s 26 machine_used_gb 12.83 samples 873

It took about 1,770 s with its build, and the partition's flow went on
beside it.
