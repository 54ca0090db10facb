Top clock: column trees below the taps
======================================

The spine and balanced tree of runs/top_clock_spine.rst put the top's taps
within 19 ps of each other at SS, but the tree builder's trees below the taps
differed by region from 124 to 211 ps and spread by 79 to 108 ps inside each
slice, and the top ended at 193.1 ps of register skew at global route. This
run measured where that spread comes from and replaced the trees below the
taps by trees that the flow builds itself (make with TOP_CLOCK=columns,
flow/clock_columns.tcl). The trunk stays the default.

Every figure is the flow's own or comes from make clock-spread
(flow/clock_spread.tcl), at SS with the late derate unless FF is named:
placement parasitics at the clock-tree stage, global-route parasitics at
global route.

Where the spread comes from
---------------------------

make clock-spread follows every core_clk register up to its region's tap and
splits its clock arrival into three parts: tap to the register-group gate,
the gate's own delay, and gate to register. It was run on the top of the
release build at its clock-tree stage (trunk, placed as for this run), where
the same tree builder grows the tree below every tap.

.. list-table:: Register spread by region, trunk at the clock-tree stage (SS, ps)
   :header-rows: 1

   * - Region
     - Registers (on no gate)
     - Tap to register
     - Tap to gate
     - Gate
     - Gate to register
     - Gated, tap to gate held at its mean
   * - control
     - 195 (47)
     - 47.1
     - 4.4
     - 9.3
     - 1.6
     - 10.9
   * - slice 0
     - 776 (31)
     - 93.8
     - 66.5
     - 12.3
     - 1.1
     - 13.2
   * - slice 1
     - 820 (28)
     - 73.8
     - 38.7
     - 13.9
     - 1.3
     - 14.9
   * - slice 2
     - 987 (36)
     - 80.0
     - 68.7
     - 11.0
     - 1.2
     - 12.2
   * - slice 3
     - 489 (17)
     - 80.4
     - 67.4
     - 9.8
     - 1.8
     - 11.0

The figures are ranges (latest less earliest). Most of the spread lies
between the tap and the gates. The tree builder reached a slice's gates over
two to four buffers, and a gate that it reached over the same three buffers
could arrive anywhere in a 65 ps window (slice 0: 111.6 to 176.3 ps after the
tap). Held at its mean, that part leaves 11 to 15 ps in every region. The
gate's own delay spreads by 10 to 14 ps, because a gate drives from 1 to 16
registers, and the wire from gate to register adds under 2 ps. The 159
registers on no gate hang on the tree directly and arrive about 30 ps before
the gated ones (slice 0: 127.7 ps after the tap against 158.7 ps).

Column trees
------------

Below each tap the flow now builds a binary tree of its own, and the tree
builder grows axi_clk only.

- The registers on no gate are grouped by place as the gated ones are (at
  most 16 within 24 um), and each group gets a buffer at its centre in place
  of a gate, so every register sits one gate or buffer below a leaf. 159
  registers gave 49 groups.
- A region's sinks (group gates, group buffers and the flow-table gate) are
  halved by place down to five levels. Each cut is the one, in x or in y,
  that leaves the sinks in the smallest spans, each sink counting the span of
  its half, among the cuts that leave every leaf at most the region's share
  of sinks (the sinks over 32, rounded up). A cluster that one leaf can drive
  within 20 um goes down the remaining levels as a chain of single buffers,
  so every leaf lies at the same depth.
- Each parent stands where the wire to its farthest leaf is as long through
  either child, on a shortest path between the two where no macro or
  partition covers it, so every leaf of a region has the same wire from the
  region's root.
- The root can lie high in a slice's column, out of the tree's last stage's
  reach, so each tap stands in the band below the partitions and drives the
  root. The tap is placed where the wire from it to every leaf equals the
  longest that any region needs.
- The spine ends midway between the outermost taps (x = 412.9 um) and not at
  the die's centre, since every path must match the longest one, and with
  every region's tree of the same depth the control region's path takes no
  extra stages (TREE_CONTROL_EXTRA 0).
- Taps (BUFx8 to BUFx24), leaves (BUFx4 to BUFx12) and group drivers (ICGx2
  to ICGx8DC, BUFx2 to BUFx8 for the group buffers) are then sized, in that
  order, each to the one arrival that leaves the smallest spread, measured
  as sign-off measures clock latency. A group driver size that leaves a
  register's clock slew above 60 ps at SS is not offered.

