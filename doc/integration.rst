=================================
Ovenbird-PIFO Integration Notes
=================================

Ovenbird-PIFO is a hard block of 880.20 x 176.04 um in the ASAP7 PDK. The die
holds 64 of them, one for each 800G port group. Each block contains four
hardened partitions (pifo_partition) and twelve SRAM macros. Its long edges
face the packet buffer (south) and the egress pipeline (north). The ports and
their behaviour are specified in the Interface manual.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Edge
     - Pins
     - Placement
   * - south
     - in_valid, in_ready, in_desc
     - Port p lies under its rank-ALU column, between its flow table and
       its partition.
   * - north
     - deq_req_valid, deq_req_ready, deq_ptr_valid, deq_ptr
     - Port p lies over its partition.
   * - west
     - core_clk, axi_clk, core_rst_n, axi_rst_n, axi_* (AXI4-Lite),
       test_mode, scan_en, scan_in, scan_out
     - The pins run along the whole edge, beside the control region.

Port 0 is the westmost port on both long edges. The slices lie at a pitch of
203.97 um east of a control region 60 um wide. The pins are on M4 and M5, and
their coordinates are given in pifo_top.lef (section Hand-off views).

The block was closed with each input driven by a BUFx2_ASAP7_75t_R and each
output loaded by 10 fF. The input and output delays that the chip must meet
are listed in the Interface manual, section Port timing. The chip-level wiring
to each pin must fit the time left outside the block.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Clock
     - Requirement at the pins
   * - core_clk
     - reference for the core ports
   * - axi_clk
     - core_clk divided by 2 outside the block, rising edges aligned with
       core_clk, arriving 0 to 100 ps after core_clk at every corner

The periods are those of the Specification, section Clocks, resets and modes,
which also gives the clocks of shift mode. The two clocks are timed together
as synchronous clocks, and the hand-off between them has no synchronizer.
Nothing in the block is asynchronous.

Every mode was closed with the axi_clk window as inter-clock uncertainty. A lag
outside the window therefore breaks hold at FF or setup on the crossing paths.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Sampled on
     - Logic reset
   * - core_rst_n
     - core_clk
     - the core
   * - axi_rst_n
     - axi_clk
     - the AXI slave

Both resets are synchronous and active low. Both clocks must run while a reset
is low. At power-up both resets must be asserted, because neither one resets
the logic of the other. The testbench holds both low for 24 core_clk cycles
and then releases axi_rst_n first and core_rst_n second. Later, either reset
can be asserted alone.

The minimum pulse widths and the outcome of each reset are given in the
Interface manual, section Resets. After a core reset the block rewrites its
flow tables before the AXI slave accepts an access (Interface manual, section
Core reset). The ports stay closed until software enables them.

Power
=====

The block has one supply pair (VDD and VSS) and takes M8 and M9 for power
only. Bumps lie on a 50 um grid over the whole block, in rows that alternate
between VDD and VSS, with two rows of each rail across the block height. M9
and M8 straps run under the bump rows, and M7 straps cover the block.

.. list-table:: Bumps
   :header-rows: 1
   :widths: 50 50

   * - Rail
     - Bumps
   * - VDD
     - 34
   * - VSS
     - 36

The bump coordinates are written by flow/bumps.py and listed as power.sources
in signoff/pifo_top.toml.

.. list-table:: Power at SS, 100 C, with macros (estimates, runs/power_ir.rst)
   :header-rows: 1
   :widths: 50 50

   * - Workload
     - Power (mW)
   * - full load
     - 54.33
   * - one port
     - 17.24
   * - idle
     - 4.98

The block limit of 3% static IR drop at 1.25 x full load is 2.4% at full
load, because the drop scales with power. The specification gives 2.0% of it
to the top and 0.4% to the partition, and sign-off judges each level at full
load. The drops below were measured at 1.25 x full load and still lie within
those shares.

.. list-table:: Static IR drop at 1.25 x full load
   :header-rows: 1
   :widths: 34 33 33

   * - Level
     - Share of 0.63 V
     - Measured (VSS)
   * - pifo_top
     - 2.0%
     - 1.63%
   * - pifo_partition
     - 0.4%
     - 0.395%

The IR budget covers the drop from the bump to the cell, and the block's two
shares take all of it. The drop in the package and in the bumps themselves must therefore
come out of the chip budget. The chip must feed every bump in pifo_top.lef.

Test
====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pin
     - Use
   * - test_mode
     - 0 in functional mode, 1 in shift and capture. Each clock gate is
       transparent while it is 1.
   * - scan_en
     - 1 in shift, 0 otherwise. The SRAM wrappers hold chip enable and
       write enable low while it is 1.
   * - scan_in[75:0], scan_out[75:0]
     - 76 scan chains (table Scan chains)

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 26 14 20 20 20

   * - Bits
     - Clock
     - Contents
     - Flops a chain
     - scan_out against scan_in
   * - [16p+15:16p], p = 0 to 3
     - core_clk
     - partition p
     - 201 (197 on bit 16p+15)
     - inverted
   * - [72:64]
     - core_clk
     - top logic
     - 327
     - inverted
   * - [73]
     - core_clk
     - top logic
     - 324
     - true
   * - [74]
     - axi_clk
     - AXI slave
     - 81
     - inverted
   * - [75]
     - axi_clk
     - AXI slave
     - 80
     - true

The chain lengths are those of the final netlists. make scan-shift shifts
every chain through the routed netlists at 100 MHz and checks that no SRAM
enable rises meanwhile. A pattern needs 327 shift cycles, and each chain holds
flops of one clock domain.

