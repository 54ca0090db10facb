Router recheck markers against the kit's deck
=============================================

The detailed router ends at 0 violations at both levels, but drt::check_drc
on the finished databases, read back without any change, reports several
hundred (signoff/pending, route_recheck). Sign-off's drc check passes, and it
runs the deck on 36 windows of 10 um, not on the whole die. The question was
whether the recheck markers are shapes that break the kit's rules.

Method
------

``make route-recheck`` (checks/route_recheck.tcl and checks/route_recheck.py)
runs check_drc on each level's final.odb, cuts a 3 x 3 um window around every
marker out of final.gds (overlapping windows merged, cell hierarchy kept),
and runs the flow's KLayout deck for ASAP7 on those windows. Shapes cut at a
window's edge break width, area and enclosure rules, so only deck markers
more than 0.3 um inside a window are counted. A router marker is matched when
a deck marker of its metal or of an adjacent via lies within 0.1 um.

It was run on the layouts of the make signoff run at c9131b2
(runs/top_port_margins.rst), with 4 router threads.

Results
-------

.. list-table:: Router markers, and those with a deck marker beside them
   :header-rows: 1

   * - Layer
     - pifo_partition
     - matched
     - pifo_top
     - matched
   * - M2
     - 156
     - 0
     - 163
     - 4 (V1.S.4)
   * - M3
     - 162
     - 0
     - 85
     - 0
   * - M4
     - 35
     - 21 (M4.S.5)
     - 12
     - 4 (M4.S.5)
   * - M5
     - 9
     - 0
     - 10
     - 0

Most markers are Lef58EolKeepOut (227 and 184), then metal spacing (45 and
48), corner spacing, end-of-line spacing and minimum width.

Inside the 87 partition windows the deck reported M4.S.5 (197), M1.S.2 (126),
LIG.S.4-5 (108), V1.S.4 (48), M1.S.6 (30), M5.S.5 (4), M4.S.3 (3) and M4.S.4
(3). Inside the 50 top windows it reported M4.S.5 (46), V1.S.4 (33), M1.S.2
(18), ACTIVE.LUP.1 (5), M1.S.6 (3) and M5.S.5 (2). Apart from ACTIVE.LUP.1,
each of these rules is among the 13 that sign-off's drc names as broken by
stock blocks too and does not judge (10,932 such markers on its partition
windows). ACTIVE.LUP.1 asks for a tap within 30 um of every transistor, so a
3 um window without a tap breaks it. The five top markers were cut out again
in windows of 70 um, and the deck then found none more than 31 um inside a
window.

The partition of the make signoff run at bbf3f35 (runs/dead_cells.rst) gave
369 markers, 351 of them on M2 and M3 and the rest on M4. Its 90 windows held
only markers of the stock rules (M4.S.5 209, V1.S.4 51, M1.S.6 30, M1.S.2
12, M5.S.5 6, M4.S.3 and M4.S.4 one each), beside 9 of the router's markers.

Conclusion
----------

No router marker coincides with a break of a rule that sign-off judges. Of
the 318 partition and 248 top markers on M2 and M3, only 4 at the top have a
deck marker beside them, all V1.S.4. The deck has no end-of-line keep-out rule, so it cannot
judge the Lef58EolKeepOut and Lef58SpacingEndOfLine items. Whether those are
shapes in the GDS or an effect of reading the database back is still open,
and the whole layout has not been run through the deck.

Stage of origin and cause
-------------------------

A later partition build at e27f1be was checked after each stage: routed.odb
straight after detailed routing, eco.odb after the buffer ECO (16 cells, 37
nets routed again) and final.odb after fill, each read back alone, with 4
router threads. A whole-die check_drc took more than 25 GB beside the running
builds and was stopped by the kernel, so the die was checked in 4 x 4 windows
(``-box``) and the markers of all windows merged.

.. list-table:: check_drc markers on the read-back databases, 4 x 4 windows
   :header-rows: 1

   * - Type
     - M2
     - M3
     - M4
     - Total
   * - Lef58EolKeepOut
     - 112
     - 80
     - 9
     - 201
   * - Metal spacing
     - 34
     - 17
     - 0
     - 51
   * - Corner spacing
     - 12
     - 27
     - 7
     - 46
   * - Lef58SpacingEndOfLine
     - 8
     - 10
     - 2
     - 20
   * - Minimum width
     - 2
     - 8
     - 0
     - 10
   * - Total
     - 168
     - 142
     - 18
     - 328

