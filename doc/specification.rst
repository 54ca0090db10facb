===========================
Ovenbird-PIFO Specification
===========================

Design
======

Ovenbird-PIFO is a four-port push-in first-out packet scheduler for one 800G
port group of a 51.2 Tb/s switch. Each of its four ports schedules one 200GbE
egress port. A port takes 48-bit packet descriptors from the packet buffer at
the south edge, ranks each descriptor by start-time fair queuing over 2,048
flows, and keeps the descriptors sorted by rank. The egress pipeline at the
north edge requests a dequeue and receives the 16-bit buffer pointer of the
descriptor with the smallest rank. The dequeued rank becomes the port's
virtual time. An AXI4-Lite slave at the west edge reaches the flow weights,
port enables and counters.

The block is built in the ASAP7 PDK. Each port accepts one descriptor and
one dequeue request every three core_clk cycles (297.6 million packets a
second), which is the rate of minimum-size packets on 200GbE. The behaviour
at the ports and registers is specified in the Interface manual, and the
block's needs at chip level in the Integration Notes.

Each port is one slice of the logic and of the floorplan. A slice contains the
intake, the rank ALU, the flow table and the port registers at the top level,
and one hardened partition that holds the sorted descriptors. Only
configuration, counters, resets, clocks and scan cross from one slice to
another.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 36 22 12

   * - Level
     - Unit
     - Function
     - Modules
     - Macros
   * - pifo_top
     - intake (x4)
     - input register and AXI slot arbitration, one descriptor accepted every
       three cycles
     - intake
     -
   * - pifo_top
     - rank ALU (x4)
     - flow-table read, SEC-DED check, start and finish tags, write-back,
       forwarding between operations of one flow, tag and reset sweeps
     - rank_alu, secded_decode, secded_encode, tag_sweep, reset_sweep
     -
   * - pifo_top
     - flow table (x4)
     - wrapper of one fakeram7_2048x39 with clock gate, shift hold-off and
       test bypass
     - flow_table
     - 4 x fakeram7_2048x39
   * - pifo_top
     - slice registers (x4)
     - port enable, counters, error injection, north-edge dequeue registers,
       partition root gate and reset register
     - slice_registers, dequeue_port, partition_gate
     -
   * - pifo_top
     - control
     - AXI4-Lite slave on axi_clk, hand-off to core_clk, register ring to
       the slices, global registers
     - pifo_control, axi_slave, ctrl_handoff, ring_node,
       ctrl_global_registers
     -
   * - pifo_top
     - reset and test
     - reset pipelines to each slice, test-mode distribution
     - reset_test
     -
   * - pifo_partition (x4)
     - insert
     - compare with every minimum, one-hot select, placement in a sublist,
       split
     - part_minima, part_place, part_serial_compare
     -
   * - pifo_partition
     - minima array
     - ordered list of sublists in flops (valid, count, minimum, row,
       offset)
     - part_minima
     -
   * - pifo_partition
     - sublist store
     - wrapper of two fakeram7_64x256 at one address, 64 rows of 512 bits
     - sublist_store
     - 2 x fakeram7_64x256
   * - pifo_partition
     - head and next
     - head and next sublists in flops, pop, refill from the sublist store,
       rank to the virtual time
     - part_lists
     -
   * - pifo_partition
     - free rows
     - one flag a row, lowest free row registered a cycle ahead of its use
     - part_free_list
     -

Each slice is one pifo_slice. pifo_top instantiates four pifo_slice and four
pifo_partition in a generate loop (gen_port[p].u_slice and
gen_port[p].u_partition), with the control unit and the reset and test unit.
Every clock gate is a clock_gate, which wraps ICGx1_ASAP7_75t_R.

Sizing
------

The number of sublists per partition (SUBLISTS in pifo_pkg) was planned at
64 and could be set from 40 to 64, to come nearest to 23,000 cells a
partition. The first synthesis, with ABC at 1,120 ps, gave 33,510 cells at 64
sublists (about 3,400 of them buffers added by ABC) and 27,809 at 40.
SUBLISTS is therefore 40, the lowest value allowed. The guaranteed capacity of
a port is 8 x SUBLISTS descriptors (section Capacity), and the CONFIG
register reports both figures. The macros stay as listed for any value, and
the throughput does not depend on it.

The partition estimate lies below what any allowed SUBLISTS gives. Between 64
and 40 sublists synthesis saved about 240 cells a sublist, so a partition of
the estimated size would have about 24 sublists. Much of the partition does
not scale with SUBLISTS. The head, the next sublist and the sublist store's
read register hold 512 flops each, with their selects, and the sublist store's
wrappers and the insert and refill datapaths are as wide for 40 sublists as
for 64. The rest of the partition's flops hold the minima array, the free-row
flags and control.

The top's synthesized logic lies 2% under its estimate. The block as placed
does not meet the sum of the estimates, because of the partitions' size and
of the cells that placement and clock building add. The table below counts
the cells by name in the final netlists of the make signoff at 701608f
(runs/make_signoff_701608f.rst). The top's hold buffers are the largest
difference after the partitions, and the table Top hold buffers gives the
paths that they serve. Scan shift paths take 2,139 of them. A shift path
has no logic, so a chain neighbour clocked later than its predecessor by more
than the flop's clock-to-output needs a buffer, and the top's register
arrivals spread over 108.5 ps at SS. Paths between the two clocks take
another 632, against an inter-clock hold uncertainty of up to 108 ps.

.. list-table:: Cells of each level (taps and fill aside)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cells
     - Estimate
     - pifo_partition
     - pifo_top
   * - synthesized logic, flops and clock gates
     -
     - 24,172
     - 16,102
   * - repair, port and clock-tree buffers and register-group gate copies
     -
     - 2,464
     - 2,767
   * - hold buffers
     -
     - 372
     - 4,835
   * - placed, each
     - 23,000 / 17,000
     - 27,008
     - 23,704
   * - whole block (four partitions and the top)
     - about 109,000
     - 131,736
     -

.. list-table:: Top hold buffers by the path that they serve
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Buffers
   * - scan shift, core_clk / axi_clk
     - 1,896 / 243
   * - core_clk to core_clk
     - 1,272
   * - core_clk to an SRAM
     - 367
   * - axi_clk to core_clk
     - 350
   * - axi_clk to axi_clk
     - 257
   * - core_clk to axi_clk
     - 282
   * - partition outputs to core_clk
     - 155
   * - core_clk to partition inputs
     - 13

.. list-table:: Synthesis
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Result
   * - partition cells after synthesis
     - 26,926
   * - top cells after synthesis (partitions excluded)
     - 16,719
   * - control flops
     - 161 on axi_clk, about 550 on core_clk

The flops of each level are counted in section Power, table Clock gating.

Slot schedule
=============

Each slice runs a free-running slot phase counter that counts 0, 1, 2 and is
reset by the slice's core reset. Every unit uses fixed phases of the
three-cycle slot. The slices receive the core reset through separate
pipelines, so the phases of two ports can differ. in_ready and deq_req_ready
are registered in phase 2 from CTRL.enable as it is in that cycle, which
confines transfers to phase 0.

Rank ALU and flow table
-----------------------

An operation is a packet descriptor or an AXI access to a flow-table word. It
is accepted in phase 0 of one slot, reads the flow table in phase 0 of the
next slot and writes it in phase 2 of the slot after. Phase 1 of each slot
is left to the tag sweep. A packet always writes the word back, and AXI
accesses write it back as the Interface manual, section Flow windows,
states.

