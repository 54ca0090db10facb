make signoff at 701608f
=======================

This run lays out the RTL frozen at ae3c7d7 with the two changes to the
top's clock stage since 9f59067. The stages that find port registers from
the paths of the inputs leave the test inputs (test_mode, scan_en) out
(8395dc0), and the clock stage estimates clock wires at their extracted
resistance and capacitance, balancing the taps and trimming the port
registers on that estimate instead of a global route (701608f,
runs/top_clock_estimate.rst).

How it ran
----------

make signoff of 8395dc0 began at 12:48 UTC on 2026-12-25 in a clone whose
build folder was empty. Its clock stage trimmed 257 port registers, not
3,267 as at 9f59067, but left them from -35.1 to +65.5 ps at global route.
Read with the fitted clock estimate, that clock stage's database put
core_rst_west_n about 78 ps after the mean at SS (runs/top_clock_estimate.rst).
The run was stopped during the top's global route.

make signoff of 701608f began at 14:03 UTC in a new clone whose build
folder was empty, and ran end to end with FLOW_THREADS=10,
SIGNOFF_BESIDE_THREADS=4 and SIGNOFF_THREADS=10. (A first start of the same
commit at 13:53 was stopped by mistake after seven minutes, and its folder
was emptied before the second.) The partition's flow ended at 14:49, the
top's clock stage at 15:08, its global route at 15:53 (45 minutes, 28 of
them in hold repair), its detailed route at 16:12 and its ECO stage at
17:11. At 17:17, once the flow's final extraction read every port register
within 56 ps at SS and FF, the clone's signoff/pending moved to d5f8835,
which drops the row pifo_top:clocks, since sign-off fails on a pending row
under which nothing fails. That commit changes no other file.
The top's sign-off ended at 18:33, and the own checks and make ir at
18:45.

The clock stage estimated the clock wires with the fitted R and C, balanced
the taps on that estimate and trimmed 257 port registers::

    pull in leafbuf_425310 from clknet_leaf_2_core_clk_tap_4_net to clknet_1_0__leaf_core_clk_tap_4_net: 16 registers +48.6 to +33.4 ps
    push out 2 port registers on clknet_2_3_0_core_clk_tap_1_net_regs, -65.0 to -65.0 ps
    push out: 4 delay buffers; 257 port registers from -31.8 to +33.6 ps

Its hold and setup repair, on the same estimate, ended at setup +9.2 ps and
hold +13.2 ps at SS. The route stage reads the clock through the route
estimate, which now shows the tree tilted the other way (225.1 ps of skew
at SS, against 79.8 ps on 9f59067), and its hold repair found 2,309
endpoints with misses down to -74.1 ps and inserted 3,566 hold buffers
(3,162 on 9f59067). The routed top came out with setup +36.8 ps and hold
-3.2 ps at SS and +1.1 ps at FF before the swaps (-25.2 and -19.0 ps on
9f59067). The swap stage made one slew and one hold move, the buffer ECO
changed 4 cells and routed all 24,372 nets again to 0 violations, and the
second pass changed 16 cells and routed 31 nets again to 0. The flow's final
extraction read setup +35.2 ps and hold +10.4 ps at SS and +10.8 ps at FF::

    clock core_clk slow insertion 621.9 min 554.6 max 663.1 skew 108.5 registers 3267
    clock core_clk fast insertion 388.8 min 336.8 max 433.1 skew 96.3 registers 3267

Read with that extraction at SS and FF, the 257 port registers stood from
-43.4 to +26.5 ps of the mean at SS and from -32.6 to +40.6 ps at FF.

Verdicts
--------

::

    flow to GDS, pifo_partition: PASS
    flow to GDS, pifo_top: PASS
    signoff pifo_partition: SIGNOFF PASS pifo_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff pifo_top: SIGNOFF FAIL pifo_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    scan-shift: PASS
    four-state: PASS
    flat-timing: PASS
    clock-metrics: PASS
    design-metrics: PASS
    power: PASS
    gated-share-final: PASS
    ir: PASS

