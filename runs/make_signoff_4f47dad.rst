make signoff at 4f47dad
=======================

This run is the make signoff of commit 4f47dad, the first layout of the RTL
frozen at ae3c7d7 (tag refresh by every flow-table write, one ECC count with
the tag sweep, write readies after a write response) and the first routed
build of the north-port floorplan (runs/north_ports.rst). The shift
constraints of both levels now time scan_en as data. It ran in a clone whose
build folder began empty at 20:50 UTC, on 2026-12-24 from 21:49 to
00:45 UTC. The partition's stages had been built an hour earlier in
the same folder from commit 9d2935d, whose partition inputs are the same
file for file, so make reran only the partition's synthesis, which wrote the
same netlist, and took the rest as built. The run is therefore not a release
run, which would begin with an empty folder.

Verdicts
--------

::

    flow to GDS, pifo_partition: PASS
    flow to GDS, pifo_top: PASS
    signoff pifo_partition: SIGNOFF PASS pifo_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff pifo_top: SIGNOFF FAIL pifo_top (not signed off): 26 passed; failed: slack, electrical; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    scan-shift: PASS
    four-state: PASS
    flat-timing: FAIL
    clock-metrics: PASS
    design-metrics: PASS
    power: PASS
    gated-share-final: PASS
    ir: FAIL

The partition is signed off with its new dequeue pins and with scan_en timed
in shift (+1.50 ns at SS). The top's bench, gate-level bench, coverage,
mutants, equivalence, drc, lvs and routing pass. Its misses::

    fail hold/func/SS: -0.005315 ns (at least 0), in_desc[36] to gen_port[0].u_slice.op_length[9]$_DFF_P_/D; 1 of 7606 endpoints miss
    fail hold/func/FF: -0.001987 ns (at least 0), u_control.east_tag[10]$_DFF_P_/QN to gen_port[1].u_slice.reg_req_wdata[16]$_DFF_P_/SI; 1 of 7606 endpoints miss
    fail setup/shift/SS: -3.1262 ns (at least 0), scan_en to gen_port[3].u_partition/scan_en; 638 of 11022 endpoints miss
    fail setup/shift/TT: -0.41869 ns (at least 0), scan_en to gen_port[3].u_partition/scan_en; 1 of 11022 endpoints miss
    fail slew/func/SS: 7 pins over; worst wire4997/A 0.4092 ns (at most 0.32), wire5017/A 0.388 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.071111 ns (at most 0.055995), u_reset_test.core_rst_west_n$_DFF_P_/CLK at 0.7051, mean 0.634; 8 of 257 port registers over

The two hold misses repeat in every mode. The slew misses repeat in every
mode at SS, TT (6 pins) and FF (2 pins).

Scan enable in shift
--------------------

With scan_en free in shift, the top misses setup by 3.126 ns at SS, and flat
timing of both netlists by 3.309 ns. The partition alone meets its budget
(scan_en at 5,800 ps after its pin) with 1.50 ns to spare, although its own
fan-out is a chain of 20 buffers of about 27 loads each (2.55 ns at SS)::

    5.8000    6.0791 ^ input external delay
    0.0825    6.1644 ^ input36/Y (BUFx2_ASAP7_75t_R)
    0.1308    6.2953 ^ place3444/Y (BUFx3_ASAP7_75t_R)
    ...
    0.1465    8.6190 ^ place3345/Y (BUFx3_ASAP7_75t_R)
    0.0151    8.6341 ^ count[194]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

The flow's constraints false-path scan_en for setup, so its repair builds
such chains at both levels and the placer weights none of its nets. At the
top the chain to the partitions and the partition's own add up to about 8 ns
behind a 5 ns input budget. The layout therefore needs two shift cycles for
scan_en to settle (integration notes, section Test).

Since this run the top's flow constraints time scan_en for setup against five
functional cycles (5 x 1,119.9 ps less its 560 ps input delay, 5,040 ps, the
shift budget of 5,000 ps at the pin), with hold kept at the launching edge.
On the same synthesis, at placement with ideal clocks, the shift report of
the flow went from -2,890.1 to +1,286.7 ps, and func setup read +68.1 ps.

