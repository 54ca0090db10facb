=================================
Ovenbird-PIFO Integration Notes
=================================

Ovenbird-PIFO is a hard block of 880.20 x 176.04 um in the ASAP7 PDK, one for
each 800G port group, so 64 sit on the die. It contains four hardened
partitions (pifo_partition) and twelve SRAM macros. Its long edges face the
packet buffer (south) and the egress pipeline (north), and its clocks,
resets, AXI4-Lite and test pins lie on the west edge. The ports and their
behaviour are specified in the Interface manual.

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

The periods are those of the Specification, section Clocks, resets and
modes, which also gives the shift-mode clocks. The two clocks are timed
together as synchronous clocks, and the hand-off between them has no
synchronizer. The block is closed with the axi_clk window as inter-clock
uncertainty in every mode, so a lag outside it breaks hold at FF or setup on
the crossing paths. Nothing in the block is asynchronous.

Resets
======

core_rst_n and axi_rst_n are synchronous and active low, each sampled on its
own clock, and both clocks must run while a reset is low. At power-up both
must be asserted, because the AXI slave resets only with axi_rst_n and the
core only with core_rst_n. The testbench holds both low for 24 core_clk
cycles and releases axi_rst_n first, then core_rst_n. Later, either can be
asserted alone. The Interface manual, section Resets, gives the minimum pulse
widths and the outcome of each. After a core reset the block rewrites its
flow tables before the AXI slave accepts an access (Interface manual,
section Core reset), and the ports stay closed until software enables them.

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
     - 76 scan chains, listed below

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
     - 201, bit 16p+15 197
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

The lengths are those of the final netlists (make scan-shift, which shifts
every chain through the routed netlists at 100 MHz and checks that no SRAM
enable rises meanwhile). A pattern needs 327 shift cycles. Each chain holds
flops of one clock domain. The scan flop (SDFHx1) has only an inverted output,
so the data alternate in polarity along a chain, and a chain of odd length
inverts. In test mode each SRAM wrapper passes its write data to its read
data.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Edge
     - Pins
     - Placement
   * - south
     - in_valid, in_ready, in_desc
     - port p under its rank-ALU column, between its flow table and its
       partition, port 0 westmost
   * - north
     - deq_req_valid, deq_req_ready, deq_ptr_valid, deq_ptr
     - port p over its partition, port 0 westmost
   * - west
     - core_clk, axi_clk, core_rst_n, axi_rst_n, axi_*, test_mode,
       scan_en, scan_in, scan_out
     - along the whole west edge, beside the control region
   * - all
     - pin coordinates
     - in pifo_top.lef (Hand-off views)

The pins are on M4 and M5. Slices lie at a pitch of 203.97 um east of a
control region 60 um wide. The block was closed with each input driven by a
BUFx2_ASAP7_75t_R and each output loaded by 10 fF. The input and output
delays that the chip must meet are listed in the Interface manual, section
Port timing. The chip-level wiring to each pin must fit the time left outside
the block.

Power
=====

The block has one supply pair (VDD and VSS). Bumps lie on a 50 um grid over
the whole block, in rows that alternate between VDD and VSS, with two rows of
each rail across the 176 um height. M9 and M8 straps run under the bump
rows, and M7 straps cover the block. The block takes M8 and M9 for power
only.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - bump coordinates
     - 34 VDD and 36 VSS bumps, listed as power.sources in
       signoff/pifo_top.toml and written by flow/bumps.py
   * - power at full load, idle and one port (SS, 100 C)
     - 54.33, 4.98 and 17.24 mW with macros, estimates (runs/power_ir.rst)
   * - static IR drop inside the block, 1.25 x full load
     - 2.0% of 0.63 V in the top and 0.4% in a partition, within the
       block's 3%; measured 1.63% and 0.395% (VSS), 2.02% added