The leaves drive 1 to 4 sinks (26, 87, 91, 119 and 50 sinks over 32 leaves),
where the tree builder had put two buffer levels behind a gate with a handful
of registers, so no leaf is handed to it. The leaf split that follows found
three nets reaching further than 25 um and gave each a buffer.

::

    column root 3 at (547.9 73.2), 129.2 um of wire below it, tap at (547.1 17.2), 0.0 um short
    clock tree core_clk: spine of 7 stages, 7 stages of 47.8 um to every tap, 4 partition root gates, taps 26 87 91 119 50
    column tree core_clk_tap_3: 31 leaves, 129.2 um of wire from the root to every leaf, leaf reach 3.1 to 60.8 um
    leaf trim to 766.1 ps within 23.0 ps: BUFx4_ASAP7_75t_L 67 BUFx6f_ASAP7_75t_L 19 BUFx8_ASAP7_75t_L 27 BUFx12_ASAP7_75t_L 30
    leaf split: 3 leaves, 3 buffers
    pull in: 0 moves
    push out: 0 delay buffers; 257 port registers from -21.6 to +11.2 ps

Results
-------

The run started from the release build's placed top with its partition
views, and ran the clock-tree stage and global route with 4 threads
(TOP_CLOCK=columns, make FLOW_THREADS=4). Figures for the trunk are those of
the release build on the same placement, which a rebuild of the trunk in this
run's build folder repeated to the tenth of a picosecond at global route.
Trial 4 of the spine and tree is that of runs/top_clock_spine.rst, on the
release 1.0 placement.

.. list-table:: Trunk, spine and tree (trial 4) and column trees
   :header-rows: 1

   * - Figure
     - Trunk
     - Tree, trial 4
     - Columns
   * - core_clk skew SS / FF, clock tree
     - 142.1 / 104.8
     - 144.0 / 98.5
     - 51.0 / 31.3
   * - core_clk insertion SS, mean / latest, clock tree
     - 681.7 / 749.7
     - 782.8 / 846.1
     - 765.9 / 786.3
   * - core_clk skew SS / FF, global route
     - 148.6 / 143.4
     - 193.1 / 144.3
     - 53.1 / 37.0
   * - core_clk insertion SS, mean / latest, global route
     - 729.4 / 814.2
     - 870.0 / 962.3
     - 834.7 / 856.8
   * - taps SS, global route
     - 460.6 to 617.1 (clock tree)
     - within 19 (clock tree)
     - 577.1 to 592.9
   * - register spread inside a slice SS, global route
     - 73.8 to 93.8 (clock tree)
     - 79 to 108
     - 24.1 to 49.0
   * - hold buffers, clock tree + global route
     - 1,848 + 606
     - 2,037 + 3,567
     - 1,434 + 3,203
   * - setup SS / hold FF after global-route repair
     - +7.5 / +1.6
     - -20.5 / -9.0
     - -5.0 / +10.7

::

    summary global_route slow setup_wns -5.0 setup_tns -9.4 hold_wns 22.4 hold_tns 0.0
    summary global_route fast setup_wns 286.8 setup_tns 0.0 hold_wns 10.7 hold_tns 0.0
    clock core_clk slow insertion 834.7 min 803.7 max 856.8 skew 53.1 registers 3267
    clock core_clk fast insertion 553.6 min 532.7 max 569.7 skew 37.0 registers 3267

