Top clock: the estimate that balances the taps
===============================================

The make signoff build of 9f59067 left 31 of the 257 core_clk port registers
more than 56 ps from the mean at SS, the core reset's first register
(u_reset_test.core_rst_west_n) 74.4 ps after it, although the clock stage had
trimmed every port register to 35 ps of the mean on a global route. The top's
register skew was 162.6 ps at SS on the final extraction, and 79.8 ps at
global route.

Reading the same build's global-route database with the route estimate, and
its final database with the final SPEF, each core_clk register's offset from
the mean differed by 38.9 ps rms at SS and 29.8 ps at FF. The difference runs
along the die (x of the register, SS)::

    x (um)     registers   final less global route (ps)
    0-100      457         +54.2  (+36.7 to +78.0)
    100-200    501         +41.8
    200-300    179         +12.3
    300-400    640         +15.6
    400-500    139         -37.0
    500-600    660         -34.4
    600-700    245         -30.3
    700-800    446         -50.7  (-57.0 to -39.9)

u_reset_test.core_rst_west_n stood at -0.1 ps at global route and +74.4 ps
on the final extraction.

Cause
-----

The clock enters at the west edge, and the BUFx24 trunk runs east. The route
estimate makes each trunk stage slower than extraction does, so the error
grows toward the east end, where the arrival at the last tap reads 144 ps
later at global route than extracted::

    trunk net           wire capacitance (fF)
                        global route   extracted
    core_clk_trunk_1    13.29          5.61
    core_clk_trunk_3    31.82          14.78
    core_clk_trunk_5    28.41          13.10
    core_clk_trunk_8    28.32          15.54

    tap             arrival at SS (ps)
                    global route   extracted
    core_clk_tap_0  663.1          633.7
    core_clk_tap_2  616.1          534.5
    core_clk_tap_4  627.8          483.7

The taps are balanced with BUFx4 delay stages against the latest region, on
an estimate that overstates the trunk, so the west taps got delays that the
routed trunk does not need. The west end came out late and the east end early,
and the trims at global route could not see it.

Fix
---

A placement estimate of the same final database, with the clock wires at a
given resistance and capacitance per micrometre, was compared with the
extracted offsets over all 3,267 core_clk registers. R and C are given as
multiples of the mean of the M5 and M6 layer values (0.01558 kohm and
0.1739 fF a micrometre)::

    clock wires            rms SS   rms FF   worst SS   worst FF   mean SS
    global route           38.9     29.8     78.0       56.8       738.4
    M5/M6 layers           21.8     13.9     46.8       34.6       693.9
    R 1.0, C 1.0           28.5     19.9     55.6       40.0       696.5
    R 1.0, C 0.7           11.7      7.9     28.6       21.8       646.5
    R 1.0, C 0.5            6.2      5.8     19.1       17.9       611.6
    R 0.7, C 0.7            5.7      6.9     19.6       21.7       624.3
    R 0.85, C 0.6           5.7      5.0     16.6       17.1       627.5
    R 0.85, C 0.5           7.4      7.4     23.7       22.5       610.0
    extracted               -        -       -          -          630.7

flow/clock_pifo_top.tcl now estimates clock wires at R 0.85 and C 0.6 of
those values (0.0132 kohm and 0.1043 fF a micrometre) for the whole clock
stage. The taps are balanced, the late branches pulled in and the port
registers trimmed on that estimate. The global route inside the clock stage,
which served the trims before, is gone. Hold and setup repair at the end of
the clock stage use the same clock estimate. The route stage still sees the
clock through the route estimate, which now reads the west end early and the
east end late, so its repair works on clock arrivals off by up to about
50 ps, as it did the other way round before. The later repairs work on
extracted parasitics.

The fit was made on one routed top and is used on the next, whose tree
differs in its tap delays and trims.

Two clock-stage databases of the same placement, read with the fitted
estimate (estimates, not extraction): that of 8395dc0, whose trim already
leaves the test inputs out but still works at global route, and that of the
fit. Its trim had left the 257 port registers from -35.1 to +65.5 ps at
global route in the first, and from -31.8 to +33.6 ps on the fitted
estimate in the second::

    clock stage of             port registers over 56 ps   latest / earliest at SS   register skew
                               SS        FF                (ps)                      SS / FF (ps)
    8395dc0 (global route)     6         0                 +77.9 / -56.2             161.3 / 72.1
    the fit                    0         0                 +28.5 / -33.7             112.0 / 93.5

The first, like the build of 9f59067 (31 over, +74.4 ps, 162.6 ps of skew
on extraction), leaves core_rst_west_n about 75 ps late at SS. The make
signoff of 8395dc0 was stopped during the top's global route to free the
machine for a build with the fit, so no extraction of its layout exists.
At FF the register skew rises with the fit. Its cause has not been traced.
