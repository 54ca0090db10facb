Closing M2 and M3 over the strips
=================================

The strip between each partition and the north core edge is 6.48 um tall
and holds no rows. The scan nets that cross a partition from east to west
run through it, since the partition blocks M1 to M6 and M7 is vertical. In
make signoff at 4f47dad the router laid such a crossing on M2 (46 ohm/um
against 20 on M4 and 12 on M6), and with no buffer possible on the way the
far pin read 409.2 ps of slew against 320::

    net7304 {'M2': 145.7, 'M3': 37.6}    BUFx16f at (462.8, 167.9) to BUFx12 at (317.4, 130.4)

Fix
---

flow/strip_layers.tcl closes M2 and M3 over each strip for the global
router (set_global_routing_region_adjustment 1.0), in the global-route
stage and in the incremental routes of the ECO, so that the crossings take
M4 and M6. The legalisation after global-route repair and in the ECO may
move a cell up to 70 x 50 um (detailed_placement -max_displacement), since
a long-wire buffer placed over a partition has its nearest rows beyond it.
An earlier trial of the closure stopped there on DPL-0036 with the default
of 500 sites and 100 rows.

Trial
-----

Built from placement through global route on the synthesis of 4f47dad with
the flow of main (FLOW_THREADS=7). The clock stage read the same figures as
the scan_en trial of runs/make_signoff_4f47dad.rst. Global route ended with
no overflow and legalisation passed::

    [INFO DPL-0005] Max displacement: +/- 1296 sites horizontally, +/- 185 rows vertically.
    summary global_route slow setup_wns -4.6 setup_tns -6.6 hold_wns 31.4 hold_tns 0.0
    summary global_route fast setup_wns 349.3 setup_tns 0.0 hold_wns 11.6 hold_tns 0.0
    place4172/A                           320.00  382.08  -62.08 (VIOLATED)
    wire5023/A                            320.00  357.92  -37.92 (VIOLATED)

Two pins stayed over the limit. The net of wire5023 still crossed
partition 1 on M2 (149.3 um of M2 guides): the router had left open the
gcell row that spans the partition's north edge, and the net ran in the
0.22 um of that row above the partition. The net of place4172 crossed on
M4 (136.8 um) but reached the strip through 140 um of M2 and M3 in the
column beside the partition, from drivers at the height of the partition's
scan pins.

The region now reaches a micron into each partition, which blocks M2 and
M3 there anyway. A first global route of the same tree database, with no
repair, counted the M2 and M3 guides inside the strips:

.. list-table:: M2 and M3 in the strips at the first global route
   :header-rows: 1

   * - Region
     - Longest M2 or M3 run in a strip
     - Overflow
   * - from the partition's edge
     - 136.1 um, four nets (_00939_, net5020, net5046, net5044)
     - 0
   * - a micron into the partition
     - 5.5 um (deq_ptr[14], pin access at the strip's west end)
     - 0

The long approaches in the columns remain. They are ordinary rows, where
repair can place buffers, and the second ECO pass repairs slew on the
extraction of the routed nets (runs/eco_second_pass.rst).

Not run
-------

The trial was not routed. The make signoff of the next commit carries the
closure through to sign-off.
