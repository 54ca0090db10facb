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
   :widths: 16 24 60

   * - Clock
     - Period
     - Requirement at the pins
   * - core_clk
     - 1.1199 ns (892.9 MHz)
     - reference for the core ports
   * - axi_clk
     - 2.2398 ns
     - core_clk divided by 2 outside the block, rising edges aligned with
       core_clk, arriving 0 to 100 ps after core_clk at every corner

The two clocks are timed together as synchronous clocks, and the hand-off
between them has no synchronizer. The chip must therefore hold axi_clk inside
the window of 0 to 100 ps after core_clk at the block pins. The block is
closed with that window as source latency on axi_clk in every mode. A lag
outside it breaks hold (at FF) or setup on the hand-off paths. Nothing in the
block is asynchronous.

In shift mode both clocks run at 10 ns (100 MHz). In capture mode they run at
their functional periods.

Resets
======

core_rst_n and axi_rst_n are synchronous and active low, each sampled on its
own clock. Either can be asserted alone. The Interface manual, section
Resets, gives the minimum pulse widths and the outcome of each. After a core
reset the block spends 2,048 core_clk cycles rewriting its flow tables before
the AXI slave accepts an access, and the ports stay closed until software
enables them.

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
   :widths: 26 16 20 38

   * - Bits
     - Clock
     - Contents
     - Length and output polarity
   * - [16p+15:16p], p = 0 to 3
     - core_clk
     - partition p
     - not yet measured (stitched netlist)
   * - [73:64]
     - core_clk
     - top logic
     - not yet measured (stitched netlist)
   * - [75:74]
     - axi_clk
     - AXI slave
     - not yet measured (stitched netlist)

Each chain holds at most 500 flops of one clock domain. The scan flop
(SDFHx1) has only an inverted output, so the data alternate in
polarity along a chain, and each chain's parity must be taken into account
in the test patterns. In test mode each SRAM wrapper passes its write data to
its read data.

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
     - not yet measured (abstract of the final layout)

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
   * - power at full load, idle and one port (SS)
     - 53.47, 5.17 and 17.19 mW with macros (make power)
   * - static IR drop inside the block at full load
     - at most 2.4% (2.0% top, 0.4% partition); measured 1.27% top and
       0.19% partition (make ir, 1.59% and 0.24% at 1.25 x full load)

The IR budget covers the drop from the bumps to the cells. The package and
bump drop are outside it.

Hand-off views
==============

The block is handed over as GDS, LEF, Liberty, a netlist, SPEF and SDC, all
built by make from the repository. The Liberty views are written one corner
at a time.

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
