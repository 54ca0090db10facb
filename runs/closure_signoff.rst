make signoff at c96c208 in a clean clone
========================================

The closure flow (far-gate buffers, the pull-in at 50 ps, a hold margin of
20 ps at the top's global route, V1 spacing of 27 nm in the router and timing
views without port driver and load) was run by make signoff in a clean clone
of c96c208 with an empty build folder, on 15 cores, from 02:37 to 05:20 UTC
on 2026-12-23. The partition reached GDS in 45 minutes and the top in 58
more, and the top's sign-off took 60 minutes beside the own checks. The
stages repeat exactly: a run of the same commit the day before, stopped by a
machine restart before its top sign-off ended, gave the same partition hold
slack (9.782 ps) and the same top summary lines.

Verdicts
--------

::

    flow to GDS, pifo_partition: PASS
    flow to GDS, pifo_top: PASS
    signoff pifo_partition: SIGNOFF PASS pifo_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff pifo_top: SIGNOFF FAIL pifo_top (not signed off): 25 passed; failed: drc, levels; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
    scan-shift: PASS
    four-state: PASS
    flat-timing: PASS
    clock-metrics: PASS
    design-metrics: PASS
    power: PASS
    ir: PASS
    gated-share-final: PASS

Every own script passed, design-metrics included (no cell without a load at
either level, no dummy load). The top's drc and levels failed only on their
pending rows, which described build B::

    fail pending/*: nothing fails under the pending row pifo_top:drc: remove the row
    fail pending/*: nothing fails under the pending row pifo_top:levels: remove the row

The V1.S.2 markers are gone with the router's V1 spacing of 27 nm (deck on
321 of 1,602 windows, 0 judged markers), and the partition's sign-off ran in
the same build folder. Two checks stayed open on their rows::

    fail hold/func/SS: -0.007728 ns (at least 0), scan_in[65] to gen_port[0].u_slice.u_rank_alu.one_scaled[0][9]$_DFF_P_/SI; 3 of 7604 endpoints miss, by 0.02036 ns in all
    fail port_skew/func/SS/core_clk: 0.078906 ns (at most 0.055995), deq_ptr[14]$_DFF_P_/CLK at 0.6972, mean 0.6183; 22 of 257 port registers over
    fail port_skew/func/TT/core_clk: 0.058806 ns (at most 0.055995), deq_ptr[14]$_DFF_P_/CLK at 0.5307, mean 0.4719; 16 of 257 port registers over

The same lines stand in the shift and capture modes. The pending list was
then corrected to this run (commit 1870d60): the drc, levels and flat_hold
rows went, and slack, clocks, top_clock and placed_cells took these figures.
The section Judged again below gives the verdict with that list.

Scan input hold at SS
---------------------

scan_in[65] reaches the SI pin of a slice-0 rank-ALU register through its
port buffer alone. Sign-off counts the input delay from the register that
sits at the mean arrival (u_control.busy_chain[13], 581.2 ps at SS), and the
capturing register is clocked at 693.5 ps, 112 ps later, behind a slow leaf
(clkbuf_leaf_18 of slice 0's tap, 66.4 ps with 24 fF). The top's port paths
are repaired at global route against 52 ps of extra hold margin, which held
at the tree's estimate but not on the routed clock. The ECO stage's own
timing saw the endpoint at -14.7 ps and made no swap on it, so the port
buffer stayed a BUFx2, and the stage adds no buffers (top_buffer_eco)::

    vt delay gen_port[0].u_slice.u_rank_alu.one_scaled[0][9]$_DFF_P_/SI slow: -14.7 ps
    vt delay: 29 buffers to HB2xp67, 0 undone for setup

Hold at TT (+3.1 ps) and FF (+1.0 ps) passes.

Port registers
--------------

The north port registers above each partition stood up to 78.9 ps after the
mean at SS (deq_ptr[14]). Against build D's estimate at the tree (+38.2,
-17.5, +43.2 and +43.9 ps for slices 0 to 3) the routed clock moved them
later again, not the 26 ps earlier that build C had shown. Four builds (B, C,
D and the north tap of runs/port_registers.rst) left this strip between 60.6
ps before and 97.0 ps after the mean, so the row stays with this figure.

Clock goals
-----------

.. list-table:: The top's clock against its goals (SS unless named, flat, make clock-metrics and make hold-classes)
   :header-rows: 1

   * - Figure
     - Goal
     - Build B (89c7e95)
     - This run
   * - core_clk insertion, mean / latest register
     - about 600 ps to the latest
     - 622.8 / 727.4 ps
     - 637.7 / 728.4 ps
   * - core_clk register skew, SS / FF
     - at most 60 ps
     - 171.6 / 87.5 ps
     - 188.7 / 83.6 ps
   * - axi_clk register skew, SS / FF
     - at most 60 ps
     - not read
     - 12.6 / 5.8 ps
   * - hold buffers at the top
     - about 1,500
     - 3,211
     - 4,642
   * - hold buffers, scan shift core_clk / axi_clk
     -
     - not read
     - 1,883 / 209
   * - hold buffers, core_clk to core_clk
     -
     - not read
     - 1,111
   * - hold buffers, core_clk to an SRAM
     -
     - not read
     - 391
   * - hold buffers, axi_clk to axi_clk / to core_clk / from core_clk
     -
     - not read
     - 320 / 393 / 272
   * - hold buffers, partition outputs to core_clk
     -
     - not read
     - 63

The tree step inserted 1,848 hold buffers and global route 2,794 more (its
log says 606, counting insertions, each of which can be a chain). The global
route margin rose from 12 to 20 ps after build C, and that margin on the
port paths, 52 ps in all, explains most of the growth from build B. The
insertion delay is set by the trunk (five BUFx24 stages to slice 1, 27 to
45 ps each at SS) and the BUFx4 delay chains that hold each tap back to the
farthest one (19 stages in the control region's tap, 14 in slice 0's and 10
in slice 1's, about 23 ps each at SS). The goals of
about 600 ps and 60 ps are not met, and top_clock stays pending with this
run's figures.

Hold margin at FF
-----------------

.. list-table:: Worst hold at FF
   :header-rows: 1

   * - Level
     - Slack
     - Path
   * - pifo_partition (sign-off)
     - +9.8 ps
     - read_data[437] to next_q[433] SI, a shift path through one hold
       buffer between two register-group gates 31 ps apart
   * - pifo_top (sign-off)
     - +1.0 ps
     - u_control.gen_node[0].u_node.ret_out_rdata[30] to
       u_control.rsp_rdata[30]
   * - flat timing
     - +1.0 ps
     - the same top path

The top's path launches on slice 0's tap at 355.6 ps at FF and captures on
the control region's tap at 450.7 ps. The control region's tap is reached
through two trunk stages and 19 BUFx4 delay stages, slice 0's through three
trunk stages and 14 delay stages, and the chains were sized on the tree's
estimate at SS. The repair at global route held 20 ps of margin at FF, and
the routed extraction took it down to 1.0 ps. More margin would add buffers
on every path of the class, and a swap in the ECO cannot add delay where the
cells are already the slowest flavour, so the cheaper fix is in the clock
step: chains sized on the routed clock, or taps that share their delay
stages. Neither was tried. The partition's path lost 2.2 ps between its
12 ps repair margin and the routed extraction.

Hand-off views
--------------

make views wrote all 30 views from these databases in 5 minutes, and make
views-check compared the top's timing model with flat timing of the routed
top on 36 arcs of port 0 at SS, TT and FF. The largest difference was 2.36
ps (in_ready[0] clock to output at SS), within the tolerance of 5 ps::

    ss     in_ready[0]      clock_to_output  rise      836.3     838.6   -2.36  ok
    CHECK views-check PASS (tolerance 5 ps, load 10 fF)

Judged again
------------

With the pending list of commit 1870d60, make signoff ran again in the same
build folder of a clean clone of that commit from 05:21 to 06:31 UTC. Every
flow stage was reused by its content hash, and only the sign-off and the own
checks ran, beside the partition's router recheck::

    signoff pifo_partition: SIGNOFF PASS pifo_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff pifo_top: SIGNOFF OPEN pifo_top (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The open lines and every own script's result were those of the first run.
The sign-off logs of this judgement are runs/pifo_top_signoff_c96c208.txt and
runs/pifo_partition_signoff_c96c208.txt.

Router recheck
--------------

A whole-die check_drc of the partition reached 28.7 GB beside the top's
global route and was stopped to keep the build alive. make route-recheck now
checks the die in tiles of 50 um. On these layouts the tiles gave 453
markers in the partition and 312 at the top, and none stayed in a window of
its own (runs/route_recheck.rst), so the route_recheck row keeps its 'tool:'
reason with these figures.
