make signoff at 9f59067
=======================

This run lays out the RTL frozen at ae3c7d7 with the closure changes made
since 4f47dad: M2 and M3 closed over the row-free strips at global route
(runs/strip_layers.rst), a second ECO pass on the rerouted database
(runs/eco_second_pass.rst), port registers trimmed on a global route of the
clock tree (runs/north_port_clock.rst), scan_en timed over five functional
cycles in the top's flow constraints, and the drop run's copy of the
partition view (section Power grid and bumps of the specification).

How it ran
----------

make signoff of commit a4cb817 began at 07:14 UTC on 2026-12-25 in a clone
whose build folder was empty. The partition's flow, its sign-off (SIGNOFF
PASS, 28 passed) and the top's flow up to detailed routing ran as planned.
The top's ECO stage then failed check_placement (DPL-0011, padding) on
place4645, which the swap stage had widened from BUFx3 to BUFx5 against a
tap cell, and make signoff went on to judge a top without GDS, which failed
every layout check.

flow/delay_fit.py lists the wider masters that a swap may use. It checked
that the wider cell overlapped no neighbour, not that the padding which
placement keeps between cells stayed free. A first fix (2601127) kept one
free site; check_placement failed again on the same cell, now a BUFx4 one
site from the tap. On the routed database, with padding of one site each
side, check_placement fails for BUFx4 and BUFx5 there and passes for BUFx3,
two sites away: it fails where two padded cells overlap. Commit 9f59067
keeps two free sites. The drive list went from 5,855 entries to 2,910, most
of the dropped ones a size narrower.

