===========================
Ovenbird-PIFO Design Review
===========================

The architecture plan was reviewed before design work, from the requirements
and the plan alone, and every finding below was shown with a concrete failing
case. The plan was reviewed again after the fixes. The partition was later
changed to drop pending writes and merges, and the change was reviewed in the
same way. The Fix column gives the fix as built, which the Specification
describes, and the Covered by column names the testbench run (test=NAME) or
the implementation run that covers the finding.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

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
     - Every split costs one write. A row split writes in the insert's
       write cycle (phase 0 of the next slot), and a head or next split
       writes its spilled half in phase 2, which then carries no prefetch.
       Every write is done before the next slot's read, so no read needs a
       bypass. A prefetch of the row that the same slot's insert rewrites
       takes the insert's new row and cancels that write.
     - queue_full (rows split and inserted next to the split, filled to
       capacity, order checked against the model), workload (exact order at
       full rate), partition unit testbench (insert into the new row in the
       slot after a split, prefetch of the row being rewritten, spill while
       next loads)
   * - R2
     - With a magnitude compare, small ranks sort ahead of large ones at every
       wrap. With a serial compare alone, a backlogged flow's later tags read
       as past, and an idle flow's old tag reads as future once vt has moved
       2^15.
     - serious
     - Serial compares throughout, clamped 16.10 finish tags, a virtual
       time that never moves backward, and a tag sweep of one visit per two
       dequeue slots. The bounds are derived in the Specification, sections
       Range of ranks and Tag sweep.
     - rank_wrap (two wraps, backlogged costly flow, flows that return after
       vt has moved 2^15), small_packets
   * - R3
     - A 16-entry head can take the next sublist only when both fit, and a
       refill queued behind a split write slips a slot. About once in 850
       slots the extract finds nothing.
     - serious
     - Head and next sublists both in flops. Next moves into the head in the
       cycle in which the head empties, and position 2 is read into next in
       phase 2 of that slot. The prefetch never waits (Specification,
       section Refill).
     - workload (cycles_per_packet and dequeue_latency, latency checked on
       every pointer)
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
     - No background scrub. The tag sweep runs only in slots with a dequeue
       and writes only stale or corrected words. A packet or AXI access of
       the flow that writes the word after the sweep's read cancels its
       write, and every such write stores a stale tag as the virtual time.
       Corrected words go back with the access's own write.
     - idle, one_port (activity for the power scripts, which count the
       enable cycles of each macro and require zero for an idle port),
       sweep_refresh, ecc_shared
   * - R6
     - The partition root gate was closed during reset, so the partition's
       synchronous reset did not act. A port disable with a dequeue in
       flight closed the gate before the pointer left.
     - serious
     - The root gate stays open during the partition reset and while the
       slice has work for the partition (Specification, section Power). A
       port disable lowers only the ready outputs, and group gate enables
       include the reset.
     - four-state reset simulation, core_reset, port_enable (disable with
       dequeues in flight)
   * - R7
     - After an AXI reset with a read in the ring, the next access receives
       the old response. After a core reset that clears the ring, the slave
       waits forever.
     - serious
     - Requests carry a sequence tag, and stale responses are dropped.
       An access in flight across a core reset is answered with SLVERR.
       After an AXI reset the slave waits for the outstanding response.
     - core_reset, axi_reset (access in flight, access in the first cycle
       after each reset)
   * - R8
     - With each rail's bump rows 100 um apart, the top's straps and bumps
       drop 1.5 to 2.3% against a share of 1.6%, while a partition drops
       about 0.2% against 0.8%.
     - serious
     - The budget is shifted from the partitions to the top, and the top's
       M8 and M9 are meshes sized from a drop run (Specification, section Power grid
       and bumps).
     - make ir on the routed layouts (results in the Specification, section
       Power grid and bumps)
   * - R9
     - The fakeram Liberty charges internal power on every clock edge on top
       of the macro power figure, so a 64x256 at 75% duty reads 3.4 mW
       instead of 1.5 mW.
     - serious
     - Power runs read a copy of the fakeram view without internal power,
       and macro power is the estimate times the measured duty.
     - make power, which reports the power and enable duty of each macro
       at full load
   * - R10
     - The outside divider delays axi_clk by 34 ps (FF) to 84 ps (SS), and
       a hand-off bit between adjacent flops arrives after about 32 ps at
       FF, so hold fails once axi_clk lags by about 29 ps.
     - serious
     - The integration notes set a lag window of 0 to 100 ps, modelled as
       uncertainty between core_clk and axi_clk in every mode.
     - hold at FF in every mode (signoff slack), every testbench run, and
       registers with the lag varied per access (Specification, section
       Verification)
   * - R11
     - A one-cycle core response launched between AXI edges is gone before
       axi_clk samples it.
     - minor
     - Toggle handshakes in both directions.
     - registers (lag varied per access), core_reset, axi_reset, ecc
       (accesses to each slice)
   * - R12
     - 110 x 85 um is 54% only over the area left after macros and
       keep-outs. Counting macros, as sign-off does, it is 66%.
     - minor
     - Utilization is cell and macro area over the core, and the partition
       outline is derived from it (Specification, section Partition area).
     - floorplan check at placement
   * - R13
     - At one flow-table access per slot the reset sweep takes 6,144
       cycles, not 2,048.
     - minor
     - The reset sweep uses every cycle.
     - core_reset (ready timing, access in the first cycle after the sweep)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 26 9 27 18 14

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
     - The built partition has no pending writes. Every write is done
       before the next slot's read (R1).
     - queue_full, workload, partition unit testbench
     - cannot arise
   * - S3
     - An insert into either row of a merge in progress leaves 17 entries
       for a 16-entry row.
     - serious
     - No merges are built (see Open deviations).
     - queue_full, workload
     - cannot arise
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

