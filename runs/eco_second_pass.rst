Second ECO pass on the top
==========================

The top's ECO repairs on the extraction of the routed database and then
routes every net again from its guides (runs/top_buffer_eco.rst). In make
signoff at 4f47dad its repair left hold at +3.8 ps (SS) and at its 5 ps
margin (FF), but the final extraction read -2.8 ps at SS and -2.0 ps at FF,
and sign-off -5.3 ps at SS. This record compares the two endpoints on the
ECO's own extraction and on that of its result, and tries a second pass on
the 4f47dad ECO database.

Cause
-----

At SS the endpoint is the port register op_length[9] of slice 0. Its clock
arrives at the same time in both extractions (690.6 and 691.4 ps), but the
route of the port net changed when every net was routed again::

    routed:     1   11.8   76.8   36.7  678.7 v in_desc[36] (in)
                1    0.7   14.9   48.2  726.9 v input186/Y (BUFx2_ASAP7_75t_R)
                                        23.9   slack (MET)
    after ECO:  1    6.4   43.5   21.9  663.6 v in_desc[36] (in)
                1    0.7   12.2   37.9  701.6 v input186/Y (BUFx2_ASAP7_75t_R)
                                        -2.8   slack (VIOLATED)

The first route of that net carried a detour worth 5.4 fF, and the path's
hold rested on it. The ECO saw +23.9 ps and left the path alone.

At FF the endpoint is the scan input of reg_req_wdata[16] in slice 1. The
ECO placed hold10517 (BUFx2) in the path. It timed the new net without wires
(EST-0027), and the routed buffer gave the flop a slower input edge, whose
hold time rose from -2.1 to +3.5 ps. The path gained 7.3 ps of delay and
lost 5.6 ps of it to the hold time, so it ended at -2.0 ps.

Neither miss follows from the ECO's margin, so a larger margin would not
have caught the first and would only have narrowed the second.

Second pass
-----------

flow/flow.mk now runs a second pass of flow/eco.tcl after the first: it
extracts the rerouted database, repairs with a 10 ps hold margin and routes
again only the nets of the cells that it changes. On the 4f47dad ECO
database, with 4 threads:

::

    summary eco_before slow setup_wns 27.5 setup_tns 0.0 hold_wns -2.8 hold_tns -2.8
    summary eco_before fast setup_wns 383.7 setup_tns 0.0 hold_wns -2.0 hold_tns -2.0
    [INFO RSZ-0038] Inserted 14 buffers in 8 nets.
    [INFO RSZ-0032] Inserted 36 hold buffers.
    eco: 50 cells new or changed, 0 removed, 94 nets to route again
    [INFO DRT-0199]   Number of violations = 344.
    [INFO DRT-0199]   Number of violations = 173.
    [INFO DRT-0199]   Number of violations = 171.
    [INFO DRT-0199]   Number of violations = 0.

The detailed router took 34 min 52 s and peaked at 18.5 GB. The extraction
of its result, timed as the flow's finish stage times it:

.. list-table:: 4f47dad ECO database before and after the second pass (ps)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup, SS
     - +27.5
     - +26.6
   * - hold, SS / FF
     - -2.8 / -2.0
     - +9.2 / +10.1
   * - op_length[9] hold, SS
     - -2.8
     - +30.0
   * - reg_req_wdata[16] scan input hold, FF
     - -2.0
     - +22.7
   * - slew pins over 320 ps, SS
     - 4 (394.5 at worst)
     - 0

A pass of VT swaps alone (flow/vt_repair.tcl with a 8 ps hold margin) on the
same database kept the routing but moved neither endpoint. The data cells of
both paths were already RVT, the slowest flavour, and a faster capturing
flop made them worse (-4.0 ps at FF, -5.7 ps at SS).

Not checked
-----------

The pass was not run through sign-off on this database. The sign-off
extraction read the SS port path 2.5 ps below the flow's own timing in the
4f47dad run, which the 10 ps margin covers. The layout of the next make
signoff gets the pass as part of its eco stage.
