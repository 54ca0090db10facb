Rebuild from an empty build folder
==================================

Both levels were rebuilt with ``make signoff`` from an empty build folder,
on the frozen RTL (a4293c1). The run started at commit 92292cf. It was stopped
three times at the top's eco stage for a flow fix, and make was started again
at the commit of each fix, so that every later stage ran from the same content
as before (a stage reruns only when its inputs' content changes):

- abc9461: the finish stage stopped on DPL-0050 (no filler for SLVT cells)
  once the VT repair had moved cells to SLVT; it now has SLVT fillers. The
  same commit puts the VT repair's margins into the timer's unit (ps): they
  had been passed in seconds, so that both had acted as zero.
- 3007ecd: hold misses that no flavour closes take HB2xp67 in place of
  BUFx2 where the routed vias fit (flow/delay_fit.py).
- b385ef3: a slew driver that has no faster flavour becomes the widest of
  BUFx3 to BUFx5 that fits the free row to its right and the routed vias.

The figures below are from the last start, at b385ef3. The partition's stages
ran once, at 92292cf; no partition input changed afterwards.

Partition
---------

Synthesis to GDS and views took 68 minutes (8 threads). Detailed routing took
35 minutes and ended with 0 violations. The eco stage found setup -15.9 ps and
FF hold +8.3 ps on its own extraction, changed 28 cells and routed 54 nets
again (303, 91, 91 and 0 violations).

``signoff run signoff/pifo_partition.toml`` ended in SIGNOFF PASS, 28 checks
(runs/pifo_partition_signoff.txt), with the same figures as the earlier
partition run of eco_and_grid.rst: setup +10.4 ps, hold +8.8 ps, power
6.45 mW, 27,048 cells after synthesis (24,240 without buffers and ties).

Top
---

.. list-table:: Top stages (flow constraints, ps)
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - Hold WNS SS / FF
     - Other
   * - clock tree
     - -34.3
     - +15.6 / +4.3
     - 4,522 hold buffers; core_clk skew 164 ps at SS
   * - global route
     - -6.3
     - -1.7 / -42.9
     - 1,400 more hold buffers; overflow 0 on M2 to M7 (at most 6.3% used)
   * - detailed route
     -
     -
     - 43 minutes (8 threads): 5,603 violations after the first pass, then
       249, 3 and 0
   * - routed, own extraction
     - +2.9
     - -14.6 / -19.8
     - the eco stage's first timing
   * - after the VT repair
     - +10.3
     - +3.8 / +4.0
     - 32 cells changed, one of them widened (below)
   * - final, extracted again after fill
     - +10.3
     - +3.8 / +4.0
     - core_clk skew 122 ps at SS, insertion 932 ps

The FF hold figure after global route (-42.9 ps) is the flow's estimate on
the incrementally rerouted nets. A fresh global route of the same database,
timed in a session of its own, read +6.4 ps at FF and +14.8 ps at SS (with
setup -100.8 ps), so the global-route estimates at the top differ from one
route to the next by tens of ps, and only the extracted figures decide.

The VT repair made 30 moves: 12 setup cells to LVT and 3 to SLVT, 2 slew
drivers faster, 12 hold cells to RVT and one capturing flop to SLVT. The
first run of the repair, with its margins read as zero, had made 10. Two hold
paths were then left, whose cells were all RVT already:

- core_clk to axi_clk, u_reset_test.core_rst_west_n to core_rst_axi_n, at FF
  (-4.8 ps after its capturing flop went to SLVT),
- the input in_desc[39] to gen_port[0].u_slice.op_length[12], at SS
  (-3.8 ps; a faster capturing flop made it -8.4 ps and was undone).

One pin stayed over the slew limit at SS: place4462/A (a BUFx6f) at 333.2 ps
in the flow and in sign-off alike, fed over a 44 fF net by place4463, a BUFx3
that the repair had already taken from RVT to SLVT. The row to its right was
free for 1.5 um, and BUFx5 has BUFx3's input pin and longer output bars, so
the routed vias land on the new pins. flow/delay_fit.py also lists such
widenings (6,393 buffers could take a wider master), and the repair's slew
step now widens a driver that has no faster flavour. place4463 became BUFx5
(SLVT), and the flow's final timing reports no slew miss.

HB2xp67 has the outline of BUFx2 and the same pin bars, and is about 11 ps
slower at FF on a light load. flow/delay_fit.py lists the routed BUFx2 whose
M1 to M2 vias are centred on the new master's pins of their net, with no less
clearance to its other M1 shapes than before or at least 18 nm, and with no
M1 wiring inside the cell: 3,428 of 7,207. One buffer on each of the two paths
was swapped (hold6330 and hold6581), and the paths reached +5.4 ps and
+19.4 ps. The flow's timing of the final layout is setup +10.3 ps at SS and
hold +3.8 ps (SS) and +4.0 ps (FF).

The eco stage of the top makes no buffer ECO: reloaded in the router, the
routed top had shown 720 M1 and M2 spacing violations that no iteration of
the ECO's detailed route removed, with 5 new cells as with 207, in the
session before this rebuild.

Sign-off
--------

``make signoff`` at b385ef3 (runs/make_signoff_summary.txt):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - flow to GDS, both levels
     - pass
   * - signoff pifo_partition
     - SIGNOFF PASS, 27 checks
   * - signoff pifo_top
     - SIGNOFF FAIL, 28 checks passed, clocks failed
   * - scan-shift, four-state, flat-timing, clock-metrics, design-metrics,
       power, ir, gated-share-final
     - pass

The top's sign-off timing is setup +10.3 ps at SS and hold +3.8 ps (SS),
+4.0 ps (FF) and +5.6 ps (TT), with no slew, capacitance or fanout miss.
The clocks check fails on two figures of the clock tree:

::

   fail slew/func/TT: 162.76 ps (at most 60), gen_port[1].u_slice.u_tag_sweep.capture$_DFF_P_/CLK; 63 of 3428 pins over
   fail port_skew/func/TT/core_clk: 0.056286 ns (at most 0.055995), gen_port[3].u_slice.busy$_DFF_P_/CLK at 0.7545, mean 0.6982; 1 of 257 port registers over
   fail port_skew/func/FF/core_clk: 0.058055 ns (at most 0.055995), gen_port[3].u_slice.busy$_DFF_P_/CLK at 0.6235, mean 0.5654; 1 of 257 port registers over

The eco stage leaves clock cells alone, since a swap there moves clock
arrivals, and the tree stage has not been changed for these figures. An
earlier start of this run, at 3007ecd, was stopped before its clocks check.

Router checks on reload
-----------------------

``drt::check_drc`` on the routed databases of this rebuild, reloaded without
change, reports violations where the detailed router had ended at 0:

.. list-table::
   :header-rows: 1

   * - Level
     - Total
     - Lef58EolKeepOut
     - Metal spacing
     - Corner spacing
     - End-of-line spacing
     - Min width
   * - pifo_partition
     - 359
     - 224
     - 44
     - 41
     - 29
     - 21
   * - pifo_top
     - 253 (M1 2, M2 165, M3 86)
     - 166
     - 47
     - 18
     - 18
     - 4

Many metal-spacing entries name one net only. The sign-off drc check passes
on its windows. Whether these are shapes in the GDS or an effect of reloading
the router's view has not been settled; the full layout has not been run
through a full deck.

Cells that drive nothing
------------------------

Flat timing reads every parasitic file without a warning but reports 2,375
drivers without parasitics. Each of them was looked up in the linked netlists:
28 are top inputs that nothing reads (the reserved descriptor flags), and
2,347 are cell outputs whose nets have no load and so no wire (491 in each
partition, 383 at the top, mostly inverters and buffers, such as the inverter on
write_merged[14] in the partition and those on the group_ones bits of the
slice registers). These cells count among the placed cells. Their source in
synthesis or scan insertion has not been traced, and the flow does not yet
remove them.