The IR budget covers the drop from the bump to the cell, and the block uses
all of it. The drop in the package and the bumps themselves must come out of
the chip's own budget, and the chip must feed every bump of the block's LEF.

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
     - pifo_top.lef: signal pins, obstructions on M1 to M9 over the whole
       outline, and VDD and VSS pins on M9 at the 70 bumps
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
     - pifo_partition_func.sdc, _shift.sdc, _capture.sdc
     - pifo_top_func.sdc, _shift.sdc, _capture.sdc

The timing models are written one corner per session from the routed netlist
and its extraction, with the functional constraints less set_driving_cell and
set_load, because the model counts a port's driver and load into every arc
and the chip adds its own. Clock-to-output arcs carry a max table only, so a
hold check at the chip on the block's outputs uses the max delay. Input
constraints count from the clock pin and include the block's insertion delay.
make views-check compares the top's model with flat timing of the routed top
on the inputs and outputs of port 0 and fails beyond 5 ps (2.36 ps at worst
in the make signoff at c96c208, runs/closure_signoff.rst). The SDC views are
the files that sign-off reads, and they call at_mean_arrival from the signoff
tool's sdc.tcl. The kit has one extraction rule set, so the three SPEF files
of a level differ only in their headers.

Memories
========

The block holds twelve fakeram macros of the ASAP7 platform, one
fakeram7_2048x39 in each slice and two fakeram7_64x256 in each partition. They
are placeholders with a footprint, pins and blockages (LEF) and a
typical-corner Liberty view only. They have no layout, no transistor netlist
and no slow or fast view, so both GDS files hold them as empty cells, and the
block's simulation models of them are behavioural (tb/models). A production
memory must keep the pins, footprint and orientation of its placeholder, and
the block must then be timed again at every corner with the memory's own
views.

Estimates
=========

The following figures rest on models without characterised data and are
estimates:

- SRAM timing: the fakeram views have a typical corner only and are derated
  by 10% at every corner (240 ps clock to read data, 55 ps setup and hold),
- SRAM power: 2.0 mW per fakeram7_64x256 and 3.5 mW per fakeram7_2048x39 at
  full enable, scaled by the measured enable duty,
- static IR drop, since it rests on the power that includes the SRAM
  estimate.

Open items
==========

The partition is signed off. The top is not, and the items below stand open
in signoff/pending with the figures of the make signoff at c96c208.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - What it means for the chip
   * - top hold at SS
     - Three paths from scan_in[65] into slice 0 miss hold at SS by up to
       7.7 ps. Until the block is rebuilt, the chip must hold its scan_in
       inputs at least 8 ps longer than the minimum input delay of the
       Interface manual, section Port timing.
   * - north port-register skew
     - 22 of the 257 port registers on the north edge are clocked up to
       78.9 ps after the block's clock mean at SS, against 56 ps. Their
       outputs still meet the budgets of the Interface manual in sign-off,
       and the top's timing model includes the delay.
   * - top clock tree
     - 728.4 ps of insertion delay to the latest register at SS, 188.7 ps of
       register skew and 4,642 hold buffers, against goals of about 600 ps,
       60 ps and 1,500. The block meets timing with them. They cost area and
       clock power.
   * - size
     - 131,324 placed cells against about 109,000, from the partitions'
       size at the lowest allowed sublist count and from the top's hold
       buffers.
   * - capacity and merges
     - A port guarantees 320 descriptors (8 per sublist), and sparse
       sublists are never merged. The requirements ask for 16 per sublist
       and for merges (Design Review, section Open deviations).
   * - partition clock gating
     - 82.3% of a partition's flops sit behind a register-group gate, all
       behind its root gate. The block as a whole gates 98.6%.
   * - top ECO
     - The top's ECO stage changes cell flavours only and adds no buffer, so
       a late hold fix at the top needs a new route.
   * - router recheck
     - The router's own check of a finished database reports markers that
       come from its tiling, and none stays when checked in a window of its
       own. Sign-off's DRC passes at both levels.
   * - surviving mutants
     - Six mutants survive the testbenches at the two levels, each shown by
       the RTL to change no output. Both levels meet their mutant limits.
