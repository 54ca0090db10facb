First placement of both levels
==============================

The first full-size netlists of both levels were taken through synthesis,
scan flop swap, floorplan, power grid, global placement, chain stitching,
repair and detailed placement (make place-partition place-top), at the SS
corner with ideal clocks, 5% OCV derates, 10% on the fakeram macros and the
specified uncertainties. The partition had 40 sublists (27,809 cells after
synthesis), the top 16,135 cells of its own with the four partitions as
abstracts of this same run.

Neither level met the placement target of -56 ps. Both misses come from logic
depth in the RTL, not from the floorplan: the worst paths are short in wire
and long in gates.

.. code-block:: text

   summary func setup_wns -321.7 setup_tns -295114.9 hold_wns 40.3     (pifo_partition)
   summary func setup_wns -206.6 setup_tns -2119.1 hold_wns -58.9      (pifo_top)

   Startpoint: loading$_DFF_P_ ...
   Endpoint: u_store.u_ram_low (wd_in[189])      about 25 gates, arrival 1351.6 ps
   Startpoint: deq_req_valid[1] (input port, 500 ps)
   Endpoint: gen_port[1].u_slice.u_dequeue_port.unclaimed[9]$_DFF_P_

In the partition the failing endpoints are the head and next sublists (512
and 488), the sublist store's write data (496) and 37 minima-array bits. The
worst paths run from the control flops of the insert pipeline through the one
placement unit that the head, the next sublist and the SRAM row share, so a
wide select sits in front of the 16-entry compare and shift. repair_timing
took the worst path from about -495 ps to -322 ps and could do no more. In the
top, the dequeue request goes from its pin straight through the claim counter
logic, after 500 ps of input budget.

The top's hold figure (-58.9 ps) is on axi_clk to axi_clk paths and comes from
the 0 to 100 ps source latency window, which applies at launch and capture of
the same clock. It is left to hold repair after the clock tree.

Fix that followed: the RTL is pipelined at the causes (the request registered
at the pin before the counter update, the compare vector against the SRAM row
computed when the macro data arrives, and separate placement units for the
flop sublists and the SRAM row) and both levels are placed again.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Utilization placed
     - Setup WNS / TNS func (ps)
     - Setup WNS capture (ps)
     - Hold WNS (ps)
   * - pifo_partition
     - 27,809
     - 56.6%
     - -321.7 / -295,115
     - -333.2
     - +40.3
   * - pifo_top (own logic)
     - 16,135
     - 44.7%
     - -206.6 / -2,119
     - -206.6
     - -58.9

Not run here: global routing (no overflow figure), clock tree, hold repair,
SLVT swap, IR drop.