routed.odb, eco.odb and final.odb give the same 328 markers, line for line,
so neither the ECO nor fill adds any. The detailed router had ended at 0
(``[INFO DRT-0199] Number of violations = 0.`` after its 5th iteration, and an
empty route_drc.rpt), and so had the ECO's incremental route.

The markers come from the check's own tiling. check_drc cuts the die into
tiles of 7 x 7 routing cells (3.99 um) and loads, for each tile, every shape
that touches the tile grown by about 4 um. A shape that ends just outside that
loading window is left out, and the tile reports the rest of its net as if it
were cut there, even 4 um away from the tile itself. Two cases show it:

* net2994 on M3 at x = 5.292 to 5.310 um is one bar 140 nm long: the wire
  from y = 59.715 (ends at 59.832), the M3 enclosure of VIA23 at 59.823
  (59.809 to 59.837) and a router patch from 59.837 to 59.846. The tile whose
  rows start at y = 63.84 um loads down to 59.84, so it sees the patch alone
  and reports a 9 nm minimum-width marker, and an end-of-line keep-out marker
  against the VIA23 corner of _02460_ at (5.274, 59.845). A check window from
  (5.2, 59.8) to (5.4, 63.4) um reports both. The same window ending at 63.3
  um leaves that tile out and reports none.
* net2137 on M2 at y = 31.941 um is one bar from x = 46.759 to 46.931 (VIA23,
  wire, VIA12, wire, VIA23). The tile whose rows end at y = 27.93 um loads up
  to about 31.93. The two vias reach below that line through their M1 and M3
  enclosures, but the 36 nm wire between them does not, so the tile reports
  metal spacing and end-of-line keep-out between x = 46.895 and 46.903. A
  window from y = 28.4 um up reports them and one from 28.5 um does not.

Accordingly, all 328 markers lie within 40 nm of a routing-cell line, 283 of
them on every seventh line. The same routed.odb gives 335, 328 and 311
markers for 3 x 3, 4 x 4 and 5 x 5 windows (369 in all, 236 in every run).
Checked again one by one, each in a window of its own 0.2 um larger than the
marker, none of the 292 marker positions reports anything. A 9 nm spacing
error drawn on purpose next to net2137 (a spare M2 wire at y = 31.968 um) is
reported in such a window, so small windows do find real errors.

No stage of the flow adds these markers and the shapes under them are legal,
so the flow is unchanged. checks/route_recheck.tcl now checks each whole-die
marker again in a window of its own and keeps only those that stay. The
whole-die list stays beside the report (``.die``).

Not run in this comparison: detailed routing and check_drc in one session
against the same check after write_db and read_db (made later, see Recheck in
the routing session and after read_db), a whole-die check, and the top level.

Tiled recheck on the layouts of c96c208
---------------------------------------

A whole-die check_drc of the c96c208 partition had passed 28.7 GB beside the
top's global route when it was stopped, and the top's had never fitted. The
first pass of checks/route_recheck.tcl therefore checks the die in tiles of
50 um that overlap by 1 um, and every marker is checked again in a window of
its own as before. It ran on the final databases of the make signoff at
c96c208 (runs/closure_signoff.rst) with 2 and 4 router threads, at about
10 GB::

    route recheck: 453 markers in 6 tiles, 453 windows, 0 kept
    route recheck: 312 markers in 72 tiles, 312 windows, 0 kept

.. list-table:: Tile markers by type, none kept in its own window
   :header-rows: 1

   * - Type
     - pifo_partition
     - pifo_top
   * - Lef58EolKeepOut
     - 293
     - 216
   * - Metal Spacing
     - 67
     - 54
   * - Corner Spacing
     - 40
     - 22
   * - Lef58SpacingEndOfLine
     - 30
     - 18
   * - Min Width
     - 23
     - 2

The partition took 22 minutes and the top 58, most of it in the windows,
each of which reads the design into the router again. The kit's deck then
had no marker to look at. On a copy of the partition's database with an M2
wire drawn 9 nm from a routed one (net drawn_spacing_error at y = 63.522 um,
x = 78.827 to 80.239), the tiled check kept the drawn wire's five markers
and nothing else::

    route recheck: 458 markers in 6 tiles, 458 windows, 5 kept
    violation type: Metal Spacing
        srcs: net:_00000_ net:drawn_spacing_error
        bbox = (78.8180, 63.5040) - (80.2480, 63.5130) on Layer M2