make signoff of 9f59067 then ran in the same folder from 09:26 to
11:27 UTC. No file read by any stage before the top's ECO differs between
a4cb817 and 9f59067 (delay_fit.py is read by the top's ECO alone), so make
kept those stages by their content hashes and rebuilt the top from its ECO
onward. The partition's sign-off ran again. The run therefore did not
begin with an empty folder; its layout is what a clean build of 9f59067
makes, since the flow repeats exactly with its thread count pinned (the
top's tree and global route of this build match those of a build of
a4cb817 stopped by a machine restart earlier that day, to the tenth of a
picosecond).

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

The top's only miss::

    fail port_skew/func/SS/core_clk: 0.074381 ns (at most 0.055995), u_reset_test.core_rst_west_n$_DFF_P_/CLK at 0.7051, mean 0.6307; 31 of 257 port registers over
    fail port_skew/capture/SS/core_clk: (the same)

TT and FF are within (41.6 and 24.4 ps). signoff/pending had dropped the
row of the top's clocks check before this run, since the port trims of the
clock stage had left none more than 45 ps from the mean at global route, so
the check read FAIL and not OPEN. The row is back with these figures.
With it, `signoff run signoff/pifo_top.toml --only clocks` on the same build
reads the two items open under that row (SIGNOFF PARTIAL, clocks
open).

The latest port register, core_rst_west_n, arrives at 705.1 ps as it did
on 4f47dad; the mean moved from 634.0 to 630.7 ps, and 31 registers are now
over against 8. The clock stage trims the port registers to 35 ps of the
mean on a global route of the tree, at SS and FF. On the 4f47dad placement
that trim worked on 257 port registers (runs/north_port_clock.rst)::

    push out: 18 delay buffers; 257 port registers from -34.6 to +36.9 ps

In this build it worked on every core_clk register::

    push out: 116 delay buffers; 3267 port registers from -35.0 to +62.2 ps

Its port_registers procedure takes the endpoints of the paths from every
input that is not a clock. Since the top's flow constraints time scan_en
over five functional cycles, the scan-enable pin of every scan flop is such
an endpoint, so the trim balanced the whole clock and left registers up to
62.2 ps after the mean. That is the likely cause; the fix, leaving the test
inputs out of that search, was not built in this session.

Figures
-------

.. list-table:: 4f47dad against this run (sign-off figures unless named, ps)
   :header-rows: 1

   * - Figure
     - 4f47dad
     - 9f59067
   * - partition setup / hold
     - +13.0 SS / +10.0 FF
     - +13.0 SS / +10.0 FF (same partition layout)
   * - top setup, func SS
     - +27.5
     - +36.0
   * - top hold at SS / TT / FF
     - -5.3 / +9.0 / -2.0
     - +10.8 / +13.2 / +8.7
   * - top shift setup at SS (scan_en)
     - -3,126.2
     - +1,278.0
   * - flat timing, setup func SS / shift SS, hold SS / FF (make flat-timing)
     - +27.2 / -3,309.1, -0.7 / -2.0
     - +12.6 / +1,114.1, +18.9 / +8.7
   * - slew pins over the limit, SS / TT / FF
     - 7 / 6 / 2 (409.2 at worst)
     - 0 / 0 / 0 (303.8 at worst, input272/Y at SS)
   * - port registers over 56 ps, SS / TT / FF
     - 8 / 0 / 0
     - 31 / 0 / 0
   * - latest port register at SS
     - +71.1 (core_rst_west_n)
     - +74.4 (core_rst_west_n)
   * - core_clk skew SS / FF, flat (make clock-metrics)
     - 164.0 / 90.1
     - 162.6 / 63.3
   * - core_clk insertion SS, mean / latest
     - 643.6 / 727.5
     - 642.5 / 723.2
   * - placed cells (make design-metrics)
     - 131,744 (4 x 27,008 + 23,712)
     - 131,829 (4 x 27,008 + 23,797)
   * - top hold buffers (make hold-classes)
     - 4,834
     - 4,800
   * - SLVT cells
     - 6
     - 1
   * - standard-cell power, idle / one port / full load (mW)
     - 3.40 / 9.68 / 28.82
     - 3.43 / 9.74 / 28.88 (11.9% / 33.7%)
   * - static IR drop at 1.25 x full load, top / partition
     - 1.63% / 0.270%
     - 1.63% (VSS) / 0.270% (VDD)
   * - top cell power, drop run / power check, idle / one port / full load (mW)
     - 4.93 / 5.11 at full load (3.6% apart)
     - 3.30 / 3.30, 3.75 / 3.75, 5.14 / 5.14 (within 0.1%)
   * - router recheck, markers in tiles / kept (make route-recheck)
     - partition 334 / 0, top not run
     - partition 334 / 0, top 172 / 0

The top's repairs after routing: the swap stage made 14 cells slower or
faster (8 hold and 4 HB2xp67 swaps, 2 slew), which took hold from -25.2 to
-3.6 ps at SS. The buffer ECO made 13 cells (6 slew and 6 hold buffers, a
resize) and routed all 24,453 nets again to 0 violations. On its extraction
hold read +4.1 ps at SS and +5.7 ps at FF. The second pass added 27 hold
buffers with its 10 ps margin and routed 54 nets again, from 184 violations
to 0 in four iterations, and the final extraction of the flow read hold
+11.6 ps at SS and +8.7 ps at FF, setup +36.0 ps.

Memory
------

No step was stopped. The top's flow peaked at 19.07 GB, its sign-off at
21.46 GB and ir at 25.97 GB; the machine at 34.5 GB while the top's
sign-off ran beside the own checks and the top's router recheck.

Also run on this build
----------------------

make hold-classes, make route-recheck (its commands per level, four
threads; the top's beside the sign-off), make views and make views-check
(the top's timing model within 2.50 ps of flat timing on port 0, at
in_ready[0] clock to output at SS, and the 36 SDC views within 0.5 ps of
the flow's port slacks), the final layout pictures (runs/pifo_top_final.png,
runs/pifo_partition_final.png), make ir-maps (worst 1.564% on VDD and
1.634% on VSS at the top, 0.270% and 0.266% in the partition, as make ir
reports), make clock-spread and make clock-picture. The maps and the clock
picture stay in the build; those in runs/ are of release 1.0, as the README
says. make power-record was not run.