The top's one failed item is the pending row itself::

    FAIL  clocks       24 of 25 items passed, 3747 s
            fail pending/*: nothing fails under the pending row pifo_top:clocks: remove the row

The sign-off command read signoff/pending when the top's run began, before
the clone moved to d5f8835, so the change came too late for this run. Every
port-skew item passed::

    pass port_skew/func/SS/core_clk 0.043353 ns (at most 0.055995), gen_port[3].u_slice.op_flow[2]$_DFF_P_/CLK at 0.5785, mean 0.6219; 0 of 257 port registers over
    pass port_skew/func/TT/core_clk 0.03518 ns (at most 0.055995), deq_ptr[45]$_DFF_P_/CLK at 0.5102, mean 0.475; 0 of 257 port registers over
    pass port_skew/func/FF/core_clk 0.040561 ns (at most 0.055995), deq_ptr[45]$_DFF_P_/CLK at 0.4293, mean 0.3888; 0 of 257 port registers over

No sign-off run of the top has been made with the row removed, so the top is
not signed off. That run, on this build, is the next step.

Figures
-------

.. list-table:: 9f59067 against this run (sign-off figures unless named, ps)
   :header-rows: 1

   * - Figure
     - 9f59067
     - 701608f
   * - partition setup / hold
     - +13.0 SS / +10.0 FF
     - +13.0 SS / +10.0 FF (same partition layout)
   * - top setup, func SS
     - +36.0
     - +35.2
   * - top hold at SS / TT / FF
     - +10.8 / +13.2 / +8.7
     - +8.5 / +19.8 / +10.8
   * - top shift setup at SS / TT / FF (scan_en)
     - +1,278.0 / +2,518 / +3,180
     - +1,285.8 / +2,525.3 / +3,179.5
   * - flat timing, setup func SS / shift SS, hold SS / FF (make flat-timing)
     - +12.6 / +1,114.1, +18.9 / +8.7
     - +35.2 / +1,132.4, +5.0 / +10.1
   * - worst slew (limit 320)
     - 303.8 (input272/Y, SS)
     - 295.9 (input256/Y, SS)
   * - port registers over 56 ps, SS / TT / FF
     - 31 / 0 / 0
     - 0 / 0 / 0
   * - worst port register against the mean, SS / TT / FF
     - 74.4 / 41.6 / 24.4
     - 43.4 / 35.2 / 40.6
   * - core_clk skew SS / FF, flat (make clock-metrics)
     - 162.6 / 63.3
     - 108.5 / 96.3
   * - core_clk insertion SS, mean / latest
     - 642.5 / 723.2
     - 623.6 / 663.1
   * - placed cells (make design-metrics)
     - 131,829 (4 x 27,008 + 23,797)
     - 131,736 (4 x 27,008 + 23,704)
   * - top hold buffers (make hold-classes)
     - 4,800
     - 4,835
   * - SLVT cells
     - 1
     - 0
   * - standard-cell power, idle / one port / full load (mW)
     - 3.43 / 9.74 / 28.88
     - 3.39 / 9.67 / 28.82 (11.7% / 33.6%)
   * - static IR drop at 1.25 x full load, top VDD / VSS, partition
     - 1.56% / 1.63%, 0.270%
     - 1.56% / 1.63%, 0.270%
   * - router recheck, markers in tiles / kept (make route-recheck)
     - partition 334 / 0, top 172 / 0
     - partition 334 / 0, top 225 / 0

The register skew at FF rose, and the hold buffers did not fall, although
the skew at SS fell by a third. The route stage's hold repair inserted 3,566
buffers on a clock that the route estimate reads tilted (top_clock in
signoff/pending).

Memory
------

No step was stopped. The top's flow peaked at 18.78 GB, its sign-off at
20.30 GB and ir at 26.25 GB; the machine at 36.3 GB while the top's sign-off
ran beside the own checks, make hold-classes and the top's router recheck.

Also run on this build
----------------------

make hold-classes and the commands of make route-recheck (four threads
each, beside the sign-off), and the final layout picture
(runs/pifo_top_final.png). Not run: make views and make views-check,
make ir-maps, make clock-spread, make clock-picture and make power-record.
