make signoff at 224784c
=======================

This run is the make signoff of commit 224784c in a clean clone with an empty
build folder, on a newly installed machine of this kind (15 cores, 47 GB, no
swap), on 2026-12-24 from 02:43 to 09:23 UTC. It differs from release 1.0
(5a84482) in three things: the hand-off views' SDC is written per level, mode
and corner as plain numbers (runs/views_sdc.rst), make signoff runs ir only
after the top's sign-off (runs/signoff_memory.rst), and the top's ECO stage
runs the buffer ECO after the swaps and routes every net again
(TOP_ECO=buffers, runs/top_buffer_eco.rst), since release 1.0 missed hold at
SS by 7.7 ps behind scan_in[65] where no swap could help. The RTL, the
constraints and every other stage are those of release 1.0. Two trials ran
beside it at 4 threads each (runs/north_ports.rst, runs/top_clock_columns.rst),
so its times are longer than the machine needs.

This run is not a release. The top's slack now passes in every mode and
corner, but the pending row pifo_top:slack, which described the old miss, was
still in signoff/pending, and the sign-off command fails a row under which
nothing fails. The row has been removed since.

Verdicts
--------

::

    flow to GDS, pifo_partition: PASS
    flow to GDS, pifo_top: PASS
    signoff pifo_partition: SIGNOFF PASS pifo_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff pifo_top: SIGNOFF FAIL pifo_top (not signed off): 27 passed; failed: slack; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    scan-shift: PASS
    four-state: PASS
    flat-timing: PASS
    clock-metrics: PASS
    design-metrics: PASS
    power: PASS
    gated-share-final: PASS
    ir: PASS

The slack check's only failure is the stale row, and the clocks check keeps
the north port-register miss::

    fail pending/*: nothing fails under the pending row pifo_top:slack: remove the row
    fail port_skew/func/SS/core_clk: 0.079141 ns (at most 0.055995), deq_ptr[1]$_DFF_P_/CLK at 0.6979, mean 0.6187; 22 of 257 port registers over
    fail port_skew/func/TT/core_clk: 0.05893 ns (at most 0.055995), deq_ptr[1]$_DFF_P_/CLK at 0.5311, mean 0.4722; 16 of 257 port registers over

The whole summary is in runs/make_signoff_summary_224784c.txt, and the two
sign-off logs in runs/pifo_partition_signoff_224784c.txt and
runs/pifo_top_signoff_224784c.txt.

Buffer ECO
----------

The top's ECO made the same 25 cells as the trial on the c96c208 build, and
the detailed router ended at 0 violations after routing every net again::

    [INFO DRT-0199]   Number of violations = 233.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:40:35, elapsed time = 00:40:56, memory = 17722.63 (MB), peak = 20093.45 (MB)

The sign-off command's drc check passed on that layout (3 of 3 items), as did
lvs, routing, grid and electrical. This is the drc verdict that the buffer
ECO lacked, and it is now the top's default.

.. list-table:: Release 1.0 against this run (sign-off figures unless named, ps)
   :header-rows: 1

   * - Figure
     - Release 1.0 (5a84482)
     - 224784c
   * - partition setup / hold
     - +10.9 SS / +9.8 FF
     - +10.9 SS / +9.8 FF
   * - top setup at SS
     - +45.0
     - +44.6
   * - top hold at SS / TT / FF
     - -7.7 / +3.1 / +1.0
     - +0.4 / +9.3 / +0.2
   * - port-register skew at SS / TT (top)
     - 78.9 (22 over) / 58.8 (16 over)
     - 79.1 (22 over) / 58.9 (16 over)
   * - flat timing, setup SS / hold SS / hold FF
     - +17.8 / +3.5 / +1.0
     - +17.8 / +11.4 / +0.2
   * - core_clk skew SS / FF, flat (make clock-metrics)
     - 188.7 / 83.6
     - 187.1 / 83.5
   * - core_clk insertion SS, mean / latest
     - 637.7 / 728.4
     - 637.6 / 727.7
   * - placed cells (make design-metrics)
     - 131,324
     - 131,349
   * - top hold buffers (make hold-classes)
     - 4,642
     - 4,663
   * - SLVT cells
     - 19
     - 21
   * - top power (sign-off)
     - 37.92 mW
     - 37.92 mW

Figures that the ECO does not touch repeat those of release 1.0: the
partition's sign-off figures in runs/signoff.csv are unchanged, and the
flow's clock-tree and global-route figures of both levels are the same line
for line. Hold at FF is thin at +0.2 ps, on the return path of the control
region (ret_out_rdata to rsp_rdata), whose wires were routed again.

Memory
------

make signoff wrote build/signoff/memory.txt. No step was stopped for memory.
The top's sign-off run peaked at 21.71 GB, with at most 30.36 GB of the
machine in use while it ran beside the own checks and the two trials.

.. list-table:: Peak memory of each step of make signoff (GB)
   :header-rows: 1

   * - Step
     - Beside
     - Peak
     - Machine in use at most
   * - flow, pifo_partition
     - two trials
     - 13.24
     - 24.37
   * - sign-off, pifo_partition
     - flow of pifo_top
     - 11.23
     - 22.78
   * - flow, pifo_top (buffer ECO included)
     - sign-off of pifo_partition
     - 19.56
     - 24.03
   * - sign-off, pifo_top
     - own checks, one at a time
     - 21.71
     - 30.36
   * - power
     - sign-off of pifo_top
     - 6.77
     - 30.36
   * - scan-shift
     - sign-off of pifo_top
     - 6.65
     - 21.83
   * - flat-timing, clock-metrics
     - sign-off of pifo_top
     - 4.65, 4.62
     - 28.39
   * - ir
     - nothing of make signoff
     - 27.31
     - 34.60

The machine's figures include the trials, so they are upper bounds for make
signoff alone. The largest sum that the schedule allows is the top's
sign-off with power beside it, about 28.5 GB or 61% of the machine, and ir
alone at 27.3 GB.

Not run
-------

make views wrote the views on the same build after the run (09:24 to
09:51 UTC). make views-check was still running when this record was written:
the first 15 of its 18 SDC views had passed, each port slack within 0.00 ps of
the flow's constraints (pifo_partition 212 ports, pifo_top 944 in func and
1,096 in shift). Its last three SDC views and the top model's comparison with
flat timing had not finished, so they are not judged here. make
route-recheck had finished the partition and not the top. In the partition
the router's check again reported 453 markers in its tiles, and none of them
stayed in a window of its own, as on the c96c208 layout. That result leaves
the tool's row as it was. The ir maps and
the power record were not drawn again, since the power and IR tables of make
power and make ir repeat those of runs/power_ir.rst figure for figure.
