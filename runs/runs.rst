Runs
====

Every run below is at the SS corner with 5% OCV derates, 10% on the fakeram
macros, the specified uncertainties and ideal clocks unless its stage says
otherwise. WNS and TNS are setup figures of the func mode, hold is the worst
hold slack over the modes, all in ps. Overflow is global-route overflow, DRC
the detailed router's violation count, and area the standard-cell area after
the named stage. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first placement
     - c878175
     - pifo_partition
     - detailed placement
     - -321.7
     - -295,115
     - +40.3
     - \-
     - \-
     - 3,247 (synthesis)
     - first_placement.rst
   * - first placement
     - c878175
     - pifo_top
     - detailed placement
     - -206.6
     - -2,119
     - -58.9
     - \-
     - \-
     - 2,285 (synthesis, own logic)
     - first_placement.rst
   * - pipelined placement
     - f4730b4
     - pifo_partition
     - detailed placement
     - +0.8
     - 0
     - +40.3
     - \-
     - \-
     - 3,329 (synthesis)
     - pipelined_placement.rst
   * - pipelined placement
     - f4730b4
     - pifo_top
     - detailed placement
     - +54.3
     - 0
     - -58.9
     - \-
     - \-
     - 2,349 (synthesis, own logic)
     - pipelined_placement.rst
   * - first route
     - c878175 RTL, f166f5f stages
     - pifo_partition
     - GDS
     - -379.0
     - -636,178
     - +3.9 (FF)
     - 0
     - 0
     - 3,930 (routed)
     - partition_first_route.rst
   * - partition second route
     - f94e338
     - pifo_partition
     - GDS, views, sign-off
     - -16.0 (scan_en at 1.12 ns); sign-off func +8.2, capture -341.7
     - -104
     - +5.1 (FF)
     - 0
     - 0
     - 3,804 (routed)
     - partition_second_route.rst
   * - top first route
     - fdeec2d
     - pifo_top
     - detailed route, stopped
     - -751.3 (scan_en); func -229.6 (global route)
     - -1,382,448
     - -18.7
     - 0
     - \-
     - \-
     - top_clock_plan.rst
   * - routed sign-off
     - fdbdcf8 flow, a4293c1 RTL
     - pifo_partition
     - GDS, views, sign-off
     - -15.4 (sign-off, reset paths)
     - -71.5
     - +5.1 (FF)
     - 0
     - 0
     - 3,804 (routed)
     - routed_signoff.rst
   * - routed sign-off
     - fdbdcf8 flow, a4293c1 RTL
     - pifo_top
     - GDS, sign-off
     - +30.8 (flow)
     - 0
     - -10.3 (flow)
     - 0
     - 0
     - 3,730 (routed, own cells)
     - routed_signoff.rst
   * - ECO stage
     - c675807 flow, a4293c1 RTL
     - pifo_partition
     - GDS, views, sign-off
     - +10.4 (sign-off)
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 3,808 (routed)
     - eco_and_grid.rst
   * - ECO stage and mesh
     - 757e923 flow (eco stage bypassed), a4293c1 RTL
     - pifo_top
     - GDS, sign-off started
     - -9.2 (sign-off report, after VT swap)
     - -11.9 (flow)
     - -12.2 (FF)
     - 0
     - 0
     - 3,839 (routed, own cells)
     - eco_and_grid.rst
   * - rebuild from an empty build folder
     - 92292cf to b385ef3 flow, a4293c1 RTL
     - pifo_partition
     - GDS, views, sign-off
     - +10.4 (sign-off)
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 3,808 (routed)
     - clean_rebuild.rst
   * - rebuild from an empty build folder
     - 92292cf to b385ef3 flow, a4293c1 RTL
     - pifo_top
     - GDS, sign-off
     - +10.3 (sign-off)
     - 0
     - +3.8 (SS), +4.0 (FF)
     - 0
     - 0
     - 3,826 (final, own cells)
     - clean_rebuild.rst
   * - rebuild in a clean clone
     - f7b7b28
     - pifo_partition
     - GDS, views, sign-off
     - +10.4 (sign-off)
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 3,808 (routed)
     - top_clock_tree.rst
   * - rebuild in a clean clone
     - f7b7b28
     - pifo_top
     - GDS, sign-off (run again after the kernel stopped it)
     - +7.2 (sign-off)
     - 0
     - +3.2 (sign-off)
     - 0
     - 0
     - 3,826 (final, own cells)
     - top_clock_tree.rst
   * - top clock tree, leaf split and pull-in
     - 3ebd081 from the clock tree stage
     - pifo_top
     - GDS, sign-off
     - +24.7 (sign-off)
     - 0
     - -7.6 (SS, 4 endpoints), met at FF
     - 0
     - 0
     - 3,816 (final, own cells)
     - top_clock_tree.rst
   * - rebuild in a clean clone
     - 159a72a
     - pifo_partition
     - GDS, views, sign-off
     - +10.4 (sign-off)
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 3,808 (routed)
     - top_port_margins.rst
   * - rebuild in a clean clone
     - 159a72a
     - pifo_top
     - GDS, sign-off
     - +24.7 (sign-off)
     - 0
     - -7.6 (SS, 4 endpoints), met at FF
     - 0
     - 0
     - 3,816 (final, own cells)
     - top_port_margins.rst
   * - top port margins, trial
     - e9a060d from the clock tree stage, working build
     - pifo_top
     - GDS, own scripts
     - +11.4 (flow)
     - 0
     - +13.6 (SS), +3.0 (FF) (flow)
     - 0
     - 0
     - \-
     - top_port_margins.rst
   * - make signoff in a clean clone
     - c9131b2
     - pifo_partition
     - GDS, views, sign-off
     - +10.4 (sign-off)
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 3,808 (routed)
     - top_port_margins.rst
   * - make signoff in a clean clone
     - c9131b2
     - pifo_top
     - GDS, sign-off
     - +18.4 (sign-off)
     - 0
     - +3.1 (FF), +15.7 (SS)
     - 0
     - 0
     - 3,866 (final, own cells)
     - top_port_margins.rst
   * - make signoff in a clean clone, synthesis without dead cells, trees without dummy loads
     - bbf3f35
     - pifo_partition
     - GDS, views, sign-off (SIGNOFF PASS)
     - +12.7 (sign-off)
     - 0
     - +10.0 (FF), +17.0 (SS)
     - 0
     - 0
     - \-
     - dead_cells.rst
   * - same run
     - bbf3f35
     - pifo_top
     - routed, extracted, eco
     - +15.9 (flow)
     - 0
     - -50.9 (FF), -34.2 (SS)
     - 0
     - \-
     - \-
     - dead_cells.rst
   * - top from its clock tree, clock gates in the leaf split
     - abae0c2
     - pifo_top
     - routed, extracted, eco
     - +13.8 (flow)
     - 0
     - -7.5 (FF), +8.0 (SS)
     - 0
     - \-
     - \-
     - dead_cells.rst
   * - top from its clock tree, clock step as at c9131b2
     - 56be900
     - pifo_top
     - routed, extracted, eco
     - +6.0 (flow)
     - 0
     - -23.2 (FF), -6.7 (SS)
     - 0
     - \-
     - \-
     - dead_cells.rst
   * - make signoff in a clean clone, dead bits purged in the partition only
     - 764b185
     - pifo_partition
     - GDS, views, sign-off (SIGNOFF PASS)
     - +12.7 (sign-off)
     - 0
     - +10.0 (FF), +17.0 (SS)
     - 0
     - 0
     - 3,787 (final)
     - dead_cells.rst
   * - same run
     - 764b185
     - pifo_top
     - GDS, sign-off (SIGNOFF PASS)
     - +12.7 (sign-off)
     - 0
     - +3.3 (FF), +16.5 (SS)
     - 0
     - 0
     - 3,881 (final, own cells)
     - dead_cells.rst
   * - register groups and scan order
     - 89c7e95
     - pifo_partition
     - GDS, sign-off (SIGNOFF PASS)
     - +11.5 (sign-off)
     - 0
     - +10.4 (FF), +15.0 (SS)
     - 0
     - 0
     - 3,775 (final, own cells)
     - clock_structure.rst

   * - top trunk, build A
     - 89c7e95 less two fixes
     - pifo_top
     - GDS, sign-off (fail: drc, electrical, slack)
     - +26.1 (final)
     - 0
     - -12.8 (SS, sign-off), -1.6 (FF)
     - 0
     - 0
     - 3,663 (final, own cells)
     - clock_structure.rst

   * - top trunk, build B
     - 89c7e95
     - pifo_top
     - GDS, sign-off (fail: drc, slack)
     - +45.0 (sign-off)
     - 0
     - -0.4 (FF, sign-off), +8.0 (SS, flat)
     - 0
     - 0
     - 3,702 (final, own cells)
     - clock_structure.rst

   * - port registers pulled to +10 ps, V1 spacing 27 nm, build C
     - 9c0173b
     - pifo_top
     - GDS, sign-off clocks and slack only (fail: both)
     - +7.5 (sign-off)
     - 0
     - -5.3 (FF, sign-off)
     - 0
     - 0
     - not read
     - port_registers.rst

   * - a tap per slice for the north strip
     - 3d29f1e
     - pifo_top
     - global route, stopped (core_clk skew 210.7 ps at SS)
     - not read
     - not read
     - not read
     - 0
     - \-
     - \-
     - port_registers.rst

   * - every register pulled to +50 ps, no north tap, build D
     - c96c208
     - pifo_top
     - routed, stopped before the ECO
     - not read
     - not read
     - +10.0 (FF, global route)
     - 0
     - 0
     - \-
     - port_registers.rst

   * - make signoff in a clean clone, closure flow
     - c96c208
     - pifo_partition
     - GDS, views, sign-off (SIGNOFF PASS)
     - +10.9 (sign-off)
     - 0
     - +9.8 (FF), +14.5 (SS, final)
     - 0
     - 0
     - 3,775 (final, own cells)
     - closure_signoff.rst

   * - same run
     - c96c208
     - pifo_top
     - GDS, views, sign-off (fail: drc and levels on stale pending rows;
       open: slack, clocks)
     - +45.0 (sign-off)
     - 0
     - -7.7 (SS, sign-off), +1.0 (FF)
     - 0
     - 0
     - 3,802 (final, own cells)
     - closure_signoff.rst

   * - same layouts judged again with the pending list corrected
     - 1870d60
     - pifo_top
     - sign-off (SIGNOFF OPEN: slack, clocks)
     - +45.0 (sign-off)
     - 0
     - -7.7 (SS, sign-off), +1.0 (FF)
     - 0
     - 0
     - 3,802 (final, own cells)
     - closure_signoff.rst

   * - buffer ECO with every net routed again (TOP_ECO=buffers), on a
       copy of the c96c208 build
     - c96c208 layouts
     - pifo_top
     - ECO, sign-off checks by --only (drc lost)
     - +44.6 (sign-off)
     - 0
     - +0.4 (SS, sign-off), +0.2 (FF)
     - 0
     - 0
     - \-
     - top_buffer_eco.rst

   * - make signoff of release 1.0 in a clean clone, then make views
     - 5a84482
     - pifo_partition
     - GDS, views, sign-off (SIGNOFF PASS)
     - +10.9 (sign-off)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 3,775 (final, own cells)
     - release_1_0.rst

   * - same run
     - 5a84482
     - pifo_top
     - GDS, views, sign-off (SIGNOFF OPEN: slack, clocks)
     - +45.0 (sign-off)
     - 0
     - -7.7 (SS, sign-off), +1.0 (FF)
     - 0
     - 0
     - 3,802 (final, own cells)
     - release_1_0.rst

   * - top sign-off beside the own checks, peak memory of each step (copy of the release 1.0 build)
     - 94e2970
     - pifo_top
     - sign-off stopped by the kernel for memory once ir started beside it (slack open as in release 1.0 until then), own checks all PASS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - signoff_memory.rst

   * - make views views-check with the SDC views resolved to numbers (copy of the release 1.0 build)
     - 5a84482 (build)
     - both
     - views, views-check PASS, 18 SDC views read without the sign-off tool
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - views_sdc.rst

   * - top clock as a spine and balanced tree, trial 3 (release 1.0 placement)
     - 94e2970 + TOP_CLOCK=tree
     - pifo_top
     - global route
     - +7.3
     - 0
     - -25.1 (FF)
     - 0
     - \-
     - \-
     - top_clock_spine.rst

   * - same, trial 4 (control branch two stages longer)
     - 94e2970 + TOP_CLOCK=tree
     - pifo_top
     - global route
     - -20.5
     - -245.9
     - -9.0 (FF)
     - 0
     - \-
     - \-
     - top_clock_spine.rst

   * - dequeue pins at the partition's west corner (rebuilt from the release synthesis)
     - d8b4a7f
     - pifo_partition
     - final database and timing views, no sign-off
     - +12.9 (final)
     - 0
     - +11.3 (SS), +10.0 (FF), final
     - 0
     - 0
     - 3,778 (final, own cells)
     - north_ports.rst

   * - dequeue registers in the column west of each partition, strips without rows
     - 97a0568
     - pifo_top
     - global route (16 of 257 port registers over 56 ps at SS, 32 at TT and FF)
     - +1.3
     - 0
     - +9.9 (FF)
     - 0
     - \-
     - not read
     - north_ports.rst

   * - same, port registers pulled in from 25 ps
     - ae7f9b0
     - pifo_top
     - global route (no port register over 56 ps at SS, 16 at TT and FF)
     - +2.8
     - 0
     - +15.0 (FF)
     - 0
     - \-
     - 3,810 (global route, own cells)
     - north_ports.rst

   * - trial: repeater halfway up far late port branches (not kept)
     - d5672db + trial
     - pifo_top
     - global route (32 of 257 port registers over 56 ps at SS, TT and FF)
     - +2.7
     - 0
     - +15.0 (FF)
     - 0
     - \-
     - not read
     - north_ports.rst

   * - top clock as column trees below the spine and tree's taps (release
       placement)
     - fd4cf3f + TOP_CLOCK=columns
     - pifo_top
     - global route
     - -5.0
     - -9.4
     - +10.7 (FF)
     - 0
     - \-
     - \-
     - top_clock_columns.rst

   * - make signoff in a clean clone, top buffer ECO by default, then make views
     - 224784c
     - pifo_partition
     - GDS, views, sign-off (SIGNOFF PASS)
     - +10.9 (sign-off)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 3,775 (final, own cells)
     - make_signoff_224784c.rst

   * - same run
     - 224784c
     - pifo_top
     - GDS, views, sign-off (SIGNOFF FAIL: a stale pending row under slack; clocks open)
     - +44.6 (sign-off)
     - 0
     - +0.4 (SS, sign-off), +0.2 (FF)
     - 0
     - 0
     - 3,804 (final, own cells)
     - make_signoff_224784c.rst

   * - make signoff of the functional ECO laid out anew, north-port floorplan, scan_en timed in shift
     - 4f47dad
     - pifo_partition
     - GDS, sign-off (SIGNOFF PASS)
     - +13.0 (sign-off)
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 3,778 (final, own cells)
     - make_signoff_4f47dad.rst

   * - same run
     - 4f47dad
     - pifo_top
     - GDS, sign-off (SIGNOFF FAIL: slack, electrical; clocks open)
     - +27.5 (sign-off, func); -3,126.2 (shift, scan_en)
     - 0 (func)
     - -5.3 (SS), -2.0 (FF)
     - 0
     - 0
     - 3,829 (final, own cells)
     - make_signoff_4f47dad.rst

   * - make signoff build, read at global route (4 of 257 port registers over
       56 ps at SS, 14 at TT, 20 at FF)
     - 4f47dad
     - pifo_top
     - global route
     - +0.5
     - 0
     - +10.5 (FF)
     - 0
     - \-
     - not read
     - north_port_clock.rst

   * - same placement, port registers trimmed on a global route in the
       clock-tree stage (no port register over 45 ps at SS, TT or FF)
     - 4f47dad + routed port trim
     - pifo_top
     - global route
     - -0.3
     - -0.3
     - +4.8 (FF)
     - 0
     - \-
     - not read
     - north_port_clock.rst

   * - scan_en timed at the top over five functional cycles in the flow's
       constraints, read at placement in shift mode (-2,890.1 ps before on
       the same synthesis)
     - 4f47dad + scan_en cycles
     - pifo_top
     - detailed placement
     - +68.1 (func); +1,286.7 (shift)
     - 0 (func)
     - -24.3 (ideal clocks)
     - \-
     - \-
     - not read
     - make_signoff_4f47dad.rst

   * - the same with both scan_en multipliers on the capturing clock, built
       from placement through the clock tree (before the tree stage's repair)
     - 4f47dad + scan_en cycles (-end)
     - pifo_top
     - clock tree built
     - -174.0
     - -1,458.2
     - -95.6 (SS), -75.6 (FF)
     - \-
     - \-
     - not read
     - make_signoff_4f47dad.rst

   * - M2 and M3 closed over the strips, built from placement through
       global route
     - 1abe39d + strip closure (dc44a9d)
     - pifo_top
     - global route
     - -4.6
     - -6.6
     - +31.4 (SS), +11.6 (FF)
     - 0
     - \-
     - not read
     - strip_layers.rst
   * - second ECO pass on the ECO database of make signoff at 4f47dad
     - 4f47dad + second pass (dc44a9d)
     - pifo_top
     - second ECO pass, extracted
     - +26.6
     - 0
     - +9.2 (SS), +10.1 (FF)
     - \-
     - 0
     - not read
     - eco_second_pass.rst
   * - make signoff in a clean clone; the top's ECO stopped on check_placement
       (padding) after the swap stage widened a buffer against a tap cell
     - a4cb817
     - pifo_top
     - ECO (stopped)
     - +33.7 (swaps done)
     - 0
     - -3.6 (SS), -6.8 (FF)
     - 0
     - 0 (detailed route)
     - not read
     - make_signoff_9f59067.rst
   * - make signoff, the top rebuilt from its ECO in the same folder, with
       two free sites kept beside a widened buffer
     - 9f59067
     - pifo_partition
     - GDS, sign-off (SIGNOFF PASS)
     - +13.0 (sign-off)
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 3,778 (final, own cells)
     - make_signoff_9f59067.rst
   * - same run
     - 9f59067
     - pifo_top
     - GDS, sign-off (SIGNOFF FAIL: clocks, port-register skew at SS)
     - +36.0 (sign-off, func); +1,278.0 (shift, scan_en)
     - 0
     - +10.8 (SS), +8.7 (FF)
     - 0
     - 0
     - 3,842 (final, own cells)
     - make_signoff_9f59067.rst
   * - make signoff in a clean clone, port registers found without the test
       inputs; stopped during the top's global route
     - 8395dc0
     - pifo_top
     - global route (stopped)
     - \-
     - \-
     - \-
     - \-
     - \-
     - not read
     - top_clock_estimate.rst
   * - make signoff in a clean clone, clock wires estimated at their
       extracted R and C in the top's clock stage
     - 701608f
     - pifo_partition
     - GDS, sign-off (SIGNOFF PASS)
     - +13.0 (sign-off)
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 3,778 (final, own cells)
     - make_signoff_701608f.rst
   * - same run
     - 701608f
     - pifo_top
     - GDS, sign-off (SIGNOFF FAIL: only the stale pending row
       pifo_top:clocks; every item passed)
     - +35.2 (sign-off, func); +1,285.8 (shift, scan_en)
     - 0
     - +8.5 (SS), +10.8 (FF)
     - 0
     - 0
     - 3,833 (final, own cells)
     - make_signoff_701608f.rst
   * - make counters and make increment-proof on the RTL, then with a fault that leaves the incrementer's bits 24 to 31 undriven
     - 3cdbf1f
     - pifo_top (RTL)
     - BENCH PASS in 50,348,688 cycles, proof SUCCESS; with the fault BENCH FAIL (INSERTED and DEQUEUED 0x00001000) and a counterexample
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - counter_carry.rst
   * - .ci/run (make ci) on a clean clone with an empty HOME, the counter bench moved to make signoff; make ci on a copy with the incrementer fault
     - a17457b
     - both
     - rc 0 in 741 s (1,630 s at 3cdbf1f); with the fault make ci stops at the incrementer proof in 0.1 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ci_time.rst
   * - make signoff from a clean clone, the counter bench beside the partition's flow, pifo_top:clocks no longer pending
     - a17457b
     - pifo_top
     - GDS, SIGNOFF PASS at both levels, every own check and the counter bench pass
     - +35.2 (sign-off, func); +1,285.8 (shift, scan_en)
     - 0
     - +8.5 (SS), +10.8 (FF)
     - 0
     - 0
     - 3,833 (final, own cells)
     - make_signoff_a17457b.rst
