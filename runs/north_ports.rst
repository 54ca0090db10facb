North dequeue ports
===================

Each slice's dequeue port registers stood in the 6.48 um strip between its
partition and the north core edge, under the port's pins. The slice's clock
tap lies west of or below the partition, and the tree builder reached the
strip only around the partition, so release 1.0 missed port-register skew in
sign-off::

    fail port_skew/func/SS/core_clk: 0.078906 ns (at most 0.055995), deq_ptr[14]$_DFF_P_/CLK at 0.6972, mean 0.6183; 22 of 257 port registers over

Four earlier builds moved clock buffers and taps around the strip and left
the registers between 60.6 ps before and 97.0 ps after the mean
(runs/port_registers.rst). This change moves the registers instead, into the
column west of the partition, where the slice's own tree already serves the
rank ALU, and moves the dequeue pins of both levels next to them. The RTL,
the outline and the pin edges are unchanged.

Changes
-------

Partition. The 34 north pins (deq_valid, deq_ptr_valid, deq_ptr, deq_rank)
are held to the first 10 um of the north edge from the west core edge
(dequeue_pin_span_um in flow/pifo_partition.toml). They stood between the two
macro keep-outs before, and the pin placer now puts them at x 7.9 to 11.0 um.

Top. flow/floorplan.py places each slice's 19 dequeue pins (deq_req_valid,
deq_req_ready, deq_ptr_valid and its 16 deq_ptr bits) on every second M5
track at the east end of the column, the last one a track short of the
partition's west edge. They are placed one by one because the pin placer,
given a 10 um region there, put the groups of slices 2 and 3 at its west end
where its sections part. The top's pins then lie 8 to 13 um west of the
partition's pins and 8.7 um above them. The strip north of each partition
loses its 16 rows and gets a hard placement blockage.