.. list-table:: Pipeline of an operation accepted in cycle t
   :header-rows: 1
   :widths: 14 10 76

   * - Cycle
     - Phase
     - Stage
   * - t
     - 0
     - descriptor or AXI operation taken into the intake register
   * - t+3
     - 0
     - flow-table read, products of the length and (4 + c[1:0]) shifted by
       4 and registered
   * - t+4
     - 1
     - read data registered next to the macro
   * - t+5
     - 2
     - SEC-DED check and correction, forwarding from the operation one slot
       earlier
   * - t+6
     - 0
     - start tag and increment, using the virtual time register as it is in
       this cycle, ECC counter events, AXI response formed
   * - t+7
     - 1
     - new finish tag and clamp
   * - t+8
     - 2
     - check-bit encode, error injection, flow-table write, visible count
       of the dequeue port updated
   * - t+9
     - 0
     - ins_valid, ins_rank and ins_ptr to the partition

An operation that follows one of the same flow in the next slot reads the word
in t+6 of its predecessor, two cycles before the predecessor writes it, so
its check stage takes the predecessor's new word in place of the one it read.
Operations two slots apart need no forwarding, because the write in t+8
precedes the read in t+9. AXI operations pass through the same pipeline, so
forwarding orders them against packets of the same flow.

Dequeue
-------

.. list-table:: Path of a dequeue request accepted in cycle t'
   :header-rows: 1
   :widths: 14 10 76

   * - Cycle
     - Phase
     - Stage
   * - t'
     - 0
     - request accepted at deq_req_valid and deq_req_ready
   * - t'+1
     - 1
     - deq_valid to the partition, entry 0 of the head sublist popped
   * - t'+2
     - 2
     - deq_ptr_valid, deq_ptr and deq_rank at the partition outputs,
       virtual time register updated at the end of the cycle
   * - t'+3
     - 0
     - deq_ptr_valid and deq_ptr at the north pins from the slice's port
       registers

A packet accepted in cycle t computes its start tag in t+6 with the virtual
time that the register holds in that cycle. That value includes each dequeue
accepted up to t+3 and none later, which is the virtual-time rule stated in
the Interface manual. A descriptor reaches the partition in t+9. The
partition orders the insert of a slot ahead of its dequeue, so a request
accepted in t+9 already sees it. This gives the visibility delay K_VIS = 9.

Partition slot
--------------

The partition receives ins_valid only in phase 0 and deq_valid only in phase
1, and its outputs are registered. The sublist store has one access a cycle,
and each phase has one fixed use.

.. list-table:: Partition slot
   :header-rows: 1
   :widths: 10 50 40

   * - Phase
     - Logic
     - Sublist store
   * - 0
     - ins_valid, rank compared with every minimum and registered, the
       previous slot's stored-row insert merged (select only)
     - write of the previous slot's stored-row insert (cancelled when next
       takes that row)
   * - 1
     - one-hot select, the new entry compared with every entry of the head
       and next, deq_valid with the head's first entry registered to
       deq_ptr and deq_rank
     - read of the selected row
   * - 2
     - the new entry compared with the row on the macro outputs, the head
       and next sublists take the pop, the insert and a refill together at
       the end of the cycle, minima array update, busy registered
     - prefetch read of position 2 when the head emptied in this slot, or
       the spill write of a head or next split (section Split)

The compare results are registered in the cycle in which their data
arrives, and the merge that follows only selects. The minima array changes
once a slot, at the end of phase 2. The compare in phase 0 and the select in
phase 1 therefore see the same list, and an extract and a split in one slot
see one consistent list. Every write is done before the next slot's read,
so no read needs data from a pending write.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 20 10 18 30

   * - Macro
     - Wrapper
     - Count
     - Words x bits
     - Contents
   * - fakeram7_2048x39
     - flow_table (slice)
     - 4
     - 2048 x 39
     - one codeword per flow, 32 data bits and 7 check bits
   * - fakeram7_64x256
     - sublist_store (partition), u_ram_low and u_ram_high
     - 8
     - 64 x 256
     - one sublist row per address, entries 0 to 7 in u_ram_low and 8 to 15
       in u_ram_high

Each macro sits behind a wrapper that does the following:

- holds chip enable and write enable low while scan_en is high, so that shift
  cannot write a macro,
- passes the write data to the read data in test mode, so that scan sees the
  logic on both sides of the macro,
- clocks the macro through clock_gate with the chip enable as its enable,
  because the macro draws clock power whenever its clock runs,
- registers the read data next to the macro.

The fakeram views have a typical corner only, so sign-off derates them by 10%.
The read data is then valid 240 ps after the clock edge that takes the
address, and setup and hold at the macro inputs are 55 ps. Both figures rest
on the typical views and are estimates.

Rank arithmetic
===============

Ranks are computed per port by start-time fair queuing. A flow-table word
holds the flow's finish tag and its cost code. Ranks and tags are compared as
16-bit serial numbers, in which a comes before b when (a - b) mod 2^16 is
0x8000 or more. "Below" and "above" in this section are meant in that
order.

.. list-table:: Flow-table word (data bits)
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - [31:6]
     - F
     - finish tag, unsigned fixed point 16.10 (F[25:10] in rank units,
       F[9:0] in fraction units of 2^-10)
   * - [5:0]
     - c
     - cost code, the inverse of the flow's weight

The 32 data bits are protected by a (39,32) Hsiao SEC-DED code, with the
codeword laid out as the Interface manual, section Error injection, gives
it. Each data bit has a check column of weight 3 and each check bit one of
weight 1, and a non-zero syndrome that matches no column is a double
error. The all-zero
codeword is valid, so the reset sweep writes zeros.

The virtual time vt of a port is 16 bits wide and resets to 0. On the dequeue
of rank r, vt takes the value r when (r - vt) mod 2^16 lies in 1 to 0x7FFF,
and stays unchanged otherwise, so vt never moves backward.

For a packet of length len bytes (14 bits), with F read from the flow table
(or forwarded) and the cost code c:

- increment: inc = max(1, (len x (4 + c[1:0])) >> (4 + c[5:2])) fraction
  units,
