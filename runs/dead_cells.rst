Cells without loads, and the top's tree without dummy loads
===========================================================

The layouts of runs/top_port_margins.rst held 2,347 cells that drive no load:
491 in each partition and 383 at the top. Of these, 1,733 were the tree
builder's dummy loads (clkload cells, 372 a partition and 245 at the top),
which it places to even out branch loads, and 614 were inverters, buffers and
a few gates from synthesis (119 a partition, 138 at the top).

Cause
-----

The synthesis leftovers drive bits of wires that the RTL marks (* keep *) so
that the compare and select trees keep their structure through technology
mapping (write_merged in the partition, group_ones and group_lowest in the
slice registers and free list). Yosys keeps every cell that drives a kept
wire, loaded or not. Read back without the attribute, the synthesized
partition netlist loses 122 cells to opt_clean.

Change (bbf3f35)
----------------

- flow/synth.tcl: after mapping, the keep attribute is taken off every wire
  and opt_clean -purge runs again.
- flow/clock_pifo_partition.tcl and flow/clock_pifo_top.tcl: the tree
  builder runs with -dont_use_dummy_load.
- checks/design_metrics.py counts the cells whose outputs reach no input pin
  and no port, and fails on any that is not a dummy load of the tree builder.
  On the layouts of c9131b2 it failed with 614 such cells (and counted 1,733
  dummy loads).

make signoff at bbf3f35
-----------------------

A clean clone at bbf3f35 was built by ``make signoff`` from an empty build
folder, started at 04:14 UTC with nothing else running but a sign-off of the
old layouts.

The partition was signed off: SIGNOFF PASS, 27 checks. Against the partition
of runs/top_port_margins.rst:

.. list-table:: pifo_partition, c9131b2 and bbf3f35
   :header-rows: 1

   * - Figure
     - c9131b2
     - bbf3f35
   * - cells after synthesis (signoff size)
     - 27,048
     - 26,926
   * - placed cells (signoff layout)
     - 28,967
     - 28,450
   * - cells without a load / dummy loads
     - 119 / 372
     - 0 / 0
   * - hold buffers at the clock tree stage
     - 1,749
     - 1,725
   * - core_clk skew at the clock tree stage, SS
     - 39.5 ps
     - 46.4 ps
   * - setup, sign-off (SS)
     - +10.4 ps
     - +12.7 ps
   * - hold, sign-off (FF / SS)
     - +8.8 / +18.8 ps
     - +10.0 / +17.0 ps
   * - standard-cell power, sign-off
     - 6.45 mW
     - 6.23 mW

The top, built without dummy loads, was not. Its clock tree stage inserted
2,058 hold buffers where the top of c9131b2 took 4,395, and global route
1,300 where it took 696. Routed and extracted, it missed hold by 50.9 ps at
FF and 34.2 ps at SS on one path, which the eco stage's swaps could not
repair:

::

   deq_ptr[30]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  597.86  546.97  -50.89 (VIOLATED)

      455.7 ^ clkbuf_leaf_5_core_clk/Y (BUFx8_ASAP7_75t_L)
      265.0   87.6  543.3 ^ _28183_/CLK (ICGx1_ASAP7_75t_R)

The capture clock reaches the register through the clock gate _28183_,
152.9 um from the leaf buffer that drives it, over a wire that gave 265 ps
of slew and 87.6 ps of delay at FF. The leaf split of the top's clock step
looks only at register, macro and partition clock pins, so it left that wire
alone. At global route the same path had met hold: every endpoint was at
+2.8 ps or more at FF. The tree of c9131b2 had 29 clock gates more than 25 um
from their drivers (up to 165.0 um), and this one 24 (up to 156.7 um).

Top rebuilt from its clock tree at abae0c2
------------------------------------------

abae0c2 added the clock gates' clock pins to the leaf split, which then split
60 leaves with 113 buffers (41 and 83 before). The top was rebuilt from its
clock tree stage by ``make signoff`` in the same build folder; the partition
stages were current and did not run again.

.. list-table:: pifo_top without dummy loads (flow figures, ps)
   :header-rows: 1

   * - Stage
     - bbf3f35
     - abae0c2
   * - clock tree: hold buffers
     - 2,058
     - 3,505
   * - clock tree: core_clk skew SS / FF
     - 125.3 / 74.8
     - 109.4 / 93.5
   * - global route: setup, hold SS, hold FF
     - -15.1, +21.7, +2.8
     - -2.4, +23.4, +4.2
   * - global route: hold buffers
     - 1,300
     - 1,414
   * - final: setup, hold SS, hold FF
     - +15.9, -34.2, -50.9
     - +13.8, +8.0, -7.5
   * - final: core_clk skew SS / FF
     - 125.5 / 91.8
     - 135.6 / 135.4
   * - placed cells
     - 24,423
     - 24,732

