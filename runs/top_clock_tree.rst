Top clock tree: leaf split and late branches
============================================

The top of runs/clean_rebuild.rst failed the clocks check on clock slew at
TT: 63 of its 3,428 register clock pins were over the 60 ps limit, up to
162.8 ps. The slew grew with distance along single leaf nets. On
clknet_4_3__leaf_core_clk_regs, a BUFx12 with 14 registers, the pins within
9 um of the driver saw 18 to 20 ps and one register 145 um away saw 153 ps.
The routed layers showed the cause. The long leaves ran on M2 and M3
(clknet_4_5__leaf_core_clk_regs: 144 um of M2, 16 um of M3, 41 um on M4 to
M6), while the trunk nets ran on M4. The global router keeps a clock net on
the clock layers only while the net reaches no register clock pin, so every
leaf takes the signal layers from M2 up. The tree builder leaves such long
leaves at the top because its register tree has only 159 sinks, most of them
clock gates, spread over 880 um. Its diameter settings are not applied to so
few sinks: stages run with -sink_clustering_size 12 and 8 and
-sink_clustering_max_diameter 40 and 30 gave the same buffer counts and the
same timing as without them.

Fix
---

flow/clock_pifo_top.tcl (commit 3ebd081) adds two steps after the tree
builder, both described in the specification under Top clock tree.

- Leaf split. A leaf that reaches further than 25 um from its driver (8 um for
  a macro or partition clock pin) has its registers grouped within 20 um of the
  farthest one, and each group gets a BUFx4 (BUFx8 for more than 12 registers
  or a macro pin) at its centre. The driver's net then reaches only buffers.
  34 leaves were split with 69 buffers.
- Pull-in. The split registers at the die's ends arrived late, by up to 114 ps
  at SS on the stage's own parasitics, because their branches hang on the
  tree's last level. A branch buffer whose registers all arrive more than
  50 ps after the mean is moved to the net that feeds its parent buffer, one
  level at a time, while the move gains at least 5 ps and no register of the
  branch falls more than 50 ps before the mean. The step made 39 moves and
  removed 4 parent buffers left without loads.

The stage was first run in a scratch folder with 4 threads, and then by make
at 8 threads. The two databases have the same checksum, and that database
served the later stages. The pull-in re-times the design after each trial,
so the stage takes about 55 minutes where it took 5.

A fresh global route, timed at TT on its parasitics, was used to judge the
change before detailed routing. It ran on the new clock-tree database, and on
the global-route database of the earlier tree:

.. list-table:: Register clock pins at TT on global-route parasitics
   :header-rows: 1

   * - Tree
     - Over 60 ps
     - Over 50 ps
     - Worst
   * - runs/clean_rebuild.rst (b385ef3)
     - 92
     - 128
     - 282.7 ps, gen_port[3].u_slice.inject_mode[1]
   * - leaf split and pull-in
     - 0
     - 3
     - 54.1 ps, gen_port[1].u_slice.u_flow_table.u_ram/clk

Stages
------

.. list-table:: Top stages, flow constraints (ps)
   :header-rows: 1

   * - Stage
     - rebuild at f7b7b28 (below)
     - this run
   * - clock tree, setup WNS / hold WNS SS, FF
     - -34.3 / +15.6, +4.3
     - -34.1 / +12.9, +10.1
   * - clock tree, core_clk skew SS / FF
     - 164 / 139
     - 105 / 64
   * - clock tree, hold buffers
     - 4,522
     - 4,368
   * - global route, setup WNS / hold WNS SS, FF
     - -6.2 / -1.7, -42.9
     - -1.4 / -1.5, -20.9
   * - global route, hold buffers
     - 1,396
     - 468
   * - detailed route (8 threads)
     - 48 minutes, 0 violations
     - 48 minutes, 0 violations
   * - eco stage, before / after its swaps, setup and hold SS, FF
     - +7.2, -5.9, -22.1 / +7.2, +4.9, +3.2
     - +15.8, -10.8, -2.6 / +24.7, -6.1, +3.1
   * - final, core_clk skew SS / FF (make clock-metrics)
     - 122 / 96
     - 127 / 79

