ECO stage and top power mesh
============================

The routed sign-off left the partition 15.4 ps short of setup on six reset
paths and nine pins over the slew limit, and the top's bump-fed IR drop at
3.33% against its 2.0% share. Both levels were rerun from the frozen RTL
(a4293c1) with the flow of c675807.

ECO stage
---------

The earlier ECO attempt had extracted parasitics in the same session as the
repair, which drops the router's patches, and its detailed route stalled at
571,428 violations. The eco stage now extracts the routed database in a
session of its own, reads that SPEF at both corners, repairs slew, setup and
hold with margins, legalises only new and changed cells (every other cell is
locked) and destroys the wires of their nets before incremental global and
detailed routing. finish.tcl reads its result.

In-session timing on the routed partition matched sign-off within 0.5 ps
(setup -15.9 ps against -15.4 ps, the worst slew 324.15 ps against 324.1 ps).

.. list-table:: Partition, before and after the eco stage
   :header-rows: 1

   * - Figure
     - Before (routed_signoff.rst)
     - After
   * - setup at SS, flow / sign-off (ps)
     - -15.9 / -15.4
     - +10.0 / +10.4
   * - hold at FF, flow / sign-off (ps)
     - +8.3 / +8.3
     - +8.8 / +8.8
   * - slew misses (sign-off)
     - 9, up to 324.1 ps
     - 0
   * - cells changed
     -
     - 8 slew buffers in 4 nets, 3 VT swaps, 17 hold buffers
   * - detailed route of 54 nets
     -
     - 303 violations after the first pass, 0 after 32 minutes (7 threads)

``signoff run signoff/pifo_partition.toml --record`` then ended in
SIGNOFF PASS, 27 checks (runs/pifo_partition_signoff.txt). IR drop 0.135%
against 0.4%, power 6.45 mW on the workload.

Top power mesh
--------------

The drop run on the earlier top showed the worst nodes at the partitions'
supply pins, with the single 1.6 um M8 strap of each bump row and the
M9 straps 50 um apart carrying every bump's current. M8 and M9 are limited to
2 um in width, so only more straps help. Both layers became meshes of 1.8 um
straps (M8 pairs every 14.286 um, M9 pairs every 10 um), aligned so that each
bump sits on one strap of its net in each layer. The bump list moved from the
IR script, which had taken every M8 and M9 crossing as a bump, to
flow/bumps.py, which derives the 34 VDD and 36 VSS bumps from the 50 um grid
and checks each against the straps and against the feed points in the
sign-off configuration.

A trial on the earlier top's global-route database, with the grid rebuilt and
M8 pairs every 20 um, read 1.32% (VDD) and 1.43% (VSS) at full load, 1.65%
and 1.79% scaled to 1.25 x full load, against 3.02% and 3.33% before. The
worst nodes stayed at the partitions' supply pins.

Top
---

The top was rerun from the power grid with the partition's new views.

.. list-table:: Top stages (flow constraints, ps)
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - Hold WNS SS / FF
     - Other
   * - clock tree
     - -31.6
     - +9.9 / +6.1
     - 4,608 hold buffers; core_clk skew 171 ps at SS
   * - global route
     - -22.3
     - +4.1 / +2.6
     - 1,460 more hold buffers; overflow 0; core_clk skew 186 ps
   * - detailed route
     -
     -
     - 0 violations after 95 minutes (7 threads)
   * - routed, own extraction
     - -22.6
     - -0.9 / -12.2
     - the eco stage's first timing
   * - final, after the VT swap
     - -9.2
     - -0.9 / -12.2
     - 76 cells to LVT on 6 paths, none undone for hold

The eco stage then repaired 4 slew nets and inserted 207 hold buffers, but
its setup repair changed only 6 cells. The worst setup path shows why: from
sweep_flow[6] to u_tag_sweep.superseded it runs through 22 hold buffers
(about 630 ps) that the scan-input hold repair placed on wires that the
functional path shares. The stage's detailed route stopped after 70 minutes
with DRT-1231 (three flop pins without an access point, next to new hold
buffers), so no eco database was written.

For the sign-off run of this session the routed database was copied to
eco.odb by hand and the finish stage and a new VT swap ran on it. That layout
is not what the committed flow rebuilds: the eco stage now also routes again
the nets of every cell that abuts a changed one (61 more nets on the
partition in a trial up to detailed routing), and retries once with the nets
of any pin that still loses its access point. The retry has not yet run.

The VT swap (flow/vt_swap.tcl, after the finish stage, top only) moves every
RVT cell on a path with less than 10 ps of setup slack at SS to LVT, except
clock gates, and moves a cell back if a hold path through it then has less
than 8 ps. The remaining -9.2 ps path ends at a clock gate's enable
(partition deq_rank[0] through the rank comparator of the slice), whose cells
are already LVT.

Checks on these layouts
-----------------------

``signoff run signoff/pifo_top.toml -j 10`` on the top of this session had
not finished at landing. Up to then it had passed lock, size, structure
(with the reserved descriptor flags listed), design, equiv, bench (16 runs),
coverage, gatesim (24 runs, with assertions off until the first core reset),
mutants, rtl, placement, crossings (with the scan inputs listed as
static), drc, lvs, grid and power (block power from its own run, each partition at 6.452 mW). Its timing reports, written before the verdicts:

.. list-table:: Top sign-off timing (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func SS
     - -9.2
     - -2.2
   * - func FF
     - +256.5
     - -12.2
   * - func, capture and shift TT
     - +195.5 (shift +3,890)
     - -1.3

Slew at SS: 3 pins over 320 ps, the worst 348.7 ps.

The project's own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - make scan-shift
     - pass: 16 chains of 197 to 201 flops in the partition, 76 chains of 80
       to 327 in the top, no SRAM enable while shifting
   * - make four-state
     - pass: no unknown control output in 2,423 cycles
   * - make design-metrics
     - pass: 141,142 placed cells (4 x 28,967 + 25,274), SLVT 0%
   * - make gated-share-final
     - pass: 98.6% (16,053 of 16,276 flops)
   * - make power
     - pass: standard cells 3.63, 9.67 and 27.93 mW (13.0% and 34.6% of full
       load); block 5.17, 17.19 and 53.47 mW; only port 0's three macros
       enabled with port 0 active, none at idle
   * - make flat-timing
     - fail: hold -12.2 ps at FF in every mode; at SS setup +8.4 ps and hold
       +1.2 ps

runs/pifo_top_mesh.png is the top after placement in this run; the M9 mesh
(purple, pairs every 10 um) covers most of the picture. The picture in the
README is from the routed sign-off run, before the mesh.

The drop at 1.25 x full load on these layouts (make ir; the top's three
sessions were started by hand with the make rule's commands, because the rule
then pulled the flow back in through the bump list, which is now fixed):

.. list-table::
   :header-rows: 1

   * - Level
     - Idle VDD / VSS
     - One port VDD / VSS
     - Full load VDD / VSS
     - Share
   * - pifo_top
     - 0.90% / 1.08%
     - 1.48% / 1.26%
     - 1.52% / 1.59%
     - 2.0%
   * - pifo_partition
     - 0.01% / 0.01%
     - 0.23% / 0.24%
     - 0.23% / 0.24%
     - 0.4%

The worst top nodes remain the partitions' supply pins.