Recheck in the routing session and after read_db
------------------------------------------------

The partition was routed again from the global_route.odb of the make signoff
at c96c208 (runs/closure_signoff.rst) in one OpenROAD session, with the commands
and settings of flow/detail_route.tcl: signal layers M2 to M6, clock layers
M4 to M6, V1 spacing 0.027 um while routing and the kit's 0.018 um set back
afterwards, at most 30 iterations, 4 threads. The router ended as before::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:31:59, elapsed time = 00:39:45, memory = 8500.43 (MB), peak = 10444.78 (MB)

In the same session, before write_db, the die was checked in the 50 um tiles
of checks/route_recheck.tcl, with the same box arithmetic. The check worked
on the router's design in memory. The session log has only the one
``[INFO DRT-0150] Reading design.`` line from before routing, while the
read-back sessions print it again. The database was then written, read back
in a new session and checked in the same tiles. The routed.odb of the c96c208
run was checked in the same way.

The three reports are identical byte for byte. Each holds 451 markers, which
are 432 different markers at 341 positions once the repeats from the 1 um
tile overlaps are removed. The two routings are also identical. write_def of
the read-back database and of the c96c208 routed.odb gave the same DEF file,
and the iteration counts and wire lengths in the two router logs match line
for line, although the c96c208 run routed with 8 threads.

.. list-table:: check_drc markers on the partition's routed database, duplicates removed
   :header-rows: 1

   * - Type
     - Same session, 50 um tiles
     - Read back, 50 um tiles
     - c96c208 run, 50 um tiles
     - Read back, whole die
   * - Lef58EolKeepOut
     - 276
     - 276
     - 276
     - 276
   * - Metal Spacing
     - 62
     - 62
     - 62
     - 62
   * - Corner Spacing
     - 41
     - 41
     - 41
     - 42
   * - Lef58SpacingEndOfLine
     - 29
     - 29
     - 29
     - 29
   * - Min Width
     - 24
     - 24
     - 24
     - 24
   * - Total
     - 432
     - 432
     - 432
     - 433

By layer the tiled lists hold 145 markers on M2, 267 on M3, 18 on M4 and 2 on
M5, and none on a cut layer. The V1 spacing therefore plays no part in the
comparison, although the router may still have held 0.027 um when the
same-session check ran.

The whole-die check was meant to follow write_db in the routing session, but
the session found only 13 GB available at that point and skipped it. It was
run instead as a single ``drt::check_drc`` without ``-box`` on the read-back
database, where it peaked at 28.6 GB resident and took 1 min 50 s. It found the
432 markers of the tiles and one more::

    violation type: Corner Spacing
        srcs: net:_01492_ net:_07838_
        bbox = (47.8620, 40.8290) - (47.8800, 40.8430) on Layer M3

A whole-die call does not check the die in one piece. ``check_drc`` always
splits the die into its own tiles of 7 x 7 routing cells (3.99 um), and
``-box`` only selects the tiles and filters the markers that are reported
(getDRCMarkers in src/drt/src/TritonRoute.cpp of OpenROAD). The extra marker
comes from the tile that starts at x = 51.87 um and loads shapes down to about
47.87 um. That tile lies outside the first 50 um window, which ends at 51 um,
and the second window starts at 49 um, beyond the marker. The marker therefore
sits on the edge of a tile's loading window, 4 um from the tile itself, as
in the two cases above. Every one of the 433 markers lies within 40 nm of
every seventh routing-cell line in x or y.

The markers do not come from read_db. They are the same, position by
position, whether the check runs on the router's own design in memory or on
the written database read back, and on the flow's own routed.odb. They come
from the check's tiling. Each router worker keeps only the markers inside
its own DRC box, which is its routing box grown by 0.5 um (endAddMarkers in
src/drt/src/dr/FlexDR_end.cpp). check_drc keeps every marker that a tile finds
anywhere in its loading window and filters only by the requested box, so a
net cut at the edge of that window is reported. The stand-in check of
checks/route_recheck.tcl stays as it is.

Not run: the whole-die check in the routing session, the check of each marker
in a window of its own (the second pass of checks/route_recheck.tcl) on these
lists, the eco.odb and final.odb of this build, the kit's deck on these
markers, and the top level.