The eco stage made 40 swaps: 27 hold cells to RVT, 10 BUFx2 to HB2xp67, and
3 slew drivers faster or wider. Four hold paths at SS were left, all from
in_desc to the port-0 input registers (op_length[3], [5], [6] and op_ptr[6],
-6.1 to -3.4 ps). Their capture clock arrives 116 ps after the reference
register at SS. These registers hang on a clock gate that the tree builder
placed on its macro tree, behind its delay chain (delaybuf_65 to 67), and the
pull-in does not move clock gates.

Sign-off
--------

``signoff run signoff/pifo_top.toml`` on this layout (runs/pifo_top_signoff.txt)
passes 26 checks and fails three. The run was stopped by the kernel's
out-of-memory killer in its routing check, after every other check had
reported, while the rebuild below ran its own sign-off beside it. Routing,
and levels and goals with the bench that they read, were then run with
``--only`` in folders of their own.

::

   OPEN  clocks       22 of 24 items passed
           fail port_skew/func/SS/core_clk: 0.062003 ns (at most 0.055995), gen_port[3].u_slice.op_length[9]$_DFF_P_/CLK at 0.8773, mean 0.9393; 41 of 257 port registers over
   FAIL  slack        48 of 51 items passed
           fail hold/func/SS: -0.007647 ns (at least 0), in_desc[30] to gen_port[0].u_slice.op_length[3]$_DFF_P_/D; 4 of 7368 endpoints miss, by 0.02493 ns in all
   FAIL  electrical   13 of 19 items passed
           fail slew/func/SS: 2 pins over; worst _27396_/C 0.3479 ns (at most 0.32), _27377_/B1 0.3478 ns (at most 0.32)

Clock slew at TT passes on every register clock pin, and port skew passes at
TT and FF. At SS, 41 port registers lie more than 56 ps from the mean: the
port-3 input registers up to 62 ps before it and the port-0 input registers
up to 58 ps after it. Setup is +24.7 ps. The two slew pins share one net,
whose driver the eco stage had taken from 442.8 ps to 347.9 ps by moving it to
SLVT and widening it to BUFx5. The top has no buffer ECO (see
signoff/pending, top_buffer_eco).

The own scripts on this layout pass, except flat timing, which finds the same
port-0 input paths at -17.7 ps at SS against the flat register mean, and
-0.7 ps at FF from gen_port[3].u_partition deq_ptr[10] to deq_ptr[58].
Against the rebuild at f7b7b28, placed cells fall from 140,996 to 140,835,
and hold buffers from 5,918 to 4,836.

Rebuild at f7b7b28
------------------

``make signoff`` was run in a clean clone at f7b7b28, the commit before the
clock change, with its own build folder. It built both levels to GDS, signed
off the partition (SIGNOFF PASS; the lock check was not applicable there,
since the lock folder lies beside the working checkout only) and passed every
own script. The top's sign-off was stopped by the kernel's out-of-memory
killer at 20:23, while the sign-off of this run and flat timing ran beside
it, and was started again on the same build
(runs/make_signoff_summary_f7b7b28.txt). It ended in SIGNOFF OPEN, with 27
checks passed and clocks open on the pending row of that layout: clock slew
162.8 ps at TT on 63 pins, and gen_port[3].u_slice.busy 56.4 ps (TT) and
58.1 ps (FF) from the mean. Its sign-off setup is +7.2 ps and hold +3.2 ps.
That layout is not bit for bit the one of runs/clean_rebuild.rst: it has
25,128 top cells where that one had 25,132, and its flat timing reads setup
+7.2 ps and hold +4.9 ps at SS. The detailed router's threads do not give
the same result from run to run.

Next
----

The pull-in should also move clock gates (their clock pin) up the tree, and
start below 50 ps, so that the port-0 input registers and their hold at SS
come in. Early port registers at SS need the opposite move, a delay buffer on
their branch.
