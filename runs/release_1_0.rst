Release 1.0: make signoff at 5a84482
====================================

Release 1.0 is the make signoff of commit 5a84482 (tag v1.0) in a clean clone
with an empty build folder, on 2026-12-23 from 10:04 to 14:26 UTC. make views,
make views-check, make hold-classes and make ir-maps power-record then ran on
the same build folder. The commit differs from c96c208 in documents, in the
pending list and in an ECO option that is off by default (TOP_ECO=buffers,
runs/top_buffer_eco.rst), so the RTL, constraints and default flow are those
of the run at c96c208 (runs/closure_signoff.rst).

The run took 4 hours 22 minutes against 2 hours 43 at c96c208, because a
second top ECO beside it, on a copy of its build folder, shared the cores
until it was stopped twice for want of memory (at 13:37 and 14:07 UTC). That
ECO was not repeated, and its result is not part of this release.

Verdicts
--------

::

    flow to GDS, pifo_partition: PASS
    flow to GDS, pifo_top: PASS
    signoff pifo_partition: SIGNOFF PASS pifo_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff pifo_top: SIGNOFF OPEN pifo_top (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
    scan-shift: PASS
    four-state: PASS
    flat-timing: PASS
    clock-metrics: PASS
    design-metrics: PASS
    power: PASS
    ir: PASS
    gated-share-final: PASS

The top stays open on the two rows of signoff/pending that name it::

    fail hold/func/SS: -0.007728 ns (at least 0), scan_in[65] to gen_port[0].u_slice.u_rank_alu.one_scaled[0][9]$_DFF_P_/SI; 3 of 7604 endpoints miss, by 0.02036 ns in all
    fail port_skew/func/SS/core_clk: 0.078906 ns (at most 0.055995), deq_ptr[14]$_DFF_P_/CLK at 0.6972, mean 0.6183; 22 of 257 port registers over

The whole summary, with flat timing, clock metrics, cell counts and hold
buffer classes, is in runs/make_signoff_summary_5a84482.txt, and the two
sign-off logs in runs/pifo_partition_signoff_5a84482.txt and
runs/pifo_top_signoff_5a84482.txt.

Repeatability
-------------

Every figure of the run is that of the run at c96c208. The signoff command's
figures in runs/signoff.csv came out byte for byte as committed, the power and
IR record differs only in line breaks, the four IR maps are the same files,
and the flat-timing, clock-metrics, design-metrics and hold-classes tables are
the same line for line. The partition's flow ended at the same hold slack of 9.8 ps in
its own final report.

.. list-table:: Release 1.0 against c96c208
   :header-rows: 1

   * - Figure
     - c96c208
     - Release 1.0
   * - partition setup / hold (sign-off)
     - +10.9 ps SS / +9.8 ps FF
     - +10.9 ps SS / +9.8 ps FF
   * - top setup / hold at SS, TT, FF (sign-off)
     - +45.0 / -7.7, +3.1, +1.0 ps
     - +45.0 / -7.7, +3.1, +1.0 ps
   * - port-register skew at SS (top)
     - 78.9 ps, 22 of 257 over
     - 78.9 ps, 22 of 257 over
   * - flat timing, setup SS / hold SS / hold FF
     - +17.8 / +3.5 / +1.0 ps
     - +17.8 / +3.5 / +1.0 ps
   * - placed cells
     - 131,324
     - 131,324
   * - top hold buffers
     - 4,642
     - 4,642
   * - standard-cell power, idle / one port / full load
     - 3.43 / 9.71 / 28.78 mW
     - 3.43 / 9.71 / 28.78 mW
   * - top model against flat timing, worst of 36 arcs
     - 2.36 ps
     - 2.36 ps

Views
-----

make views wrote the 26 views below into build/views from 14:29 to 14:33 UTC,
and make views-check passed (``CHECK views-check PASS (tolerance 5 ps, load
10 fF)``), with 36 arcs of port 0 within 2.36 ps of flat timing at SS, TT and
FF. The GDS of the top holds the four partitions (``pifo_top: 4 copies of
pifo_partition, 0 errors``).

.. list-table:: Views of release 1.0
   :header-rows: 1

   * - View
     - pifo_partition
     - pifo_top
   * - GDS
     - pifo_partition.gds
     - pifo_top.gds, partitions merged
   * - LEF abstract
     - pifo_partition.lef
     - pifo_top.lef
   * - Liberty, SS, TT and FF
     - pifo_partition_{ss,tt,ff}.lib
     - pifo_top_{ss,tt,ff}.lib
   * - netlist as timed, as traced for LVS
     - pifo_partition.v, pifo_partition_lvs.v
     - pifo_top.v, pifo_top_lvs.v
   * - SPEF, SS, TT and FF
     - pifo_partition_{ss,tt,ff}.spef
     - pifo_top_{ss,tt,ff}.spef
   * - SDC, func, shift and capture
     - pifo_partition_{func,shift,capture}.sdc
     - pifo_top_{func,shift,capture}.sdc

Not run
-------

make route-recheck, which stays outside make signoff, was not run on this
build. Its last figures are those of the c96c208 layouts, which this run
repeats (runs/route_recheck.rst).