The first build of that change through the clock tree read -4,459.6 ps of
hold after the tree, at the scan-enable pins of the axi_clk flops
(u_control.req_write, SE). scan_en is timed against core_clk, and for a path
into axi_clk the setup multiplier counts axi_clk cycles while the hold
multiplier, by default, counts core_clk cycles, so the hold check landed
4.48 ns after the launching edge. Both multipliers now count the capturing
clock (-end). Built again from placement, the tree stage read -95.6 ps of
hold at SS and -75.6 ps at FF before its repair, against -103.2 and
-83.8 ps in this run, and setup -174.0 ps against -209.1 ps. After the tree
stage's repair it read setup +6.3 ps at SS and hold +12.8 ps at SS and
+10.4 ps at FF, against -120.1, +12.4 and +3.6 ps in this run. Nothing later
than the tree stage was run.

Slew on the scan outputs
------------------------

The seven pins over the limit are the inputs of long-wire buffers on the
scan-output nets of partitions 2 and 3, which run west to the block's scan
pins. Each crosses the next partition westward in the strip between that
partition and the north core edge, which has no rows since the north-port
change, so no buffer can stand on the way. The router laid the 146 um
crossing on M2 (46 ohm/um against 20 on M4 and 12 on M6)::

    net7304 {'M2': 145.7, 'M3': 37.6}    BUFx16f at (462.8, 167.9) to BUFx12 at (317.4, 130.4)

At global route these pins read about 336 ps, and the ECO's repair_design,
which has no parasitics for the nets that it makes (EST-0027), added a BUFx2
beside the driver. A trial that closed M2 and M3 over the strips at global
route (set_global_routing_region_adjustment 1.0) stopped in the legalisation
of the global-route repair (DPL-0036 on six long-wire buffers), so it was
not pursued here.

Hold after the ECO
------------------

The top's ECO made 36 cells (15 slew buffers, 20 hold buffers and a resize)
and routed every net again, ending at 0 violations. Its repair margin of 5 ps
left one endpoint 5.3 ps short at SS and one 2.0 ps short at FF on the final
extraction. The SS miss is a south port register of slice 0 (op_length[9]),
clocked 71 ps after the mean, against an input budget taken at the mean.

Figures
-------

.. list-table:: 224784c against this run (sign-off figures unless named, ps)
   :header-rows: 1

   * - Figure
     - 224784c
     - 4f47dad
   * - partition setup / hold
     - +10.9 SS / +9.8 FF
     - +13.0 SS / +10.0 FF
   * - partition shift setup (scan_en)
     - not timed
     - +1,504.5 SS
   * - top setup, func SS
     - +44.6
     - +27.5
   * - top hold at SS / TT / FF
     - +0.4 / +9.3 / +0.2
     - -5.3 / +9.0 / -2.0
   * - top shift setup at SS (scan_en)
     - not timed
     - -3,126.2
   * - port registers over 56 ps, SS / TT / FF
     - 22 / 16 / 0
     - 8 / 0 / 0
   * - latest port register at SS
     - +79.1 (deq_ptr[1])
     - +71.1 (core_rst_west_n)
   * - slew pins over the limit at SS
     - 0
     - 7 (409.2 at worst)
   * - core_clk skew SS / FF, flat (make clock-metrics)
     - 187.1 / 83.5
     - 164.0 / 90.1
   * - core_clk insertion SS, mean / latest
     - 637.6 / 727.7
     - 643.6 / 727.5
   * - placed cells (make design-metrics)
     - 131,349
     - 131,744 (4 x 27,008 + 23,712)
   * - top hold buffers (make hold-classes)
     - 4,663
     - 4,834
   * - SLVT cells
     - 21
     - 6
   * - standard-cell power, idle / one port / full load (mW)
     - 3.43 / 9.71 / 28.78
     - 3.40 / 9.68 / 28.82 (11.8% / 33.6%)
   * - static IR drop at 1.25 x full load, top / partition
     - 1.63% / 0.395%
     - 1.63% / 0.270%

make ir reports every drop within its limit but fails its own consistency
check: the top's drop run counts 4.93 mW of top cells at full load against
5.11 mW in the power check, 3.6% apart where 3% is allowed. The cause was
not found in this session.

Memory
------

No step was stopped. The top's sign-off peaked at 21.66 GB and ir at
26.03 GB, the machine at 27.98 GB with three trials beside the run.

Not run
-------

make views, make views-check and the top's make route-recheck were not run on
this build. The partition's router recheck gave 334 markers in its tiles and
none stayed, so that tool row stands. The north-port clock trims
(runs/north_port_clock.rst) and the scan_en constraint above come after this
run and were judged before routing only.