Review of the changed partition
===============================

The partition as built has no pending-row queue and no merges, and splits
with one write. It was reviewed from the requirements, the plan and a
description of the change, without the RTL. Its cases were then run as
directed scenarios of the partition unit testbench (make unit) on the RTL as
it stood. Each held, and each scenario was seen to fail on a deliberately
broken copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 25 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - Inserts 0 to 23 fill the head (0 to 7) and next (8 to 23). Seven
       dequeues leave one entry in the head. An insert of 24 in the slot
       whose dequeue empties the head splits next, and next moves into the
       head with no position 2 to prefetch, so the spilled entries 16 to 24
       would be lost.
     - serious
     - Next is loaded from the split result in that slot, and an existing
       position-2 row stays where it is.
     - unit: next_split_refill, next_split_second
     - held as built
   * - P2
     - Position 2 is full (16 to 31) and the head holds one entry. An insert
       of 20 splits position 2 in the slot whose dequeue empties the head.
       The prefetch would read the old row, losing 20 and returning 24
       twice.
     - serious
     - When the slot's insert targets position 2 and the head empties, next
       takes the insert's result, the new row's write is cancelled and that
       row returns to the free list.
     - unit: second_split_lower, second_split_upper, second_split_repeat
       (40 repeats, every row free after the drain)
     - held as built
   * - P3
     - Ascending ranks fill 39 positions, 37 of them with exactly 8
       entries, so a port holds 320 descriptors, not the 16 per sublist that
       the requirements state, and no merge can pack them closer.
     - serious (requirement)
     - Capacity is specified as 8 per sublist, which any split-based list
       can guarantee against adversarial ranks, and is listed under Open
       deviations.
     - unit: ascending_full; queue_full
     - open deviation
   * - P4
     - The insert write lands on the edge that ends phase 0 of the next
       slot. If busy did not cover that edge, an insert followed by an idle
       gap would leave the write and its chip enable pending through the
       idle time.
     - minor
     - busy, set by the insert in phase 1, keeps the root gate open for
       exactly that edge.
     - unit: write_before_idle (no store chip enable while the gate is
       closed, the entry present after the drain)
     - held as built
   * - P5
     - A split of the full head must push its upper half into next and
       write next's old contents as the new position 2. Written to SRAM
       directly, the upper half would leave after next's entries.
     - minor
     - The specification describes the head split as built.
     - unit: head_split, head_split_next_full
     - held as built
   * - P6
     - An insert equal to entry 8 of a full sublist, and a prefetch of an
       offset-8 row that the same slot rewrites, are the two places where a
       less-or-equal compare or a half swap applied twice would misorder
       entries.
     - minor
     - None needed.
     - unit: equal_to_middle, offset_prefetch
     - held as built

Open deviations
===============

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Requirement
     - Built design and reason
     - Status
   * - Requirements, section Function: "sparse neighbors merge"
     - No merges are built. The guaranteed capacity holds without them, and
       a merge would only free positions that in_ready never lets the port
       use (Specification, sections Capacity and Merges).
     - open
   * - Requirements, section Function: "Capacity is 16 descriptors per
       sublist"
     - A port is guaranteed 8 descriptors per sublist, and 16 is the size
       of a sublist row. A split leaves 8 and 9 entries, so adversarial
       ranks (ascending ones among them) leave most sublists at 8
       (Specification, section Capacity).
     - open