flow/place.tcl finds the registers that the dequeue ports reach through the
timing graph, 20 a slice (16 deq_ptr, deq_ptr_valid, deq_req_ready,
part_deq_valid and the root gate's busy register), and moves any that global
placement left outside the column to the nearest place in it, from 1 um above
the partition's bottom. In this build that moved two registers of slice 2,
which stood 7 um below its partition. No placement region is used, so nothing
depends on how the placer treats region types. The column, 36 um wide from the
flow table to the partition and 99.4 um high from the partition's bottom to
the core's top, is 6.4 to 18.0% full after placement, so it holds the
registers with room to spare.

flow/clock_pifo_top.tcl. After the general pull-in (branches whose registers
are all more than 50 ps late), the port registers still more than 25 ps after
the mean at SS climb again on their own. At global route the column's deq_ptr
groups came out up to 16 ps later than the tree stage's estimate, and the
limit holds at every corner.

The floorplan check (flow/check_floorplan.py) holds the partition's north
pins to their span, each slice's top pins to 10 um west of its partition, the
20 registers of each slice to the column from the partition's bottom up, and
the strips free of cells and rows. On the placed databases of 224784c (the
release flow, copied from a make signoff run of that commit) it reports one
failure in the partition and 12 at the top, for example::

    FAIL 34 dequeue pins within 10.0 um of the west core edge (34 not, e.g. deq_ptr[0])
    FAIL slice 0: 19 dequeue pins within 10.0 um west of its partition (19 not, e.g. deq_req_valid[0])
    FAIL slice 0: 20 dequeue port registers in the column west of its partition (17 not, e.g. deq_ptr\[0\]$_DFF_P_)
    FAIL slice 0: no cell and no row north of its partition (149 cells, 16 rows)

On the placed databases of this change it reports no failure at either level.

Builds
------

The partition was built from the release run's synthesis to its final
database and timing views, and the top from the release run's synthesis
through global route (make with FLOW_THREADS=4, TOP_CLOCK=trunk). The release
flow's figures come from the same make signoff run of 224784c, at the same
stages. Port-register offsets were read on each global-route database with its
global-route parasitics, one session with SS, TT and FF (the partition views of
each build), by a timing script of the working folder that is not part of the
repository. It finds the same 257 core_clk port registers as sign-off, and its
mean at SS equals the flow's own insertion figure. Flow figures are the
flow's own summary lines, and the partition's dequeue slacks were read on its
func constraints.

.. list-table:: pifo_partition, release flow and this change (ps)
   :header-rows: 1

   * - Figure
     - Release flow
     - This change
   * - deq_valid setup slack at SS, global route / final
     - +111.8 / +116.1
     - +66.5 / +68.3
   * - dequeue output setup slack at SS, global route (deq_ptr_valid)
     - +344.7
     - +267.5
   * - dequeue hold slack at FF, global route, inputs / outputs
     - +80.8 / +62.9
     - +123.3 / +56.4
   * - setup / hold at SS / hold at FF, global route
     - -3.1 / +11.4 / +8.1
     - +0.6 / +14.6 / +10.1
   * - setup / hold at SS / hold at FF, final
     - +10.7 / +14.5 / +9.8
     - +12.9 / +11.3 / +10.0
   * - placed cells, final (own cells, area)
     - 26,972 (3,775 um2)
     - 27,008 (3,778 um2)

The worst deq_valid path now crosses the partition from its west corner over
three buffers (about 300 ps at SS) to the head's rank registers::

    400.0  700.1 ^ input external delay
     62.7  785.8 ^ input2/Y (BUFx2_ASAP7_75t_L)
    106.2  891.9 ^ place3539/Y (BUFx5_ASAP7_75t_R)
    101.6  993.5 ^ place3538/Y (BUFx5_ASAP7_75t_R)
     91.4 1084.9 ^ place3537/Y (BUFx3_ASAP7_75t_R)
           66.5   slack (MET)

.. list-table:: pifo_top at global route (ps)
   :header-rows: 1

   * - Figure
     - Release flow
     - Column (97a0568)
     - Column and port pull-in (ae7f9b0)
   * - port registers over 56 ps, SS / TT / FF
     - 17 / 22 / 32
     - 16 / 32 / 32
     - 0 / 16 / 16
   * - latest port register, SS / TT / FF
     - +84.8 / +85.8 / +85.3
     - +64.5 / +67.1 / +68.2
     - +47.4 / +57.2 / +63.1
   * - earliest port register at SS
     - -56.2
     - -48.5
     - -49.6
   * - deq_ptr groups at SS, slices 0 to 3
     - +47.0, -10.1, +42.3, +84.8
     - +30.7, +42.2, +47.2, +64.5
     - +2.7, +8.2, +47.4, +36.1
   * - setup at SS / hold at SS / hold at FF
     - +7.5 / +41.4 / +1.6
     - +1.3 / +43.4 / +9.9
     - +2.8 / +45.3 / +15.0
   * - core_clk mean insertion and skew at SS, skew at FF
     - 729.4, 148.6, 143.4
     - 733.4, 115.6, 117.2
     - 733.2, 97.1, 111.9
   * - placed cells, top
     - 23,436
     - not read
     - 23,622
   * - global-route overflow
     - 0
     - 0
     - 0

With the port pull-in every port register lies within 56 ps of the mean at
SS, but slice 2's 16 deq_ptr registers miss at TT and FF::

    port skew slow all: mean 733.2 ps, 257 registers from -49.6 to +47.4 ps, 0 over 56.0, worst gen_port[1].u_slice.in_ready$_DFF_P_ -49.6
    port skew typical all: mean 566.0 ps, 257 registers from -48.0 to +57.2 ps, 16 over 56.0, worst deq_ptr[33]$_DFF_P_ +57.2
    port skew fast all: mean 466.6 ps, 257 registers from -48.8 to +63.1 ps, 16 over 56.0, worst deq_ptr[33]$_DFF_P_ +63.1

Slice 2's tap stands at the centre of its sinks, below the partition at
(582.4, 71.5), since 338 of its registers lie below the partition (0 to 177 in
the other slices). The buffer of its deq_ptr group gate hangs on a net of 17
loads whose driver stands 125 um away, routed on M4 and M5, and that stage
takes 124.2 ps at SS::

    37.4 1690.5 ^ clkbuf_1_0_0_core_clk_tap_3_net/Y (BUFx12_ASAP7_75t_L)
   124.2 1814.7 ^ leafbuf_485313/Y (BUFx4_ASAP7_75t_L)
    29.6 1844.3 ^ _28242_/GCLK (ICGx8DC_ASAP7_75t_R)

Slice 1's group hangs 102 um from its driver on a net that the router took up
to M7 for 85 um, and the same stage takes 67.7 ps. The pull-in moved slice
2's group no further. A wire's delay scales less with the corner than a cell's,
so the group stands further from the mean at FF than at SS. Slice 3's group,
82 um from its driver, is within the limit with 2 ps to spare at FF (+54.0).

A trial put a BUFx8 halfway up every branch of more than 50 um that fed
port registers more than 20 ps late at SS (three repeaters, slices 1 to 3).
At global route it made the groups later, not earlier: 32 port registers
over 56 ps at SS, TT and FF, slice 2's group at +61.3 ps at SS and +64.9 ps at
FF, slice 3's at +58.8 and +64.5 ps. It was not kept.

The signoff early run of the top on the global-route database of ae7f9b0
passed (``SIGNOFF PARTIAL pifo_top (not signed off): 5 passed``), taps
included, with the strips' rows removed.

Not run
-------

- Sign-off of the rebuilt partition (signoff run, which also needs its GDS),
  the partition's hand-off views beyond its timing views, and flat timing.
- The top beyond global route: detailed routing, the ECO, extraction and its
  sign-off, so the port-register figures above are global-route estimates.
  The release flow's skew at global route (17 over at SS, 32 at FF) differed
  from its sign-off (22 over at SS, none at FF).
- The integration notes, the specification's floorplan and clock sections
  and the pending row pifo_top:clocks still describe the strip and the
  release 1.0 figures.
