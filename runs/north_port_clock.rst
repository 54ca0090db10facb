Port-register clocks trimmed on a global route
==============================================

The make signoff build of 4f47dad puts each slice's dequeue pins and port
registers in the column west of its partition (runs/north_ports.rst). Read at
global route, with the route's parasitics at SS, TT and FF, its port registers
still missed the 56 ps window around the core_clk mean::

    port skew slow: mean 744.6 ps, 257 port registers from -69.4 to +41.4 ps, 4 over 56.0
    port skew typical: mean 574.7 ps, 257 port registers from -66.0 to +56.7 ps, 14 over 56.0
    port skew fast: mean 473.6 ps, 257 port registers from -63.9 to +64.3 ps, 20 over 56.0

The late ones are slice 3's 16 deq_ptr registers, not slice 2's as in the
earlier build. Their group buffer (leafbuf_395288, a BUFx4) stands beside its
gate at (728.5, 172.4) and hangs on a net of nine loads whose driver, a BUFx12
of the slice's tap tree, stands below the partition at (707.3, 77.9), 115 um
away. The router took that net on M4 and M5. The wire adds 34 ps at SS and at
FF alike, and the slow edge it leaves costs the BUFx4 another 54 ps at SS.
Since a wire does not speed up at the fast corner, the group sits 23 ps
further from the mean at FF than at SS::

    clkbuf_1_0__f_core_clk_tap_4_net/Y (BUFx12)   664.3 ps SS, 454.6 ps FF
    leafbuf_395288/A, 115.5 um on                   698.8 ps SS, 488.7 ps FF
    leafbuf_395288/Y (BUFx4)                        751.7 ps SS, 519.2 ps FF
    deq_ptr[50]$_DFF_P_/CLK                         786.1 ps SS, 538.0 ps FF

The early ones are slice 0's part_deq_valid, busy, deq_req_ready and
deq_ptr_valid, which hang on the tap's tree for registers without a gate and
so skip the gate's 30 ps. Its intake registers follow at -48 to -54 ps.

Cause
-----

The clock-tree stage balanced the taps and trimmed the port registers on
placement parasitics, with the clock wires estimated at the mean of M5 and M6.
Read on its own database with those parasitics, every port register stood
within -45.6 and +49.3 ps. At global route each of them moved by -29 to
+30 ps against the mean. The trunk came out slower than estimated, by 6 ps at
slice 0's stop and by 50 ps at slice 3's, so the tree tilts along the die.
The registers of the west 200 um came out 21 to 26 ps earlier against the
mean at SS, slice 2's about 30 ps later and slice 3's about 12 ps later, and
the trims, judged at SS only, kept no margin for the FF corner. Estimating the clock wires at M4 and M5 instead cut the error from
21.1 to 14.0 ps rms over all registers but still left 26 ps at a port
register. A global route of that same clock-tree database, read the same way,
agreed with the route stage within 2.5 ps at every port register (1.1 ps rms).

Fix
---

flow/clock_pifo_top.tcl now legalizes the tree and routes the top globally
once the trunk, the taps and the partition delay buffers are in place. It
then trims the port registers on the route's parasitics, judged at SS and FF
together. A branch that feeds a port register more than 35 ps late at either
corner climbs toward its tap, and a port register more than 35 ps early at
either corner gets a delay buffer on its own branch. Every trial move is
routed again incrementally before it is timed. The placement-based port
pull-in (from 25 ps) and push-out (from -40 ps) are gone, and the general
pull-in of all registers at 50 ps stays on placement parasitics. The trial
routes are dropped before the database is written, since the route stage
routes afresh. The stage took 14.5 minutes on four threads, against 9 for
the make signoff build's, most of the difference in pin access.

OpenROAD's full route estimate leaves the nets edited since the last one
marked stale, and the next insert_buffer then stops with EST-0104
(inconsistent parasitics state). A placement estimate ahead of each route
estimate clears them. The first run of this change stopped there, after the
pull-in, and was rerun with that line added.