scan_en is timed as data in shift mode, with a budget of 5,000 ps after a
shift clock edge at the block's pin. On the layout of make signoff at
701608f it reaches every scan flop ahead of the next shift edge with
1.286 ns to spare at SS, 2.525 ns at TT and 3.180 ns at FF, so it settles
within one shift cycle: scan_en may change up to 5,000 ps after a shift edge
and is then stable at the next edge, ahead of the capture clocks or of the
first shift after them. The partition alone meets the budget with 1.50 ns
to spare.

The scan flop (SDFHx1) has only an inverted output. The data therefore
alternate in polarity along a chain, and a chain of odd length inverts. In
test mode each SRAM wrapper loads its read register with its write data, so
the logic ahead of each macro is observable. The macro outputs feed the logic
behind them as in functional mode.

Hand-off views
==============

make views writes the views of both levels into build/views from the final
databases. Each file is named by its level and by its corner or mode.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - View
     - pifo_partition
     - pifo_top
   * - GDS
     - pifo_partition.gds
     - pifo_top.gds, with the four partitions merged in
   * - LEF
     - pifo_partition.lef, the abstract that the top is built with
     - pifo_top.lef, with signal pins, obstructions on M1 to M9 over the
       whole outline, and VDD and VSS pins on M9 at every bump
   * - Liberty
     - pifo_partition_ss.lib, _tt.lib, _ff.lib
     - pifo_top_ss.lib, _tt.lib, _ff.lib (timing models)
   * - Verilog
     - pifo_partition.v as timed, pifo_partition_lvs.v with supplies and
       physical cells
     - pifo_top.v, pifo_top_lvs.v
   * - SPEF
     - pifo_partition_ss.spef, _tt.spef, _ff.spef
     - pifo_top_ss.spef, _tt.spef, _ff.spef
   * - SDC
     - pifo_partition_MODE_CORNER.sdc for func, shift and capture at ss,
       tt and ff
     - pifo_top_MODE_CORNER.sdc, as for the partition

The timing models are written one corner per session from the routed netlist
and its extraction. They use the functional constraints less set_driving_cell
and set_load, because the model counts a port's driver and load into every
arc and the chip adds its own. Clock-to-output arcs carry a max table only,
so a hold check at the chip on the block outputs uses the max delay.
Input constraints count from the clock pin and include the insertion delay of
the block.

make views-check compares the top's model with flat timing of the routed top
on the inputs and outputs of port 0. It fails beyond 5 ps. The worst
difference on the build of release 1.0 was 2.36 ps
(runs/release_1_0.rst).

The flow and sign-off give each port budget against the mean clock arrival of
the level's registers, through a helper of the sign-off tool that picks the
register nearest the mean as the budget's reference pin. The SDC views need no
such helper. Each is written for one mode and corner from the flow's
constraints, with every budget stated as a plain delay against the clock's
ideal edge. The reference register's clock arrival at that corner is added to
an input budget and taken off an output budget, late for -max and early for
-min, which is how OpenSTA times a delay with a reference pin. Each file
names its reference register and that register's arrivals in its header, and
holds only at its own corner. make views-check reads every SDC view in an
OpenSTA session where the tool's install is not visible, and compares each
port's setup and hold slack with the flow's constraints on the same netlist
and extraction. It fails beyond 0.5 ps.

The kit has one extraction rule set, and the three SPEF files of a level
differ only in their headers.

Memories
========

Each slice holds one fakeram7_2048x39 and each partition two fakeram7_64x256.
These fakeram macros of the ASAP7 platform are placeholders with a footprint,
pins and blockages (LEF) and a typical-corner Liberty view only. They have no
layout, no transistor netlist and no slow or fast view. Both GDS files hold
them as empty cells, and the simulation models of them in tb/models are
behavioural.

A production memory must keep the pins, footprint and orientation of its
placeholder. The block must then be timed again at every corner with the
views of that memory.

Estimates
=========

Figures that rest on models without characterised data are estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Figure
     - Basis
   * - SRAM timing
     - the typical-only fakeram views (section Memories), derated by 10% at
       every corner (240 ps clock to read data, 55 ps setup and hold)
   * - SRAM power
     - 2.0 mW per fakeram7_64x256 and 3.5 mW per fakeram7_2048x39 at full
       enable, scaled by the measured enable duty
   * - static IR drop
     - the power of section Power, which includes the SRAM power estimate

Open items
==========

The partition and the top read SIGNOFF PASS in the make signoff at
a17457b, which did not compare the lock (Status in the README). Each item in
the table stands open in signoff/pending, with the figures of the make
signoff at 701608f, which a17457b repeated.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - What it means for the chip
   * - top clock tree
     - The tree has 663.1 ps of insertion delay to the latest register at
       SS, 108.5 ps of register skew (96.3 ps at FF) and 4,835 hold buffers, against goals
       of about 600 ps, 60 ps and 1,500. Setup is met with them at every
       corner, but they cost area and clock power.
   * - size
     - The block has 131,736 placed cells against about 109,000. The excess
       comes from the partition size at the lowest allowed sublist count and
       from the hold buffers of the top.
   * - capacity and merges
     - A port guarantees 320 descriptors (8 per sublist), and sparse
       sublists are never merged. The requirements ask for 16 per sublist
       and for merges (Design Review, section Open deviations).
   * - partition clock gating
     - All flops of a partition sit behind its root gate, and 82.3% of them
       also sit behind a register-group gate. The block as a whole gates
       98.6%.
   * - router recheck
     - The router's check of a finished database reports markers that come
       from its tiling. None of them stays when checked in a window of its
       own. Sign-off DRC passes at both levels.
   * - surviving mutants
     - Six mutants survive the testbenches at the two levels. The RTL shows
       that none of them changes an output. Both levels meet their mutant
       limits.
