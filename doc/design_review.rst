===========================
Ovenbird-PIFO Design Review
===========================

The architecture plan was reviewed before design work from the requirements
and the plan alone. Each finding below was shown with a concrete failing
case, and each fix is part of the Specification. The plan was reviewed a
second time after those fixes, and the cases that held are listed in the
second table. The last column names the testbench run (test=NAME) or the
implementation run that covers each finding.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A split writes its upper half a slot late, but the new position is
       already listed. The next slot's insert reads the free row's old
       contents, and its write destroys nine descriptors. A refill or merge
       that reads the row being inserted fails the same way.
     - serious
     - Rows with a pending write are held in flops and each read takes the
       pending data by row. A maintenance read of the row being inserted
       takes the new row and cancels that write.
     - queue_full (adversarial rank orders), workload (exact order against
       the model), partition unit bench
   * - R2
     - With a magnitude compare, small ranks sort ahead of large ones at every
       wrap. With a serial compare alone, a backlogged flow's later tags read
       as past, and an idle flow's old tag reads as future once vt has moved
       2^15.
     - serious
     - Serial compares throughout, clamped finish tags, a virtual time that
       never moves backward, and a tag sweep paced by dequeues.
     - rank_wrap
   * - R3
     - A 16-entry head can take the next sublist only when both fit, and a
       refill queued behind a split write slips a slot. About once in 850
       slots the extract finds nothing.
     - serious
     - Head and next sublists both in flops, next moves into the head in one
       cycle, position 2 prefetched in a maintenance cycle.
     - workload (cycles_per_packet, dequeue_latency, latency checked on
       every dequeue)
   * - R4
     - The flow table has no write mask, so the ALU writes back a word read a
       slot earlier. An AXI weight write in between is lost, and later
       packets forward the old cost.
     - serious
     - AXI flow-table accesses are operations in the rank-ALU pipeline, and
       the forwarding path orders them against packets of the flow.
     - axi_weight
   * - R5
     - A background scrub in each free cycle enables all flow tables at
       idle and on idle ports, and its write-back can restore an older
       finish tag.
     - serious
     - No background scrub. The tag sweep runs only in slots with a dequeue,
       and corrected words go back with the packet's own write.
     - idle, one_port (enable cycles of each macro counted, zero for an idle
       port)
   * - R6
     - The partition root gate was closed during reset, so the partition's
       synchronous reset did not act. A port disable with a dequeue in
       flight closed the gate before the pointer left.
     - serious
     - The root gate is open while the partition reset is active or any work
       is pending or in flight. A port disable lowers only the ready
       outputs. Group gate enables include the reset.
     - four-state reset simulation, core_reset, port_enable
   * - R7
     - After an AXI reset with a read in the ring, the next access receives
       the old response. After a core reset that clears the ring, the slave
       waits forever.
     - serious
     - Requests carry a sequence tag and stale responses are dropped. An
       access in flight across a core reset is answered with SLVERR.
     - core_reset, axi_reset (access in flight, access in the first cycle
       after each reset)
   * - R8
     - With each rail's bump rows 100 um apart, the top's straps and bumps
       drop 1.5 to 2.3% against a share of 1.6%, while a partition drops
       about 0.2% against 0.8%.
     - serious
     - The top takes 2.0% and a partition 0.4% of the 2.4% at full load,
       measured at SS, with straps sized from a drop run at placement.
     - IR at both levels, at placement and at sign-off
   * - R9
     - The fakeram Liberty charges 1.345 pJ per clock edge on top of the
       macro power figure, so a 64x256 at 75% duty reads 3.4 mW instead of
       1.5 mW.
     - serious
     - Power runs read a copy of the fakeram view without internal power,
       and macro power is the estimate times the measured duty.
     - full-load power report (power and duty of each macro)
   * - R10
     - The outside divider delays axi_clk by 34 ps (FF) to 84 ps (SS), and
       a hand-off bit between adjacent flops arrives after about 32 ps at
       FF, so hold fails once axi_clk lags by about 29 ps.
     - serious
     - The integration notes set a lag window of 0 to 100 ps, modelled as
       source latency on axi_clk in every mode.
     - hold at FF in every mode, one bench run with a varied lag
   * - R11
     - A one-cycle core response launched between AXI edges is gone before
       axi_clk samples it.
     - minor
     - Toggle handshakes in both directions.
     - core_reset, axi_reset, ecc (accesses to each slice, both axi_clk
       phases)
   * - R12
     - 110 x 85 um is 54% only over the area left after macros and
       keep-outs. Counting macros, as sign-off does, it is 66%.
     - minor
     - Utilization is cell and macro area over the core, so a partition is
       about 135 x 85 um.
     - floorplan check at placement
   * - R13
     - At one flow-table access per slot the reset sweep takes 6,144
       cycles, not 2,048.
     - minor
     - The reset sweep uses every cycle and takes 2,048 cycles.
     - core_reset (ready timing, access in the first cycle after the sweep)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 27 9 27 19 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - To keep the tag sweep's bound, the increment was limited so far that
       minimum-size packets cost nothing, and a flow of them starves a flow
       queued a few units above vt.
     - serious
     - 16.10 finish tag, 6-bit floating-point cost code, at least one
       fraction unit per packet, a sweep visit over two free cycles.
     - small_packets, rank_wrap
     - fixed
   * - S2
     - A delayed split write lands after a newer insert into the same row
       and overwrites it.
     - serious
     - An insert that takes pending data updates the pending entry or
       cancels the pending write.
     - queue_full, workload, partition unit bench
     - fixed
   * - S3
     - An insert into either row of a merge in progress leaves 17 entries
       for a 16-entry row.
     - serious
     - The merge is abandoned when an insert selects either row before it
       completes, and merge reads do not cancel insert writes.
     - queue_full, workload, partition unit bench
     - fixed
   * - S4
     - A reset of one clock domain alone leaves the toggles unequal, which
       creates a false register access or accepts an old response.
     - serious
     - The toggles and the tag reset with the core reset only, on both
       sides. After an AXI reset the slave waits for the outstanding
       response.
     - core_reset, axi_reset
     - fixed
   * - S5
     - An AXI weight write carries a whole word and overwrites the flow's
       finish tag.
     - serious
     - AXI writes change only the cost code, merged with the current or
       forwarded tag. The tag is read only.
     - axi_weight
     - fixed
   * - S6
     - An uncorrectable flow-table word is written back with valid check
       bits and its wrong weight, which hides the error.
     - serious
     - A double error ranks at the virtual time, rewrites the word from that
       tag with the default cost code, and records the flow ID.
     - ecc
     - fixed