The second top missed hold at FF by 7.5 ps, from deq_ptr[16] to the scan
input of gen_port[0].u_slice.deq_ptr_valid, whose clock arrives 139.9 ps after
the launch register's, and its final report showed a slew of 449.8 ps at
wire4912/A against 320 ps. wire4912 is a buffer of the core_clk input that
the pull-in had moved up nine levels, each move judged on clock arrival alone.
The pull-in also ended on its cap of 40 moves, and the stage left port
registers up to 69.6 ps after the mean by its own estimate (limit 56.0 ps at
sign-off). Its sign-off run was stopped.

A trial of the clock stage in a scratch folder, with the pull-in allowed to
walk past clock gates, made the same 40 moves with the same result, since
the cap and not the walk had stopped it. With the cap raised to 120 it made
120 moves and left port registers up to 91.3 ps after the mean, so the
pull-in does not converge on this tree.

Top rebuilt from its clock tree at 56be900
------------------------------------------

56be900 put the top's clock step back as at c9131b2: the tree builder's
dummy loads (248 placed) and the leaf split on register, macro and partition
pins only. The partition stayed as built at bbf3f35. The tree came out much
as at bbf3f35 (41 leaves split with 83 buffers, the pull-in on its cap of 40
moves, 2,036 hold buffers, port registers from 37.4 ps before to 65.9 ps after
the mean), and the clock gate _28183_ again lay 152.9 um from its leaf buffer.

- Global route: setup -37.9 ps, hold +4.0 ps (SS) and +3.5 ps (FF), 1,324
  hold buffers.
- Final: setup +6.0 ps, hold -6.7 ps (SS) and -23.2 ps (FF), on the same path
  as at bbf3f35, gen_port[1].u_slice.deq_ptr_valid to the scan input of
  deq_ptr[30], whose clock arrives 76.1 ps after the launch register's at
  FF. wire4912/A read 366.9 ps of slew against 320 ps.
- 24,653 placed cells.

Outcome
-------

None of the three tops could be signed off, and the same register pair
failed with and without dummy loads. What changed the top's tree is the new
netlist and partition views, not the dummy loads alone. Its clock step has
three weaknesses that these runs show:

- The tree builder hangs clock gates on its macro tree, up to 157 um from the
  leaf buffer that drives them, and the leaf split does not reach them.
  Splitting them made their registers late.
- The pull-in stops at 40 moves here and does not converge with more.
- It judges a move by clock arrival alone, so a buffer can end on a long wire
  (wire4912, 449.8 and 366.9 ps of slew).

The flow change was therefore withdrawn at 01e0fa8, and then taken again
for the partition alone, as below.

Partition only (764b185)
------------------------

764b185 purges the bits that drive nothing in the partition's synthesis
alone (PURGE_DEAD per level in flow/flow.mk) and keeps the partition's tree
without dummy loads; the top's synthesis and clock step are as at c9131b2,
so its netlist is the same. ``make signoff`` in a clean clone at 764b185,
from an empty build folder (runs/make_signoff_summary_764b185.txt):

- pifo_partition: SIGNOFF PASS, 27 checks; 26,926 cells after synthesis,
  28,450 placed, none without a load; setup +12.7 ps (SS), hold +10.0 ps (FF).
- pifo_top: SIGNOFF PASS, 29 checks; setup +12.7 ps (SS), hold +16.5 ps (SS),
  +11.4 ps (TT) and +3.3 ps (FF); port registers within 39.2 ps of the mean
  at SS. The flow's figures: clock tree 4,432 hold buffers and 36 pull-in
  moves; global route setup -28.2 ps, hold +17.4 ps (SS) and -38.9 ps (FF)
  with 2,089 hold buffers; final setup +12.7 ps, hold +16.5 ps (SS) and
  +3.3 ps (FF).
- Own scripts: all pass but design-metrics, which fails on the top's 138
  cells without a load (and counts its 239 dummy loads apart). Flat timing:
  setup +27.7 ps (SS), hold +16.5 ps (SS) and +3.2 ps (FF).
- 139,609 placed cells in the block (4 x 28,450 + 25,809), 1,887 fewer than
  at c9131b2.

The top's hold at FF reads 38.9 ps short at global route and +3.3 ps once
routed, a margin as thin as at c9131b2 (+3.1 ps): its clock step's
weaknesses above still stand. The dead-cell check of
checks/design_metrics.py stays, and the top's 138 cells remain open
(signoff/pending, dead_cells).
