Placement after pipelining the partition datapath
=================================================

The first placement (first_placement.rst) missed the -56 ps target by 266 ps
in the partition and 151 ps in the top, both on logic depth. The RTL was
changed at the causes and both levels were placed again from a clean build
folder with the same flow (make FLOW_OUT=build/flow_r2 FLOW_THREADS=6
place-partition place-top).

Changes in the partition: each of the sixteen row compares now runs in the
cycle that its data arrives (against the head and next in phase 1, against
the stored row on the macro outputs in phase 2) and is registered, so the
merge into the sublist store's write data only selects. The prefetch loads
next straight from the macro outputs, which removes the mux in front of next.
The head/next pick and the insert controls are registered one copy per entry.
The free-row search runs in groups of eight. Head and next splits moved their
spill write to phase 2. In the slice, the dequeue claim counter and the port
counters count registered handshakes, and the 32-bit counters use a
carry-select incrementer.

.. code-block:: text

   summary func setup_wns 0.8 setup_tns 0.0 hold_wns 40.3       (pifo_partition)
   summary capture setup_wns 0.8 setup_tns 0.0 hold_wns 40.3
   summary func setup_wns 54.3 setup_tns 0.0 hold_wns -58.9      (pifo_top)

The worst placed partition path is now the phase-0 input path from ins_rank
through the minima compare into the registered compare results, not the
datapath. The sublist store's write data has more than 100 ps of slack.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Flops
     - Utilization placed
     - WNS func before / after (ps)
     - TNS func after (ps)
   * - pifo_partition
     - 27,809 / 27,673
     - 2,902 / 3,212
     - 56.6% / 56.0%
     - -321.7 / +0.8
     - 0
   * - pifo_top (own logic)
     - 16,135 / 16,823
     - 3,372 / 3,428
     - 44.7% / 44.7%
     - -206.6 / +54.3
     - 0

Placed cells, taps and fill aside, are 28,207 in a partition and 18,205 in
the top, 131,033 for the block.

The top was placed with the partition abstract made from this placed
partition (commit f4730b4 flow). Its hold figure is unchanged: the axi_clk
source latency window on same-clock paths, left to hold repair after the
clock tree. The placed cells are RVT and LVT only (partition 80% RVT, top 76%
RVT), so the SLVT share is 0%. With make gated-share, 93.5% of the top's own
flops sit behind a register-group gate, and 82.3% of a partition's (the
per-entry select copies and the minima compare registers run without an
enable for timing); every partition flop is behind its root gate, so 98.6% of
the block's flops are gated.

Both benches (make unit, make sim) pass on the changed RTL, and the behaviour
at the ports is unchanged. Not run here: global routing, clock tree, hold
repair, the FF corner.
