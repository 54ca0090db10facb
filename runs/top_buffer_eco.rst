Buffer ECO at the top, every net routed again
=============================================

The top's eco stage repairs by cell swaps only. In the make signoff at
c96c208 (runs/closure_signoff.rst) that left hold at SS 7.7 ps short on three
endpoints behind scan_in[65], where the stage's own timing saw -14.7 ps and
no swap could help. A buffer ECO had been tried on the routed top before:
with the other wires kept, the detailed router ended with 720 M1 and M2
spacing violations, with 5 new cells as with 207, and one such run stopped
on DRT-1231 after 70 minutes.

Change
------

The partition's ECO (flow/eco.tcl) runs after the swaps: repair_design at a
slew margin of 15%, setup repair at 5 ps and hold repair at 5 ps, then
legalisation of the new cells alone. Afterwards every signal and clock net
loses its detailed wires and is routed again from its global-route guides.
The routed top keeps those guides in the database for 24,119 of its 24,147
nets, and the other 28 have no wires either. make gds-top TOP_ECO=buffers
selects this. The default stays with swaps alone, because no make signoff
has been run with it.

Run
---

The trial ran on a copy of the c96c208 build folder, so it started from the
same routed top as that run's sign-off, with FLOW_THREADS=4, on 2026-12-23
from 08:00 to 08:55 UTC beside other runs. The ECO added 25 cells (4 slew
buffers in 7 nets and 21 hold buffers, at most 13.9 um of displacement) and
routed all 24,144 nets again::

    [INFO RSZ-0038] Inserted 4 buffers in 7 nets.
    [INFO RSZ-0032] Inserted 21 hold buffers.
    eco: 25 cells new or changed, 0 removed, 24144 nets to route again
    [INFO DRT-0199]   Number of violations = 5550.
    [INFO DRT-0199]   Number of violations = 594.
    [INFO DRT-0199]   Number of violations = 233.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:28:59, elapsed time = 00:41:29, memory = 16082.79 (MB), peak = 18194.75 (MB)

The first iterations follow those of the top's own detailed route (5,398,
608, 244, 2 and 1 there). The sign-off command then judged the new layout on
its timing, routing and layout checks (signoff run --only), and make
flat-timing timed it with the four partitions.

Results
-------

.. list-table:: c96c208 top against the trial (sign-off figures, ps)
   :header-rows: 1

   * - Figure
     - c96c208 make signoff
     - Trial
   * - setup at SS
     - +45.0
     - +44.6
   * - hold at SS
     - -7.7 (scan_in[65], 3 endpoints)
     - +0.4 (in_desc[8] to op_ptr[8] of slice 0)
   * - hold at TT
     - +3.1
     - +9.3
   * - hold at FF
     - +1.0 (ret_out_rdata[30] to rsp_rdata[30])
     - +0.2 (ret_out_rdata[15] to rsp_rdata[15])
   * - port-register skew at SS
     - 78.9 (22 of 257 over 56.0)
     - 79.1 (22 of 257 over)
   * - flat timing, setup at SS / hold at SS / hold at FF
     - +17.8 / +3.5 / +1.0
     - +17.8 / +11.4 / +0.2
   * - flow's final timing, hold at SS / FF
     - -14.7 / +1.0
     - -6.9 / +0.2

The slack check passes in every mode at SS, TT and FF, and reports only that
nothing fails under the pending row pifo_top:slack any more. electrical (28 of
28), parasitics, routing (6 of 6), placement, grid and lvs pass. The clocks
check keeps the north port-register miss, which the ECO does not touch.

The drc check on the trial was still running when the session that ran it
ended, and its result was lost with that machine's build folder.
The ECO was started again on a copy of the build of release 1.0
(runs/release_1_0.rst), whose top is the same as at c96c208, beside that
run's sign-off. It made the same 25 cells both times. At 4 threads the
router's first iteration ended at the same 5,550 violations, and at 8 threads
it reached 60% of its first iteration. Both runs were stopped for want of
memory before the router finished, so no drc verdict exists for this ECO.

Not run on the trial: the whole make signoff, and with it gatesim, equiv, rtl
and structure on the new netlist, power, IR, the scan shift simulation and
the views. The hold margin at FF shrank from 1.0 to 0.2 ps on the return path
of the control region, whose wires were routed again. The pending rows
pifo_top:slack and top_buffer_eco stay until a make signoff with
TOP_ECO=buffers confirms these figures.
