make signoff at a17457b
=======================

This run checks that make signoff runs the counter bench, which a17457b moved
out of make ci (runs/ci_time.rst). Against 701608f (runs/make_signoff_701608f.rst)
the commit differs only in the Makefile, in the counter files of 3cdbf1f and
in signoff/pending, from which d5f8835 dropped the row pifo_top:clocks. The
RTL, the constraints, the flow scripts and the sign-off configuration are
those of 701608f.

How it ran
----------

make signoff of a17457b ran from 18:27 to 23:06 UTC on 2026-12-26 (16,750 s)
in a clean clone whose build folder was empty, with FLOW_THREADS=10,
SIGNOFF_BESIDE_THREADS=4 and SIGNOFF_THREADS=10, and exited with 0. The
counter bench ran beside the partition's flow and passed in 50,348,688
cycles. The flow repeated the figures of 701608f exactly: the top's final
extraction read setup +35.2 ps and hold +10.4 ps at SS and +10.8 ps at FF,
and every figure that either sign-off log prints is the same in both runs::

    summary final slow setup_wns 35.2 setup_tns 0.0 hold_wns 10.4 hold_tns 0.0
    summary final fast setup_wns 364.9 setup_tns 0.0 hold_wns 10.8 hold_tns 0.0
    clock core_clk slow insertion 621.9 min 554.6 max 663.1 skew 108.5 registers 3267
    clock core_clk fast insertion 388.8 min 336.8 max 433.1 skew 96.3 registers 3267

Verdicts
--------

::

    flow to GDS, pifo_partition: PASS
    flow to GDS, pifo_top: PASS
    signoff pifo_partition: SIGNOFF PASS pifo_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff pifo_top: SIGNOFF PASS pifo_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    counters: PASS
    scan-shift: PASS
    four-state: PASS
    flat-timing: PASS
    clock-metrics: PASS
    design-metrics: PASS
    power: PASS
    gated-share-final: PASS
    ir: PASS

With the pending row gone, the clocks check passed at the top
(``PASS  clocks       24 of 24 items passed``), and the top read SIGNOFF PASS
for the first time. The full logs are runs/pifo_top_signoff_a17457b.txt and
runs/pifo_partition_signoff_a17457b.txt, the summary and memory peaks
runs/make_signoff_summary_a17457b.txt.

What was not checked
--------------------

- The clone lay where the sign-off command finds no lock, so the lock item
  was not applicable in both levels' runs (``there is no ../shared/lock, so
  nothing was compared``). The signoff/ folder of a17457b is the one of
  701608f, whose run compared the lock and passed it, and
  ``signoff run --only lock`` on each level of a17457b, from a checkout that
  has the lock, passed (2 of 2 items each). A run of the whole command with
  the lock compared has not been made on this build.
- make views, make views-check, make ir-maps, make clock-spread, make
  clock-picture and make power-record were not run on this build.
- The pending rows of the project's own scripts stand as before, among them
  top_clock (663.1 ps of insertion, 108.5 ps of skew at SS and 4,835 hold
  buffers against the goals) and placed_cells (131,736 against about
  109,000).
