Top: early port registers, port hold and slew margins
=====================================================

The top of runs/top_clock_tree.rst failed three sign-off checks: port skew at
SS, hold at SS on four input paths, and data slew on two pins. A clean clone
at 159a72a, which carries the same flow, was built by ``make signoff`` and
gave the same figures in every check and own script (below). This record
gives the causes, the change of commit e9a060d, a trial of it, and the clean
``make signoff`` that carries it.

Causes
------

The offsets below were read on the final layout of runs/top_clock_tree.rst
with its extraction, one corner at a time, by a timing script of the working
folder that is not part of the repository. It finds the same 257 port
registers and the same worst register as sign-off.

- Port skew. The 41 registers over the limit at SS are all port-3 input
  registers (op_length, op_flow and op_ptr of gen_port[3].u_slice), from
  60.8 to 62.0 ps before the register mean of 939.3 ps. The clock tree
  stage's own estimate had put them 53.1 to 54.0 ps early. No port register
  is late by more than 38.0 ps at SS or 43.2 ps at FF. The port-0 input
  registers lie at the mean (op_length[3] 0.6 ps before it), so the late
  port-0 branch that runs/top_clock_tree.rst names is not what fails.
- Hold. in_desc[30] to gen_port[0].u_slice.op_length[3] at SS: the input's
  minimum delay counts from the reference register at 880.1 ps (early
  derate), the capture clock arrives at 997.5 ps (late derate), and the data
  path, one hold buffer and the port buffer, takes 71.7 ps: -7.7 ps. The same
  path has 407.3 ps of setup slack. Hold repair at global route had left every
  endpoint at +12.0 ps or more; after its legalisation and reroute the stage
  reported -1.5 ps, and the routed extraction -7.7 ps.
- Slew. _27396_/C and _27377_/B1 are the two loads of net4434, 150 um from
  their driver, with 37.3 fF of wire. At global route the net read 302.3 ps,
  under the 320 ps limit, so design repair left it; routed it read 442.8 ps,
  and the eco stage's swap to SLVT BUFx5 brought it to 347.9 ps.

Change (e9a060d)
----------------

- flow/clock_pifo_top.tcl: after the pull-in, every port register more than
  40 ps before the mean at SS gets a delay buffer (BUFx4) beside it, on a
  branch of its own, and the step repeats while any stays early.
- flow/global_route.tcl and flow/flow.mk: at the top only, hold repair counts
  25 ps more hold uncertainty at the registers whose worst hold path starts at
  an input port, and design repair keeps a 15% slew margin. Both serve the
  repair alone; the stage's reports use the constraints as written.

Trial
-----

The top was rebuilt from its clock tree stage in the working build, on the
partition of runs/clean_rebuild.rst, by make at 6 threads. Its own scripts
and the timing script above were then run on it; sign-off was not.

.. list-table:: Top stages, flow constraints (ps)
   :header-rows: 1

   * - Stage
     - runs/top_clock_tree.rst
     - trial
   * - clock tree: delay buffers for early port registers
     - none
     - 8: 41 port-3 input registers at -55.6 to -56.6 ps, 16 others at -40.0 to -40.9 ps
   * - clock tree, setup WNS / hold WNS SS, FF
     - -34.1 / +12.9, +10.1
     - -34.1 / +13.1, +10.1
   * - global route: registers with the port hold margin
     - none
     - 198
   * - global route, setup WNS / hold WNS SS, FF
     - -1.4 / -1.5, -20.9
     - -2.4 / +6.4, -19.9
   * - global route, hold buffers / slew buffers
     - 468 / 71 in 38 nets
     - 695 / 89 in 48 nets
   * - global route, slew over the limit after the stage
     - 1 pin (327.6)
     - none
   * - detailed route
     - 48 minutes, 0 violations
     - 25 minutes (6 threads, beside another run), 0 violations
   * - final, setup / hold SS, FF
     - +24.7 / -6.1, +3.1
     - +11.4 / +13.6, +3.0
   * - make flat-timing, setup / hold SS, FF
     - +31.1 / -17.7, -0.7 (FAIL)
     - +11.4 / +4.1, +3.0 (PASS)
   * - port registers from the mean, SS / FF (timing script)
     - -62.0 to +38.0 / -33.9 to +43.2
     - -48.0 to +42.1 / -27.9 to +46.7
   * - slew, capacitance and fanout violators at SS and TT (timing script)
     - 2 pins
     - none

Setup at the final stage fell from +24.7 to +11.4 ps; it is still met.

make signoff at c9131b2
-----------------------

``make signoff`` was then run in a clean clone at c9131b2, which carries the
change, from an empty build folder and with nothing else running beside it.
It took 2 hours 23 minutes (runs/make_signoff_summary_c9131b2.txt). The
top's stages gave the trial's figures up to global route; detailed routing
ran at 8 threads and ended with 0 violations, and the top's final timing by
the flow is setup +15.9 ps, hold +16.8 ps (SS) and +3.1 ps (FF).

- pifo_partition: SIGNOFF PASS, 27 checks (runs/pifo_partition_signoff.txt).
- pifo_top (runs/pifo_top_signoff.txt): every item of every check passes.
  Setup is +18.4 ps (SS), hold +15.7 ps (SS), +12.1 ps (TT) and +3.1 ps (FF).
  Port registers lie within 48.2 ps of the mean (limit 56.0 ps), register
  clock slew is at most 29.6 ps at TT, and no pin is over a slew,
  capacitance or fanout limit. The verdict is SIGNOFF FAIL all the same:
  signoff/pending still had rows for the earlier top's port skew, hold and
  data slew, and sign-off fails a pending row under which nothing fails
  ("nothing fails under the pending row pifo_top:slack: remove the row",
  and alike for clocks and electrical). The rows were removed at 174fb93,
  and ``signoff run signoff/pifo_top.toml`` on the same layouts then ended in
  SIGNOFF PASS, 30 checks (runs/pifo_top_signoff_174fb93.txt).
- Own scripts: all pass. Flat timing gives setup +18.4 ps, hold +6.3 ps (SS)
  and +2.1 ps (FF). Placed cells are 141,496 (4 x 28,967 + 25,628), with
  5,091 hold buffers at the top (4,395 at the clock tree, 696 at global
  route), against 140,835 and 4,836 before. Standard-cell power is 3.65,
  9.69 and 27.96 mW (13.0% and 34.7%), IR drop 1.59% at the top and 0.24% in
  the partition, and 98.6% of flops are behind clock gates.

The clean clone at 159a72a, built the same way just before (22:12 to 00:38
UTC, runs/make_signoff_summary_159a72a.txt), gave every figure of
runs/top_clock_tree.rst again: the same three sign-off misses at the top, the
same flat-timing miss, 140,835 placed cells, and a passing partition.