At global route the register spread of each region at SS is 24.3 (control),
33.8, 34.8, 49.0 and 24.1 ps (slices 0 to 3), and 10.9 to 29.5 ps at FF. The
partitions' root gates hang one or two stages above their taps, where the
partition registers (clock pin plus the view's 198.7 ps) met the top's mean
within -9.9 to +13.1 ps at the clock-tree stage. At global route the same
estimate puts them 0.5 to 27.0 ps before the mean.

Hold buffers
------------

The goal of about 1,500 hold buffers is missed. The script of make hold-classes
(flow/hold_classes.tcl) counted each buffer on its worst hold path, on the
clock-tree and global-route databases with placement parasitics:

.. list-table:: Hold buffers by path, columns
   :header-rows: 1

   * - Class
     - Clock tree
     - Global route
   * - scan shift (core_clk, axi_clk)
     - 258 and 12
     - 1,837 and 219
   * - core_clk to core_clk
     - 253
     - 1,147
   * - axi_clk to core_clk
     - 580
     - 760
   * - core_clk to axi_clk
     - 146
     - 151
   * - axi_clk to axi_clk
     - 98
     - 355
   * - core_clk to sram
     - 87
     - 168

At the clock-tree stage the column trees need fewer buffers than the trunk
(1,434 against 1,848), but global-route repair, which holds 20 ps of margin
where the clock-tree stage holds 12 (52 ps at the port registers), added
3,203, most of them on scan shift and core_clk paths. Uneven clocks between
chain neighbours are not the cause. make clock-spread compares each scan flop
with its chain neighbour at FF, and with the column trees they part by less
than with the trunk::

    trunk, clock tree:    scan neighbours fast: 3257 pairs, capture later by over 10, 20, 30 ps: 76 39 15, at most 65.7 ps
    columns, clock tree:  scan neighbours fast: 3257 pairs, capture later by over 10, 20, 30 ps: 19 1 0, at most 26.8 ps
    columns, global route: scan neighbours fast: 3257 pairs, capture later by over 10, 20, 30 ps: 21 1 0, at most 23.6 ps

A shift path at FF has 27 to 34 ps of clock to output against 8 ps of hold
uncertainty, the flop's hold time and the 20 ps margin, so it gets a buffer
whenever its capturing flop is clocked about as late as its launching one.
With the column trees nearly every pair is within 10 ps, where the trunk's
wider spread leaves many capturing flops early. The path reports at global
route agree: on reg_rsp_rdata[17] to reg_rsp_rdata[19] in slice 2 the clock
reconvergence credit is 54.3 ps, so the two clock paths are shared almost to
the end, and the path ends at +25.6 ps only after its hold buffers. Release
1.0 ended with 1,883 core_clk shift buffers on the trunk after its ECO
(runs/make_signoff_summary_5a84482.txt), so the count follows the margin more
than the tree. The margins were not changed in this run.

The axi_clk registers were set 41.8 ps ahead of the core_clk mean at the
clock-tree stage, as the flow asks. By global route the core_clk taps had
moved 58 ps later on the spine and paths, the column trees 10 ps, and
axi_clk 17 ps, so axi_clk stood 93.2 ps ahead at SS and 124.9 ps at FF,
which is where the axi_clk to core_clk buffers come from.

What limits it
--------------

Insertion misses the goal of about 600 ps. The taps stand at 577 to 593 ps at
SS, since every path from the pin must match the one to the farthest tap
(7 BUFx24 stages to the spine's end and 7 stages of 47.8 um beyond), and the
column trees add 246 to 253 ps below them: a root buffer, five levels and a
group driver. Ending the spine between the outermost taps, with no extra
stages for the control region, brought the taps to 519 to 529 ps at the
clock-tree stage, against 642 to 661 ps in trial 4, but the trees below them
are deeper than the tree builder's.

Picture
-------

runs/pifo_top_clock_columns.png draws the clock nets of this run at global
route (make clock-picture with TOP_CLOCK=columns and
CLOCK_PICTURE_DB=build/scratch/columns_global_route.odb, a copy of the
global-route database): the spine and paths in red, the column trees in
orange, group nets in blue and axi_clk in green. The control region's tap
stands at x = 111 um in the band below slice 0's column, where its
feed back west to the region's root gives it the same wire to every leaf as
the slices have.

Not run
-------

No column build was routed in detail or signed off, so make clock-metrics
(which reads the final netlists and extractions of both levels) and the skew
across the hierarchy were not measured, and the 90 ps goal across the
hierarchy is unchecked. Setup at SS ended at -5.0 ps at global route, left
for the later repairs. The first clock-tree and global-route databases of
this run were overwritten by a make of the clock picture without
TOP_CLOCK=columns, since the picture's database is a make target and the
default rebuilt the trunk in the same folder. Both stages were then run again
with TOP_CLOCK=columns and gave every figure above again, line for line in
the flow's summary and clock lines.
