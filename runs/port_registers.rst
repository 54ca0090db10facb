Port registers, V1 spacing and the partition's timing views
===========================================================

Build B of runs/clock_structure.rst left the top with three misses in
sign-off (drc, slack, clocks) and flat timing with one (hold at FF). This
record follows their causes through builds C and D and the north-tap trial.
The make signoff that took the fixes is runs/closure_signoff.rst.

Partition timing views
----------------------

A check of the hand-off views (make views-check) compares each level's
timing model with flat timing on the routed netlist and its extraction. On
build B's partition views it failed on every output arc::

    deq_ptr[0] clock to output at SS: 389.4 ps in the view, 356.2 ps flat

write_timing_model sets the port loads aside without timing the port drivers
again, so the 10 fF of set_load in the constraints stayed in every output
arc, and the top then added its own load. The views' outputs were 11.8 to
35.7 ps slow, and hold from the partitions read optimistic at the top, which
is why flat timing, on the partition's netlist, missed hold at FF where the
top's sign-off did not. flow/abstract.tcl now drops set_load as well as
set_driving_cell from the constraints that it writes the views from. The
views of make views agree with flat timing within 4.4 ps on clock to output
and 0.01 ps on setup and hold.

V1 spacing
----------

Build B's two V1.S.2 markers each lie between a cut that the router placed and
a cut inside an ICGx8DC cell. At the first marker::

    router's V1   (104.328, 78.642) to (104.346, 78.660)
    cell's V1     (104.306, 78.678) to (104.324, 78.696)   ICGx8DC_ASAP7_75t_R

Their corners are 4 nm apart in x and 18 nm in y, 18.4 nm in all, against
23 nm for V1.S.2. The kit's technology LEF gives V1 a single spacing of
0.018 um, which the router met. flow/cut_spacing.tcl raises it to 0.027 um for
detailed routing and the ECO's reroute (V1.S.1 and V1.S.4 ask 27 nm) and sets
the kit's value back before the database is written. The partition routed to
0 violations with it, in 29 minutes against 24 (0.1% fewer vias), and passed
drc, lvs, slack, clocks and electrical in sign-off (build p27, the partition of
builds C and D).

North port registers
--------------------

The dequeue port registers of each slice sit in the 6.48 um strip between its
partition and the north core edge. In build B their group gate stood up to
113 um from its leaf buffer, a net that the router laid on M4 and M5 around
the partition, and they arrived 97 ps after the mean at SS.

.. list-table:: Trials for the north port registers (SS, ps from the register mean)
   :header-rows: 1

   * - Build
     - Change
     - At the tree (estimate)
     - Routed (sign-off clocks)
   * - B
     - none
     - about +43
     - +97.0 (deq_ptr[0]), 34 of 257 port registers over 56
   * - C
     - far gates get a buffer beside them, the pull-in climbs from a gate's
       driver, port registers pulled to +10
     - -35 to -17 (slices 0, 1, 3), +43 (slice 2)
     - -60.6 (deq_ptr[55]), 23 of 257 over; TT and FF pass
   * - north tap
     - a tap per slice for the strip, fed by a buffer at the trunk
     - -35 to +13
     - not routed: about +100 at global route (core_clk skew 210.7)
   * - D
     - as C, with every register pulled to +50
     - +38.2, -17.5, +43.2 and +43.9 (slices 0 to 3)
     - +78.9 (deq_ptr[14]), 22 of 257 over; TT 16 over, FF passes
       (runs/closure_signoff.rst)

In build C the pulled-in registers came out about 26 ps earlier against the
mean than the tree's estimate, where in build B the unbuffered gates came out
54 ps later, so a pull to +10 overshot. The north tap's feed crosses the
partition, and at global route its registers stood about 100 ps late, so that
trial stopped there. Build D keeps the pull-in at 50 ps for every register,
and once routed its north registers came out later than the estimate, not
earlier as in build C.

Hold at FF
----------

Build C missed hold at FF by 5.3 ps on two endpoints in the control region
(u_control.gen_node[0].u_node.ret_out_rdata[8] to u_control.rsp_rdata[8]).
The launching register hangs on slice 0's tap, which reaches it at 364 ps at
FF, and the capturing one on the control region's tap at 451 ps: each tap's
chain of BUFx4 stages is balanced at SS, and the chains part by 87 ps at FF.
The repair at global route held a margin of 12 ps. The top's repair there now
keeps 20 ps (the port registers 32 ps more, 52 ps in all as before).
In the make signoff at c96c208 the same path (ret_out_rdata[30] to
rsp_rdata[30]) held +1.0 ps at FF (runs/closure_signoff.rst).
