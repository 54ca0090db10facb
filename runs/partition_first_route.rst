First route of the partition
============================

The back-end stages (clock tree, global route, detailed route, fill, final
extraction, GDS and the views for the top) were run on the partition placed
before the datapath was pipelined (first_placement.rst), to prove the stages
rather than the timing. make route-partition gds-partition, 8 OpenROAD
threads; then signoff run --only layout,decks,timing.

.. code-block:: text

   summary final slow setup_wns -379.0 setup_tns -636177.7 hold_wns 13.0
   summary final fast setup_wns 42.5 setup_tns 0.0 hold_wns 3.9
   [INFO DRT-0199]   Number of violations = 0.
   PASS drc (0 markers beyond the 10,343 that stock blocks show), lvs, routing,
        placement, grid, macros, clocks, sdc, constrained, exceptions, parasitics

Global route had no overflow (M2 56.5%, M3 42.4%, M4 37.0%, M5 9.0%, M6
10.2%). The detailed router cleared 10,109 violations to 0 in seven
iterations (45 minutes). The tree gave 314 ps of insertion at SS with 29 ps
of skew, and sign-off read 15.7 ps of port skew and 36 ps of clock slew.

What the run decided:

- Setup repair after the tree ran 5,000 iterations for 2 ps, so the flow
  repairs worst slack only (SETUP_REPAIR_TNS 0).
- The ICGx1 gates in front of the macro clock pins cost 188 ps of insertion,
  so they are upsized to ICGx4.
- Hold passed at both corners with 3.9 ps to spare at FF. Flat timing is
  expected to read 4 to 6 ps worse inside a block, so the hold margin is now
  12 ps.
- 17 scan ports wired after placement had no port buffer (electrical fails);
  the tree stage now buffers them.
- equiv failed already on the scan-inserted netlist: the flow ties the
  inferred clock gates' test enable to test_mode, which the RTL lacks. The
  sign-off configurations now hold test_mode at 0 with scan_en for the
  functional comparison.
- The SRAMs came out at the register mean (305 and 319 ps against 314 ps),
  not early, with +10 ps of hold at their inputs at FF and no hold buffers
  there. Clocking them early would cost setup on the write data, so they were
  left balanced.

The setup miss is that of the unpipelined RTL. The power and ir checks did
not run: the workload simulation read a netlist of an older RTL than the
bench. The top's tree stopped in hold repair (6,719 buffers): it balanced the
top's registers to the partitions' internal latency (934 ps of insertion at
SS), while axi_clk was built alone at 203 ps. The top needs a clock plan of
its own before it can be routed.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS WNS / TNS (ps)
     - SS hold
     - FF WNS
     - FF hold
   * - after the tree, before repair
     - -384.9 / -661,500
     - -21.1
     - +67.2
     - -20.3
   * - after the tree's repair
     - -327.4 / -536,300
     - +7.5
     - +81.5
     - +6.8
   * - after global route repair
     - -375.4 / -662,900
     - +10.0
     - +37.8
     - +6.8
   * - routed, extracted
     - -379.0 / -636,200
     - +13.0
     - +42.5
     - +3.9
