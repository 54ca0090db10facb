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