The routed trims made 8 pull-ins and 18 delay buffers. Slice 3's deq_ptr
group climbed two levels to the tap's own net, slice 1's deq_ptr group and
slice 2's leaves and deq_ptr group one level, and slices 0 and 1 got their
early port registers pushed out::

    pull in leafbuf_395288 from clknet_1_0__leaf_core_clk_tap_4_net to clknet_0_core_clk_tap_4_net: 16 registers +62.0 to +17.9 ps
    push out 3 port registers on leafnet_55247, -69.2 to -69.0 ps
    push out: 18 delay buffers; 257 port registers from -34.6 to +36.9 ps

The route stage then read the port registers within 2 ps of those figures::

    port skew slow: mean 746.6 ps, 257 port registers from -35.2 to +26.8 ps, 0 over 56.0
    port skew typical: mean 575.9 ps, 257 port registers from -30.7 to +32.9 ps, 0 over 56.0
    port skew fast: mean 474.5 ps, 257 port registers from -35.6 to +38.7 ps, 0 over 56.0

Results
-------

Both columns are at global route of the same placement. The first is the
make signoff build of 4f47dad, the second a rebuild of its clock-tree and
global-route stages with this change (make with FLOW_THREADS=4). Offsets are
each port register's clock arrival less the mean over the 3,267 core_clk
registers, read with the global-route parasitics in one session with SS, TT
and FF (the partition's views of that build) by a timing script of the working
folder that is not part of the repository. Its means and skews equal the
flow's own lines. Timing, skew and insertion are the flow's summary lines.

.. list-table:: pifo_top at global route (ps)
   :header-rows: 1

   * - Figure
     - 4f47dad
     - This change
   * - port registers over 56 ps, SS / TT / FF
     - 4 / 14 / 20
     - 0 / 0 / 0
   * - port registers over 45 ps, SS / TT / FF
     - 18 / 64 / 64
     - 0 / 0 / 0
   * - latest port register, SS / TT / FF
     - +41.4 / +56.7 / +64.3
     - +26.8 / +32.9 / +38.7
   * - earliest port register, SS / TT / FF
     - -69.4 / -66.0 / -63.9
     - -35.2 / -30.7 / -35.6
   * - deq_ptr groups at SS, slices 0 to 3
     - -19.1, +28.2, -9.3, +41.4
     - +6.4, +26.8, -11.2, -22.8
   * - deq_ptr groups at FF, slices 0 to 3
     - -29.4, +17.9, +21.4, +64.3
     - -17.0, +17.6, +20.6, +19.3
   * - setup at SS / hold at SS / hold at FF
     - +0.5 / +23.6 / +10.5
     - -0.3 / +17.9 / +4.8
   * - core_clk mean insertion and skew at SS
     - 744.6, 195.7
     - 746.6, 195.7
   * - core_clk mean insertion and skew at FF
     - 473.6, 170.2
     - 474.5, 170.2
   * - hold buffers, clock tree and global route
     - 1,701 and 3,113 (4,814)
     - 1,742 and 3,183 (4,925)
   * - global-route overflow
     - 0
     - 0

The port window now holds at every corner with 17 ps to spare. Setup and hold
lost a little on paths whose clocks the change does not touch. The worst setup
path is the same in both builds (u_control.rsp_tag[2] to axi_rdata[14], both
clocks at 761.2 and 647.1 ps) and differs only in its hold buffers, by 0.8 ps.
The worst hold at FF moved to slice 1's part_rst_n into slice 2's flow-table
write data (wd_in[31]), whose clock paths are identical in both builds and
whose data path the repair left 21 ps shorter. At SS it is a scan-shift path
in slice 1 (reg_req_wdata[16]), 5.4 ps faster for the same reason. The 111
more hold buffers (2.3%) were not traced. The pushed-out input registers,
whose input paths now need more delay, are the likely cause. The tree's
overall tilt, which sets the 195.7 ps of skew, is left as it was.

Not run
-------

- Detailed routing, the ECO, extraction and sign-off of this change, so every
  figure above is a global-route estimate. Routing has moved port registers
  by up to about 15 ps before.
- The partition was not rebuilt. Its databases and views are those of the
  4f47dad build.
- The TOP_CLOCK=tree and columns options were not run. The routed trim is in
  the trunk branch only.