- start tag: S = F when (F[25:10] - vt) mod 2^16 is below 0x8000, else
  S = {vt, 10'b0},
- rank: S[25:10],
- new finish tag: Fn = S + inc (mod 2^26),
- clamp: when (Fn[25:10] - vt) mod 2^16 is 0x8000 or more, Fn = {vt +
  0x7FFF, 10'b0}.

Fn is written back with the same cost code. The cost code is a small floating
point number. c[1:0] is the mantissa (4 to 7) and c[5:2] the exponent, so a
flow is charged (4 + c[1:0]) x 2^-(4 + c[5:2]) fraction units a byte. The
largest cost (c = 3, 7/16 of a fraction unit a byte) is 57,344 times the
smallest (c = 60) before rounding, and the floor of one fraction unit keeps a
minimum-size packet from costing nothing at any weight. The default cost code
is 0, which the reset sweep and the double-error rewrite use.

The largest increment is (16383 x 7) >> 4 = 7167 fraction units, just under
7 rank units. With a fraction part below one unit, the integer part of a
finish tag can still run 7 units ahead of the start tag.

Range of ranks
--------------

A dequeued rank never lies above vt after the dequeue, so every packet ranked
above vt is still queued or in flight, and a port holds at most 320 of them.
Each packet of a flow starts where the previous one finished or at vt. The
first packet of a flow above vt follows one that is not above it, so it lies
at most 7 above vt, and a dequeue moves vt by at most 7. The rewrites by the
sweeps and by the double-error rule start from vt and keep this true. A finish
tag leads vt by at most 7 x 321 = 2,247 rank units. A packet ranked from a
virtual time that a dequeue moves before the packet becomes visible trails vt
by at most 7. All queued ranks thus lie within 2,254 units, far inside the
2^15 that the serial compare needs.

The clamp can therefore never act. It is kept as a guard on the stored tag,
its branch is excluded from coverage, and its mutants survive for the same
reason.

Tag sweep
---------

A finish tag left behind by an idle flow must not read as a future one
after vt has moved 2^15 past it. The tag sweep rewrites such tags. It runs in
the free flow-table cycle (phase 1) of each slot with a dequeue of that port,
and in no other slot, because vt moves only on dequeues and no macro may be
enabled at idle.

One visit reads flow f in phase 1 of one dequeue slot and writes it in phase
1 of the next dequeue slot. Flows are visited in order from 0 to 2047 and
again from 0, starting at 0 after a core reset. The write replaces a stale
F (F[25:10] below vt) by {vt, 10'b0}, and writes the corrected word after a
single error. A clean word that is not stale is not written, and a word with
a double error is skipped. The sweep changes no rank, because a stale F and
{vt, 10'b0} give the same start tag.

Every flow-table write by a packet or an AXI access (an AXI cost write, or
the write-back of an AXI read after a single or double error) starts from
the start tag S that a packet uses, so a stale tag is written as
{vt, 10'b0}. The increment of an AXI access is zero.

Any flow-table write of the visited flow by a packet or an AXI access (a
write, or the write-back of a read after an error) between the sweep's read
and its write cancels the sweep's write. An operation of that flow that
reads the word between the sweep's read and its write, or in phase 0 of the
slot of the sweep's read, and writes it after the sweep's write cancels the
sweep's write too. A packet or an AXI write always does so, and an AXI read
only when the word holds a single error, because an AXI read writes back
only after an error. The operation's own write corrects the word and
refreshes a stale tag. Its start tag takes vt in the slot of the sweep's
read or later, so a write that cancels the sweep's write leaves the tag no
further behind than the vt at the sweep's read.

The bound follows from the figures above. A round of 2,048 visits takes 4,096
dequeues. Because vt moves by at most 7 rank units per dequeue, it moves by at
most 4,096 x 7 = 28,672 between two visits of one flow. A visit that finds
a stale tag either writes it or is cancelled by a write that also refreshes
it, so the bound holds for every flow. It lies below 32,768, and the margin
of 4,096 units covers the gap between a visit's read and its write.

Reset sweep
-----------

After a core reset each slice writes all 2,048 words of its flow table
with the all-zero codeword (F = 0, c = 0), one word every cycle. The ports
and the AXI slave wait for the sweep to end (Interface manual, section Core
reset).

SEC-DED outcomes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reader
     - Single error
     - Double error
   * - packet
     - corrected, ranked normally, corrected word written back with the
       packet's write, ECC_CORRECTED + 1
     - ranked with S = {vt, 10'b0}, word rewritten with cost code 0 and
       F = S + inc, the increment taken at cost code 0 (clamped),
       ECC_UNCORRECTED + 1, ECC_FLOW set to the flow
   * - AXI read
     - corrected data returned with OKAY, corrected word written back with
       F = {vt, 10'b0} when F is stale, ECC_CORRECTED + 1
     - raw data bits returned with SLVERR, word rewritten with F =
       {vt, 10'b0} and cost code 0, ECC_UNCORRECTED + 1, ECC_FLOW set
   * - AXI write
     - corrected tag kept, or F = {vt, 10'b0} when it is stale, with the new
       cost code, OKAY, ECC_CORRECTED + 1
     - F = {vt, 10'b0} with the new cost code, OKAY, ECC_UNCORRECTED + 1,
       ECC_FLOW set
   * - tag sweep
     - corrected (and refreshed when stale) and written back,
       ECC_CORRECTED + 1 at the sweep's write
     - skipped, not counted

A rewrite stores valid check bits unless it takes an injection armed in
ECC_INJECT. A double error costs the flow its weight and its place, and the
flow ID is recorded so that software can restore the cost code. An error is
counted once, whichever of the packets, AXI accesses and the tag sweep read
it, because a sweep write that an operation cancels (section Tag sweep)
counts nothing.

Partition
=========

A partition keeps the descriptors of one port sorted by rank. A sublist
holds up to 16 entries, each a 16-bit rank and a 16-bit pointer, sorted by
rank with equal ranks in arrival order. The minima array lists the sublists
in rank order, at positions 0 to SUBLISTS - 1. Position 0 is the head
sublist and position 1 the next sublist. Both are held in flops. Each
position from 2 up holds its sublist in one row of the sublist store.

.. list-table:: Minima array, one entry a position
   :header-rows: 1
   :widths: 16 10 74

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - the position holds a sublist (count above 0), positions are filled
       from 0 without gaps
   * - count
     - 5
     - entries in the sublist, 0 to 16
   * - minimum
     - 16
     - rank of the sublist's entry 0 (not compared at position 0)
   * - row
     - 6
     - sublist store row (positions 2 and up)
   * - offset
     - 1
     - the sublist lies in entries 8 to 15 of its row, in u_ram_high, and a
       read of the row swaps the macro halves

The free-row list holds one flag for each of the 64 rows. A split takes the
lowest free row, and a row returns to the list when its sublist moves into
the next sublist.

Insert
------

In phase 0 the new rank is compared with the minimum of every position from
1 up, and the results are registered. In phase 1 the last position whose
minimum is not above the rank is selected, or position 0 when there is
none. The entry is placed after every entry of equal or smaller rank. The
entry is compared with every entry of the head and next in phase 1, and an
insert into either is placed in flops at the end of phase 2. For any other
position the row is read in phase 1, the entry is compared with the row as
it leaves the macro in phase 2, and the entry is placed and the row written
back in phase 0 of the next slot. A row at offset 8 is written back at
offset 0.

Split
-----

An insert into a sublist of 16 entries gives 17 and splits it. When the new
entry sorts before old entry 8, the lower part holds old entries 0 to 7 and
the new one (9) and the upper part old entries 8 to 15 (8). Otherwise the
lower part holds old entries 0 to 7 (8) and the upper part old entries 8 to
15 and the new one (9). The lower part keeps the position, and the upper part
opens a new position after it, whose minimum is the rank of old entry 8. Each
split costs one SRAM write.

.. list-table:: Split cases
   :header-rows: 1
   :widths: 18 41 41

   * - Sublist
     - Lower part (stays at the position)
     - Upper part (new position)
   * - row, new entry before old entry 8
     - written to a free row in phase 0 of the next slot, which becomes the
       position's row
     - stays in the old row, which is marked offset 8
   * - row, otherwise
     - stays in the old row
     - written to a free row in phase 0 of the next slot
   * - next
     - stays in next
     - written to a free row in phase 2, as position 2
   * - head
     - stays in the head
     - moves to next, and the old next sublist is written to a free row in
       phase 2, as position 2

Flop splits write in phase 2. A slot with a flop split never empties the
head, and its phase 2 therefore carries no prefetch. When next splits in the
slot in which the head empties, the lower part moves into the head, the
upper part stays in next, and nothing is written or prefetched.

Refill
------

When a dequeue takes the last entry of the head, next moves into the head in
the same cycle, and at the end of phase 2 every position moves down by one.
In phase 2 the row of position 2 is read (the prefetch) and returned to the
free-row list. The row leaves the macro in phase 0 of the next slot and is
loaded into next straight from the macro outputs at the end of that cycle,
before the next insert compares with next in phase 1.

When the insert of the same slot rewrites the row of position 2, the prefetch
does not read it. Next takes the insert's new row in phase 0 of the next slot,
and the insert's write is cancelled. When that insert split the row with its
upper part in a free row, next takes the lower part and the upper part is
still written.

After a refill the head holds at least 8 entries, so it empties at most once
in 8 slots and the prefetch is needed at most that often. Phase 2 carries
the prefetch or a split's spill write and never both (section Split), so no
request waits for the sublist store and there is no maintenance queue. The head therefore does not run dry at one extract per
slot while the partition holds entries.

Capacity
--------

The guaranteed capacity is 8 x SUBLISTS = 320 descriptors. The derivation
rests on one invariant, that each position other than the head holds at
least 8 entries. A position is created only by a split (8 and 9 entries),
gains entries by inserts, and loses entries only as the head. Next and
position 2 move down unchanged.

Take N descriptors in P positions before an insert that splits. The port
accepts a descriptor only while its occupancy is below 320, so N is at most
319. If the full sublist is not the head, the other P - 2 positions hold at
least 8 each and the head at least 1, so 17 + 8 (P - 2) <= 319 and P is at
most 39. If the full sublist is the head, 16 + 8 (P - 1) <= 319 and P is at
most 38. A split adds one
position, so at most 40 positions are needed, and the same sums give at most
SUBLISTS positions for any SUBLISTS.

Positions 2 and up use one row each, at most SUBLISTS - 2 = 38 of the 64
rows, and a row is released in the cycle in which its position leaves the
sublist store. A split therefore always finds a free row and a free position,
and in_ready never falls for want of either. It falls only when the port's
occupancy reaches the capacity.

Merges
------

Sparse neighbours are not merged. The capacity above holds without merges,
because every position but the head keeps at least 8 entries. A merge would
only free positions beyond the guaranteed capacity, which in_ready never
lets the port use. This departs from the Requirements, section Function
("sparse neighbors merge"), and is listed in the Design Review, section Open
deviations.

Busy and clock
--------------

The partition's busy output is registered from ins_valid, an insert in
phase 1, and deq_valid. The slice must keep the partition clock running for
the edge that ends the ins_valid or deq_valid cycle and for the edge after
it. busy keeps the root gate open for the rest of the slot.

Control
=======

The AXI4-Lite slave runs on axi_clk. A request crosses to core_clk through
registers with a toggle handshake, and the response returns by a toggle
handshake. Both clocks are timed together, so the hand-off is an ordinary
timed path without synchronizers. The request travels a register ring with one
stage for each slice hop to the owner of the address (the global registers or
slice p). The slave itself answers unaligned addresses, addresses outside the
register map and partial write strobes, without a ring access.

Each request carries a 4-bit sequence tag, which counts up by one for each
request. The first request after a core reset carries tag 1, and the response
registers reset to tag 0, so a response left over from before the reset
never matches. A response whose tag does not match the outstanding request is
dropped.

The latencies below count core_clk cycles from the AXI handshake edge that
completes the request.

.. list-table:: Access latency
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - request on the core side of the hand-off
     - 2
   * - axi_bvalid or axi_rvalid, DECERR or partial-strobe SLVERR answered
       by the slave
     - 2
   * - request injected into the ring
     - 4
   * - reg_req_valid at slice p
     - 5 + p
   * - axi_bvalid or axi_rvalid, global register
     - 10
   * - axi_bvalid or axi_rvalid, slice p answering L cycles after
       reg_req_valid
     - 2 floor((7 + 2p + L) / 2) + 4
   * - axi_bvalid or axi_rvalid, port register (L = 1)
     - 12, 14, 16, 18 for ports 0 to 3

A flow-table access waits for the first phase 2 of its slice after the cycle
in which reg_req_valid reaches it, and takes the slot that follows. Its
slice answers 7 cycles after that slot's phase 0.

Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 20 20 46

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Use
   * - core_clk
     - 1.1199 ns (892.9 MHz)
     - 35 / 8 ps
     - every register but the AXI slave's
   * - axi_clk
     - 2.2398 ns (446.4 MHz)
     - 70 / 8 ps
     - AXI slave and its port registers

axi_clk is divided from core_clk outside the block with rising edges aligned,
and arrives 0 to 100 ps after core_clk at the pins. A path within axi_clk
launches and captures on one edge at that pin, so the window is modelled
between the two clocks only, as inter-clock uncertainty in every mode.

.. list-table:: Uncertainty between the clocks
   :header-rows: 1
   :widths: 30 35 35

   * - Path
     - Setup
     - Hold
   * - core_clk to axi_clk
     - 70 ps (as within axi_clk)
     - 108 ps (8 ps plus the window)
   * - axi_clk to core_clk
     - 135 ps (35 ps plus the window)
     - 8 ps (as within core_clk)

The window was first modelled as source latency on axi_clk. That also put
100 ps of pessimism on every axi_clk to axi_clk path, on both sides, and 694
of the top's 4,432 hold buffers at its clock tree stage served such paths.
The axi_clk registers are clocked 50 ps ahead of the core_clk registers,
which splits the window between the crossings in each direction. Nothing in
the block is asynchronous.

.. list-table:: Modes
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - functional periods
   * - shift
     - 1
     - 1
     - both clocks at 10 ns (100 MHz)
   * - capture
     - 1
     - 0
     - functional periods (at-speed capture)

Resets
------

The observable outcome of each reset, the pipeline depths and the minimum
pulse widths are given in the Interface manual, section Resets. Both resets
are synchronous. core_rst_n is registered once at the west edge. The control
unit takes one more stage, and slice p takes p + 1 more, one for each slice
hop. Each slice registers the reset of its partition once more. axi_rst_n
passes two axi_clk stages, and the AXI side sees the core reset through one
axi_clk register after the west-edge stage. ASAP7 scan flops have no
asynchronous reset, so each flop has a synchronous reset or none, which also
keeps all flops scannable.

test_mode and scan_en fan out to the slices without registers. A pipeline
flop would sit on a scan chain and change them while shifting.

The request and response toggles and the sequence tag reset with the core
reset on both sides. An access in flight across a core reset is therefore
answered with SLVERR by the AXI side, and the slices, being in reset, never
answer it. The minimum core reset pulse is needed because the AXI side must
see the core reset before the core side leaves it.

The slave keeps the toggles and the tag through an AXI reset. A request
already sent to the core completes there, and the slave waits for its
response and discards it before it takes a new access.

Test
====

All flops are scan flops. After synthesis the flow replaces each flop with an
SDFHx1 of the same threshold flavour. This cell has only an inverted output,
so data alternate in polarity along a chain. Chains hold at most 500 flops of
one clock domain. The scan ports are fixed in the RTL, with scan_out tied low
there. At placement the flow stitches the chains in bands from south to
north, each chain running east and back west so that both ends lie near the
west edge.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 28 34 16 22

   * - Chains
     - Ports
     - Clock
     - Flops a chain
   * - partition p, 16 chains
     - scan_in[16p+15:16p], scan_out[16p+15:16p]
     - core_clk
     - 201 (the last 197)
   * - top, 10 chains
     - scan_in[73:64], scan_out[73:64]
     - core_clk
     - 327 (the last 324)
   * - top, 2 chains
     - scan_in[75:74], scan_out[75:74]
     - axi_clk
     - 81 and 80

The scan rules follow Maxwell, "Design for Testability: Tunnelling Through
the Test Wall", section 6 (Scan Design), rules 2, 8 and 9:

- each clock gate takes test_mode as its test enable and is transparent in
  test mode, so each chain is clocked from the pins,
- the memory wrappers hold chip enable and write enable low while scan_en is
  high, so shift cannot write a macro,
- the memory wrappers load their read register with the write data in test
  mode, so the logic ahead of each macro is observable. The macros stay
  enabled in capture, and their outputs feed the logic behind them as in
  functional mode. A bypass from the write data onto the macro outputs would
  join a write path and a read path into one capture path, which at the
  functional period missed setup by 342 ps in the partition.

The resets are synchronous and need no bypass in test mode.

Power
=====

Clocks are gated at two levels. Each partition has a root gate in its slice.
Its enable is a register in the same slice and is high while the partition
reset is active, the partition reports busy, a packet is in either stage of
the rank ALU or at ins_valid, or a dequeue is accepted, in flight or being
returned. A port disable lowers in_ready and deq_req_ready only, so the gate
closes once the slice has drained. Below the root gates, register groups
have gates inferred in synthesis, and their enables include the synchronous
reset so that a reset always reaches them.

A flow table is enabled only by an operation (read in phase 0, write in
phase 2), by the tag sweep in slots with a dequeue, and by the reset sweep. A
sublist store is enabled only by inserts beyond position 1, by split writes
and by the prefetch. No other source enables a macro, so a port without
traffic enables none of its three macros.

.. list-table:: Clock gating
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Flops
     - Clock gates
     - Flops gated
   * - slice (each of four)
     - 684
     - 22 (2 in the RTL, 20 inferred)
     - 96.8%
   * - partition
     - 3,212
     - 13 inferred, and the root gate in the slice
     - 82.3% behind a group gate, 100% behind the root gate
   * - top's own logic
     - 3,428
     - 98
     - 93.5%
   * - whole block
     - 16,276
     -
     - 98.6% (16,053 flops, make gated-share on the placed databases)

.. list-table:: Standard-cell power at SS
   :header-rows: 1
   :widths: 50 25 25

   * - Workload
     - Power
     - Share of full load
   * - full load (all ports, minimum packets, random ranks)
     - 28.82 mW
     - 100%
   * - idle (clocks running, no traffic)
     - 3.39 mW
     - 11.7%
   * - one port at full rate, others idle
     - 9.67 mW
     - 33.6%

The measured figures come from make power in the make signoff at 701608f
(runs/make_signoff_701608f.rst). runs/power_ir.rst gives the power of each
part of the tree and the SRAM duty for release 1.0, whose figures differ by
under 1%.

Macro power is taken as 2.0 mW per fakeram7_64x256 and 3.5 mW per
fakeram7_2048x39 at full enable, scaled by the enable duty that the workload
shows. These figures are estimates. With every cycle enabled the four flow
tables would draw 14 mW and the eight sublist macros 16 mW, which bounds the
macro power. The fakeram Liberty charges 1.345 pJ on each clock edge (2.4 mW
at the core clock while the clock runs), which would count the macros twice.
Power runs therefore read a run-time copy of that view with its internal
power removed and add the duty-scaled figure as macro power.

Floorplan
=========

The outline is 5:1, with its long edges facing the packet buffer (south) and
the egress pipeline (north). Its height is set by the flow-table macro (table
below), which is placed in R0 or MY only. With 4.72 um above and below it
for edge rows and pin access, the height is 176.04 um, and the width is 5 x
176.04 = 880.20 um (154,950 um2). The core lies 2.16 um inside the die.

The outline was fixed with the first RTL freeze at commit a4293c1. The
functional changes of commit ae3c7d7 (tag refresh by every flow-table write,
one ECC count with the tag sweep, write readies after a write response) were
laid out anew rather than patched into that layout, so the RTL is frozen at
ae3c7d7 with the same outline. Later changes to the frozen design are made as
ECOs.

.. list-table:: Macro and partition sizes
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - fakeram7_2048x39 (x4)
     - 20.33
     - 166.6
     - 13,548
   * - partition (x4)
     - 136.08
     - 92.88
     - 50,556

From west to east lie the control region (AXI slave, resets, test entry,
clock entry), 60 um wide, and four slices at an even pitch of 203.97 um. A
slice holds its flow table in MY at its west side, centred in height, with its
pins facing east. The rank ALU lies in the column beside those pins, and the
partition in R0 in the slice's north-east corner. Between a partition and
the next slice's flow table is a channel of 11.52 um, and between a partition
and the north core edge a strip of 6.48 um. The strip has no rows and a hard
placement blockage, because the slice's clock reaches it only around the
partition, and the dequeue port registers placed there in release 1.0 were
clocked up to 79 ps after the mean. The port's intake pins are on the south
edge between the flow table's keep-out and the partition. Its dequeue pins
lie on the north edge at the east end of the column west of the partition,
on every second M5 track, and the 20 registers that the dequeue ports reach
are placed in that column. Pins are on M4 and M5, and 4 um in front of each
flow table's pin edge is kept free of cells. Because the strip holds no
buffer, a wire that crosses the partition there runs unbuffered, so global
routing closes M2 and M3 over each strip, from a micron inside the partition
to the die edge, and the crossings take M4 and M6. On M2 such a crossing of
146 um read 409 ps of slew (runs/strip_layers.rst).

Partition area
--------------

Utilization is cell and macro area over the core area. The partition core lies
1.08 um inside its die (table Macro and partition sizes), so the core is
133.92 x 90.72 um (12,149 um2). At the 54% at which placement starts this
leaves room for 6,561 um2 of cells and macros. The two fakeram7_64x256 (33.25
x 46.8 um each) take 3,112 um2, so the 27,809 cells of the first synthesis may
take about 3,449 um2, or 0.124 um2 a cell. The floorplan check holds the
placed utilization between 50% and 60%.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - cell area after synthesis
     - 3,314 um2 (26,926 cells)
   * - utilization at the start of placement
     - 54.8%

The two macros stand on the south edge of the core and face each other, the
west one in MY and the east one in R0, with the sublist datapath between
them. Their 66.5 um leave 67.42 um between them. Each macro has 256 read
pins and 256 write pins on every M4 track of its pin edge (48 nm pitch), so
each group spans 12.3 um, and 10 um in front of each group is kept free of
cells for the fan-out. That leaves 47.42 um for the datapath, and the
macros keep a halo of 2.16 um. The insert pins (slot_phase, ins_valid,
ins_rank, ins_ptr) lie on the south edge between the two keep-outs. The
dequeue pins (deq_valid, deq_ptr_valid, deq_ptr, deq_rank) lie within 10 um
of the west end of the north edge, nearest the top's port registers in the
column beside the partition. Clock, reset, busy, test and scan pins lie on the west edge above
the west macro.

Partitions route signals on M2 to M6 and clocks on M4 to M6. The top routes
signals on M2 to M7 and clocks on M4 to M7. M8 and M9 carry power only. The
detailed router keeps V1 cuts 27 nm apart, where the kit's technology LEF
gives 18 nm, because the design rules ask 23 to 30 nm between the corners of
two V1 cuts and 27 nm between unaligned cuts on neighbouring M2 tracks
(V1.S.1 to V1.S.4), and a routed cut 18.4 nm from a cut inside an ICGx8DC
cell failed V1.S.2.

Power grid and bumps
====================

Bumps lie on a 50 um grid over the whole block, in rows that alternate
between VDD and VSS. The 176 um height holds four rows, so each rail has two
rows across the short side, 100 um apart, and a VDD row is shifted by half a
pitch against a VSS row. The first VSS bump is at (14.2, 12.12) um, which
gives 34 VDD and 36 VSS bumps. M8 and M9 are thin (about 0.4 ohm a square)
and no wider than 2 um, so the drop depends on how many straps share a
bump's current. Both are meshes of 1.8 um straps, placed so that each bump
lies on an M8 and an M9 strap of its own net. M7 straps run over the whole
block, and the partitions' grids end on M6 with their supply pins there.
Macro grids join each SRAM's M4 supply pins to the M5 straps.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 20 12 16 20 32

   * - Level
     - Layer
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Notes
   * - both
     - M1, M2
     - 0.018
     - cell row
     - rails on the standard-cell rows
   * - pifo_partition
     - M5
     - 0.12
     - 5.4
     - a pair takes 8 of 112 tracks
   * - pifo_partition
     - M6
     - 0.288
     - 5.4
     - a pair takes 12 of 84 tracks, supply pins
   * - pifo_top
     - M5, M6
     - 0.12, 0.288
     - 10.8
     -
   * - pifo_top
     - M7
     - 0.544
     - 10.8
     - joins the partitions' M6 pins
   * - pifo_top
     - M8
     - 1.8
     - 14.286 (100 / 7)
     - a strap under each bump row
   * - pifo_top
     - M9
     - 1.8
     - 10
     - a strap under each bump column

A partition's straps thus leave 93% of M5 and 86% of M6 to the sublist
buses, above the 80% required.

Static IR drop is limited to 3% of the supply at 1.25 times full-load power.
Drop scales with power, so the limit at full load is 3% / 1.25 = 2.4%, measured
at SS. Drops at the two levels add, and most of it lies in the top's straps
and bumps.

.. list-table:: IR drop budget at full load (SS, 0.63 V)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Share
     - Drop
     - Measured
   * - pifo_top (bumps to partition pins)
     - 2.0%
     - 12.6 mV
     - 1.63% at 1.25 x full load (8.2 mV at full load, VSS)
   * - pifo_partition (pins to cells)
     - 0.4%
     - 2.5 mV
     - 0.395% at 1.25 x full load (2.0 mV at full load, VSS)
   * - total
     - 2.4%
     - 15.1 mV
     -

The first grid, with one M8 strap under each bump row, dropped 3.3% at the
top. The meshes above were sized from that run and measured on the routed
layout.

The top's drop run places the power of each cell from the activity of the
netlist simulation, and each partition and macro draws the power that make
power found for it. It reads a copy of the partition's timing view in which
the clock-to-output arcs are combinational, because OpenSTA does not carry
annotated activity across a clock-to-output arc. With the view as written,
the 1,024 top cells behind the partition outputs read no activity, and the
top's cell power came out 3.6% below the power check at full load; with the
copy the two agree within 0.1% at every workload (make signoff at 9f59067).
The read data of the SRAM macros carry no annotated activity either, in the
drop run as in the power check, so the loads behind them count too little
power in both; by how much was not measured. Neither run checks that
every annotated pin reads its activity back.

Timing budgets
==============

All modes are timed at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 5% on-chip variation on cells and nets, early and late. The
fakeram views are derated as section Memories states. Every port is
registered at the block edge, and the top's port budgets are given in the
Interface manual, section Port timing.

Clock structure
---------------

Both levels build their clocks in the same three steps. The tree builder is
left to grow only the upper part of each tree, and the flow places what lies
below and around it.

Register groups. Synthesis gives one clock gate to each enable, and a gate can
drive several hundred registers (881 behind one partition gate) across a whole
slice. The tree builder hangs such a gate on its tree as one sink and then
builds a subtree of two to four levels behind it. Before the tree is built,
each gate's registers are therefore split by place, halving along the longer
side, until a group spans at most 24 um (half-perimeter) and holds at most 16
registers, and every group gets its own copy of the gate on the same clock,
enable and test enable, at the group's centre. All copies are ICGx8DC, which
drives 16 registers and their wire at about 30 ps of clock slew at TT, and
the tree builder leaves their nets alone. Every gated register then sits one
gate below a tree sink. Registers that no gate drives stay on the builder's
register tree.

Macro clocks. A macro's gate is an ICGx8DC too. After the tree is built it is
moved up to the net that feeds its leaf buffer, because the gate's delay
and the macro's pin load put the macro clock 40 ps behind the registers at SS,
which cost the sublist stores 1,116 hold buffers on their inputs. Moved up,
the sublist stores are clocked about 25 ps ahead of the register mean at SS
and 17 ps ahead at FF.

Scan order. Chains are stitched by place before the tree exists, so
neighbours in a chain hang on different gates, and 1,599 of a partition's
1,830 hold buffers served shift paths between them. Once the tree is built,
every chain keeps its members and its two ends, and its inner flops are
ordered by the gate or buffer that clocks them, in the order in which those
drivers first appear along the chain. Along the partition's 16 chains the
clock driver then changes 684 times instead of 1,766.

Top trunk. The clock enters at the west edge and must reach the far
partition about 800 um away. The tree builder reached it over 17 buffer
levels, with the partition pin at about 600 ps at SS before any balancing,
and then delayed every nearer sink to match (top registers at 962 ps at SS).
The top therefore has a separate trunk of 10 BUFx24 at mid-height of the
rows south of the partitions, one at the pin, one in the control region, one
east of each flow table and one in the middle of each slice. The
partitions' root gates hang on the trunk directly. Every region (the
control region and each slice) gets a tap buffer at the centre of its other
sinks, fed from the nearest trunk buffer, and the tree builder grows only the
taps' nets and axi_clk. Each tap is then delayed with BUFx4 stages until its
registers' mean at SS lies within 15 ps of the latest region or partition,
and each partition's root gate input until the partition's registers meet
the top's mean.

The clock stage estimates every clock wire at 0.0132 kohm and 0.1043 fF a
micrometre, 0.85 and 0.6 times the mean of the M5 and M6 layer values. These
figures fit the extracted clock of a routed top: the registers' offsets from
the mean came out 5.7 ps rms off the extracted ones at SS and 5.0 ps at FF.
With the layer values of M5 and M6 they were 21.8 ps off, and on a global
route 38.9 ps, because the route estimate gives the trunk's wires about twice
their extracted capacitance. Taps balanced on a global route left the west
end of the routed top about 50 ps late and the east end about 50 ps early
(runs/top_clock_estimate.rst).

A spine and balanced tree can be built in the trunk's place (make with
TOP_CLOCK=tree). BUFx24 stages run from the pin to the die's centre and from
there to one tap per region, at the centre of the region's sinks, over the
same number of stages of one length on every path. Shorter paths zigzag in y
below the partitions, and the control region's path is two stages longer
because its own tree below the tap is shallower. Spine and paths are routed
with double spacing, since double width is no legal width in the kit. Each
partition's root gate hangs on its slice's path at the level where the
partition's registers meet the top's mean, and each tap takes the one buffer
size that brings its region nearest a common arrival. At global route this
tree gave 193.1 ps of register skew and 870.0 ps of mean insertion at SS,
against 148.6 and 729.4 ps for the trunk, so the trunk stays the default
(runs/top_clock_spine.rst).

With TOP_CLOCK=columns the same spine and tree feed, below each tap, a binary
tree that the flow builds itself, five levels deep in every region, with
leaves that each drive an equal share of the region's sinks. Leaves,
register-group gates and the buffers of registers on no gate are then sized
to one arrival. At global route on the placement of 224784c this gave
53.1 ps of register skew at SS and 37.0 ps at FF and +10.7 ps of hold at FF,
but missed setup by 5.0 ps, with 834.7 ps of mean insertion, so the trunk
stays the default (runs/top_clock_columns.rst).

The earlier steps of the top clock stay after this. A leaf that reaches
further than 25 um from its driver (8 um for a macro or partition clock pin)
has its registers grouped by place, within 20 um of the farthest one, and each
group gets a buffer at its centre, so that long leaves route on the clock
layers. A register-group gate further than 25 um from its driver gets such a
buffer beside it, because the dequeue port registers in the strip north of
the partitions, whose gates stood up to 113 um from their leaf buffers,
arrived 97 ps after the mean in the routed top. A branch buffer whose
registers all arrive more than 50 ps after the mean at SS moves up one level
while that gains at least 5 ps, and for the registers of a group gate the
climb starts at the gate's driver. axi_clk is then delayed at its pin until its registers lead the
core_clk registers as section Clocks, resets and modes states.

Sign-off holds port registers within 5% of the period of the mean at every
corner. The stage trims them on its estimate at SS and FF together. A branch
whose port registers arrive more than 35 ps after the mean climbs toward its
tap, and a port register more than 35 ps before the mean gets a delay buffer.
The stage finds the port registers as the endpoints of paths from the inputs
and the starting registers of paths to the outputs. It leaves out the clock
inputs and the test inputs (test_mode and scan_en). Sign-off holds the test
inputs constant in its modes, so no register is a port register by them,
while the flow's constraints time scan_en over five cycles, and the
scan-enable pin of every scan flop would otherwise end such a path. In the
make signoff at 701608f the trim found 257 port registers and left them from
-31.8 to +33.6 ps of the mean on the estimate, after four delay buffers.

The top's global-route repair keeps margins for what its last legalisation,
the reroute and detailed routing cost. Hold is repaired with 20 ps of margin
(12 ps in the partition), because the regions' delay chains, balanced at SS,
part by up to 87 ps at FF, and a path from slice 0 into the control region
that was repaired at 12 ps missed by 5.3 ps at FF in sign-off. Registers whose
worst hold path starts at an input port other than a test input are repaired against a hold
uncertainty 32 ps above the specified one on top of that margin, since such
paths went from at least +12.0 ps at repair to -7.7 ps on a final extraction,
and with the trunk a scan input repaired 25 ps above it reached -12.8 ps in
sign-off. Slew is repaired with a 15% margin, because a 150 um data net read
302.3 ps at global route and 442.8 ps routed, above the Liberty limit
(section Fanout). The margins
serve the repair only, and timing is reported against the constraints.

Root gates and long paths
-------------------------

A partition's root gate sees its clock early by the partition's insertion
delay, so its enable is launched from a register in the same slice. Paths
between slices are pipelined about every 200 um. With the platform's wire
model (32 ohm and 0.17 fF a micrometre) and repeaters about every 60 um, 200
um of wire costs about 180 ps at SS by estimate, which leaves most of the
cycle to logic.

Partition port budgets
----------------------

The partition's inputs come from registers in its slice, and its outputs go
to registers in its slice, so each budget is a register's clock to output, or
its setup, plus 10 to 40 um of wire and a buffer. At SS a slice flop gives
about 86 ps from clock to output and a BUFx2 about 37 ps, and the wire adds
about 5 ps. At FF the flop alone gives about 40 ps. Budgets count from the
mean clock arrival at the registers.

.. list-table:: Partition port budgets (max / min)
   :header-rows: 1
   :widths: 28 18 26 28

   * - Ports
     - Derived
     - Constraints (func and capture, shift)
     - Basis
   * - ins_valid, ins_rank, ins_ptr, slot_phase, deq_valid
     - input 150 / 35 ps
     - 400 / 50 ps, 5,000 / 50 ps
     - slice register, buffer, 10 to 40 um, 5% derate
   * - deq_ptr_valid, deq_ptr
     - output 500 / 0 ps
     - 400 / 0 ps, 5,000 / 0 ps
     - north port register in the slice
   * - deq_rank
     - output 500 / 0 ps
     - 400 / 0 ps, 5,000 / 0 ps
     - virtual-time compare (about 250 ps at SS, estimate) and register in
       the slice
   * - busy
     - output 500 / 0 ps
     - 400 / 0 ps, 5,000 / 0 ps
     - root gate enable register in the slice
   * - core_rst_n
     - input 150 / 35 ps
     - 560 / 50 ps, 5,000 / 50 ps
     - partition reset register in the slice
   * - test_mode, scan_en
     - input 560 / 50 ps
     - 560 / 50 ps, 5,800 / 50 ps
     - constant in each mode (case analysis)
   * - scan_in, scan_out
     - 5.5 ns / 0 in shift
     - 560 / 50 ps (scan_out 560 / 0), 5,800 / 50 ps (scan_out 5,800 / 0)
     - 5 ns at the top pins and up to 0.5 ns across the top

The constraints are stricter than the derivation on the inputs, which leaves
the partition less time, and keep 400 ps outside for the outputs, which
still covers the virtual-time compare. The minimum input delay of 50 ps lies
above the derived 35 ps, so hold at those inputs rests on the flat timing
across the hierarchy. The scan ports allow 0.8 ns of wire across the top,
0.3 ns more than derived.

The top is timed on the partition's timing views, written one corner per
session from the routed partition and its extraction. They are written from
the constraints without set_driving_cell and set_load, because the model
counts the port driver into every input arc and the port load into every
output arc, on top of the driver and load that the top gives the pin. With
the load left in, the clock-to-output arcs read 12 to 36 ps slower than flat
timing at SS, so hold from the partition's outputs read optimistic at the
top.

Fanout
------

Every mode limits the fanout of a net to 32 at both levels. The limit comes
from the weakest driver that the flow leaves on a net, the BUFx2 that drives
each input port and that repair uses for short nets, and from the largest
input pin in the cell set, the scan enable of SDFHx1 at 1.05 fF. Thirty-two
such pins spread over a placement cluster of about 30 um a side add about
60 um of wire (10 fF at 0.17 fF a micrometre), 44 fF in all. A BUFx2 at SS
then gives about 260 ps of transition from a 40 ps input, within the
Liberty limit of 320 ps. The flow's design repair buffers every net above the
limit. A register-group gate drives at most 16 registers (section Clock
structure). The tree builder's clusters and the top's leaf groups have no
count limit of their own and are held to 32 by sign-off's electrical check.

Verification
============

The self-checking testbench (pifo_tb) drives pifo_top at its ports and
checks the pointers, the AXI responses and the register reads against a
reference model (pifo_model). It clocks axi_clk at half of core_clk, 40 ps
late, and the registers run varies the lag between 5 and 100 ps from access
to access. A partition unit testbench (part_unit_tb) drives pifo_partition
alone with directed split, refill and spill cases and with fills to capacity
in adversarial rank orders. Sign-off runs it beside the top testbench at the
partition level, with its directed scenarios, the minimum-compare sweep and
two random seeds, and counts it for coverage and mutants.

.. list-table:: Testbench runs (test=NAME)
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - all four ports at full rate with random ranks, exact order against
       the model, figures cycles_per_packet and dequeue_latency, power
       window (sustained_start_ns to sustained_end_ns)
   * - idle
     - ports enabled, no traffic, power window (idle_start_ns to
       idle_end_ns)
   * - one_port
     - port 0 at full rate and the others idle, power window
       (one_port_start_ns to one_port_end_ns)
   * - core_reset
     - core reset in mid-traffic with an AXI read and an AXI write in
       flight, access in the first cycle after the sweep
   * - axi_reset
     - AXI reset with a write, a read, an address alone and data alone in
       flight, access in the first cycle after each reset
   * - port_enable
     - port disable with dequeues in flight, drain of a disabled port,
       quick enable toggles under traffic
   * - ecc
     - single and double errors met by packets, AXI reads and a cost write,
       injection indices above 38
   * - rank_wrap
     - virtual time across two wraps of 2^16 with a backlogged costly flow,
       idle flows that return after vt has moved more than 2^15
   * - queue_full
     - two ports filled to capacity in rank orders that split rows and insert
       next to a split, then drained and refilled near the head
   * - axi_weight
     - cost writes and flow reads under back-to-back packets of the flow
   * - small_packets
     - flows of 64-byte packets at small costs beside a costly flow queued a
       few ranks ahead
   * - registers
     - register map, responses and their precedence, a write and a read
       arriving together
   * - sweep_refresh
     - an idle flow whose tag the sweep finds stale while vt moves by 7 a
       dequeue, met between the sweep's read and write by a cost write
       (port 0) or by a read that corrects a single error (port 1), then a
       64-byte packet of that flow, which must leave next, and a read of its
       tag
   * - ecc_shared
     - a single error read by the tag sweep and by a packet, an AXI read or
       an AXI write of the same flow, the access placed before and after the
       sweep's read, ECC_CORRECTED + 1 each time
   * - axi_ready_after_write
     - a write, and a write with a read, presented in the first idle cycle
       after a write response, readies and handshake cycles

A run named after a comma (test=ecc,ecc_shared) starts from a core reset
after the run before it. Sign-off takes at most twelve runs, so it runs
sweep_refresh after rank_wrap, ecc_shared after ecc and
axi_ready_after_write after registers.

The testbench cannot see the SRAM enables and their duty, which the power
scripts measure. It also cannot see that the slave holds its ready outputs
after an AXI reset until the old response has returned. It checks the raw
read data of a double-error read only to differ from the true word in at most
two bits.

The runs accept a few thousand descriptors a port, so none of them carries a
32-bit counter past its low bits. Two checks outside the signoff command reach
the upper bits. The counter testbench (counters_tb, make counters) drives
pifo_top at its ports alone. Every port takes 2^24 + 4,096 descriptors of one
flow and as many dequeue requests, one of each per slot, in about 50 million
core_clk cycles. Each pointer must come back three cycles after its request,
in the order of acceptance. At the end, INSERTED and DEQUEUED of every port
must read 0x01001000 over AXI, and OCCUPANCY and both ECC counters 0. The
proof (make increment-proof) shows with Yosys's SAT solver that
wide_increment, the incrementer of all four counters of a port, gives
value + 1 modulo 2^32 for every value. No simulation reaches the wrap at 2^32 (about
12.9 billion cycles), nor an ECC counter past its low bits, since each count
needs an error injected over AXI; there the proof stands alone.

make ci runs the proof with the sign-off checks of design, bench, coverage
and mutants, the unit testbench, the partition's flow through global
placement and the early sign-off, in about 12 minutes. The counter testbench
takes about 25 minutes on one core, so make signoff runs it beside the
partition's flow instead.

.. list-table:: Results on the RTL
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Result
   * - all twelve runs
     - pass (about 25 s together)
   * - cycles_per_packet (workload)
     - 3
   * - dequeue_latency (workload)
     - 3
   * - gate-level runs on the final netlists
     - pass (24 items at the top, 4 in the partition)
   * - line / branch coverage
     - 100% / 100% (partition), 100% / 99.75% (top)
   * - mutants caught, all / control
     - 93.3% / 95% (partition), 93.3% / 95% (28 of 30, 19 of 20) (top)
   * - counter testbench (make counters)
     - pass: INSERTED and DEQUEUED 0x01001000 at every port after 50,348,688
       cycles (runs/counter_carry.rst)
   * - incrementer proof (make increment-proof)
     - proved for every 32-bit value

Sign-off
========

The design is judged by the signoff command at two levels. The partition is
tested where it stands, by the top's testbench, and its power comes from the
top's workload run.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Level
     - Configuration
     - Limits (locked)
   * - pifo_partition
     - signoff/pifo_partition.toml
     - signoff/pifo_partition.limits.toml
   * - pifo_top
     - signoff/pifo_top.toml
     - signoff/pifo_top.limits.toml

.. list-table:: Targets
   :header-rows: 1
   :widths: 44 30 26

   * - Target
     - Limit
     - Result
   * - setup and hold in every mode (section Timing budgets)
     - closed
     - partition: setup +13.0 ps (SS), hold +10.0 ps (FF), shift setup
       +1.50 ns (SS). Top: setup +35.2 ps (SS), hold +8.5 ps (SS),
       +19.8 ps (TT) and +10.8 ps (FF), shift setup +1.286 ns (SS, scan_en)
   * - cycles between accepted operations at each port, full load
     - 3 (bench figure cycles_per_packet)
     - met (section Verification)
   * - dequeue latency, request to pointer at the north edge
     - at most 6 cycles (bench figure dequeue_latency)
     - met (section Verification)
   * - SLVT share of cells
     - at most 28%
     - 0% (none of 131,736 cells)
   * - flops behind clock gates
     - at least 92%
     - met (section Power)
   * - idle standard-cell power
     - at most 15% of full load
     - met (section Power)
   * - one-port standard-cell power
     - at most 40% of full load
     - met (section Power)
   * - SRAM enables at idle
     - none asserted
     - none
   * - SRAM enables with one port active
     - only that port's macros
     - only port 0's flow table and two sublist macros (port 0 active)
   * - static IR drop at 1.25 x full load
     - 2.0% at the top, 0.4% in a partition
     - met (section Power grid and bumps)

The results above come from the make signoff of commit 701608f
(runs/make_signoff_701608f.rst), by the signoff command and the make targets
that the README lists, and make signoff at a17457b repeated them
(runs/make_signoff_a17457b.rst). At 701608f the top's verdict was SIGNOFF
FAIL only because the pending row of its clocks check still stood when that
run began. With the row removed, a17457b read SIGNOFF PASS at both levels
and every own check passed, in a run that did not compare the lock. The last
release, 1.0 (commit 5a84482, runs/release_1_0.rst), missed hold at SS by
7.7 ps behind scan_in[65].

The routed top is repaired in three steps. Cell swaps come first and keep
the routing. Setup misses take a faster threshold-voltage flavour, up to
SLVT, and hold misses a slower one. A hold miss on cells that are already RVT
takes the hold buffer HB2xp67 in place of a BUFx2, and a slew driver that is
already SLVT a wider buffer, where the routed vias fit the new master's pins
and two free sites stay between it and its neighbour, as placement's padding
of a site on either side needs.
A buffer ECO then repairs slew with a 15% margin and setup and hold with
5 ps, and every net is routed again from its global-route guides. A buffer
ECO that kept the other wires ended with 720 M1 and M2 spacing violations,
and swaps alone left hold at SS 7.7 ps short behind scan_in[65] in release
1.0. The full reroute moves single hold paths by more than the margin, so a
second buffer pass times the rerouted database on its own extraction,
repairs with a 10 ps hold margin and routes again only the nets of the cells
that it changes (runs/eco_second_pass.rst). Only this stage can bring in
SLVT cells.

Scripts in the project cover what the signoff command does not measure:

- a scan shift simulation through every chain,
- a short four-state simulation (Icarus) in which no control output is
  unknown after reset,
- flat timing across the hierarchy,
- utilization, skew and insertion delay,
- the SLVT share and the share of gated flops,
- the power ratios and the SRAM enables at idle and with one port,
- the floorplan and scan check on the placed design (utilization, keep-outs,
  pin sides, macro orientation, chains, routing layers).
