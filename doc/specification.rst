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

The block is built in the ASAP7 PDK with a core clock of 892.9 MHz (1.1199
ns). Each port accepts one descriptor and one dequeue request every three
cycles, which is 297.6 million packets a second, the rate of minimum-size
packets on 200GbE. A port holds 512 descriptors. The behaviour at the ports
and registers is specified in the Interface manual, and the block's needs at
chip level in the Integration Notes.

Each port is one slice of the logic and of the floorplan. A slice contains the
intake, the rank ALU, the flow table and the port registers at the top level,
and one hardened partition that holds the sorted descriptors. Only
configuration, counters, resets, clocks and scan cross from one slice to
another.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 48 16

   * - Level
     - Unit
     - Function
     - Macros
   * - pifo_top
     - intake (x4)
     - input register and AXI slot arbitration, one descriptor accepted every
       three cycles
     -
   * - pifo_top
     - rank ALU (x4)
     - flow-table read, SEC-DED check, start and finish tags, write-back,
       forwarding between operations of one flow
     -
   * - pifo_top
     - flow table (x4)
     - wrapper of one fakeram7_2048x39 with clock gate, shift hold-off and
       test bypass
     - 4 x fakeram7_2048x39
   * - pifo_top
     - slice registers (x4)
     - port enable, counters, error injection, partition root gate and
       reset register, north-edge dequeue registers
     -
   * - pifo_top
     - control
     - AXI4-Lite slave on axi_clk, hand-off to core_clk, register ring to
       the slices, global registers
     -
   * - pifo_top
     - reset and test
     - reset pipelines to each slice, test-mode distribution
     -
   * - pifo_partition (x4)
     - insert
     - minima compare and select, sublist insert, split
     -
   * - pifo_partition
     - minima array
     - ordered list of sublists in flops (row, minimum rank, count)
     -
   * - pifo_partition
     - sublist store
     - wrapper of two fakeram7_64x256 at one address, 64 rows of 512 bits
     - 2 x fakeram7_64x256
   * - pifo_partition
     - head and extract
     - head and next sublists in flops, refill, dequeue, rank to the
       virtual time
     -
   * - pifo_partition
     - maintenance
     - second split write, merge, prefetch, free-row list, SRAM slot
       arbitration
     -

The top's logic outside the partitions is planned at about 17,000 cells and
each partition at about 23,000. pifo_top instantiates four pifo_slice and four
pifo_partition in a generate loop (gen_port[p].u_slice and
gen_port[p].u_partition), with the control unit and the reset and test unit.

Sizing parameter
----------------

The number of sublists per partition (SUBLISTS in the RTL package) is planned
at 64 and can be set from 40 to 64 after the first synthesis, to come nearest
to 23,000 cells a partition. The guaranteed capacity of a port is 8 x SUBLISTS
descriptors (512 at 64 sublists), and the CONFIG register reports both
figures. The macros stay as listed for any value, and the throughput does not
depend on it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Planned
     - Set
   * - SUBLISTS
     - 64
     - **TBD**: after the first synthesis of the partition
   * - partition cells after synthesis
     - 23,000
     - **TBD**: first synthesis
   * - top cells after synthesis (partitions excluded)
     - 17,000
     - **TBD**: first synthesis

Slot schedule
=============

Each slice runs a free-running slot phase counter that counts 0, 1, 2 and is
reset by the slice's core reset. A slot is three cycles, and each unit uses
fixed phases of it. Descriptors and dequeue requests are taken only in phase
0. The slices receive the core reset through pipelines of their own, so the
phases of two ports can differ.

Rank ALU and flow table
-----------------------

An operation is a packet descriptor or an AXI access to a flow-table word. It
is accepted in phase 0 of one slot, reads the flow table in phase 0 of the
next slot and writes it in phase 2 of the slot after. Phase 1 of each slot
is left to the tag sweep. In each slot the flow table therefore reads for the
operation of the previous slot, serves the sweep, and writes for the
operation of the slot before that.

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
     - flow-table read (address and chip enable to the macro)
   * - t+4
     - 1
     - read data registered next to the macro
   * - t+5
     - 2
     - SEC-DED check and correction, forwarding from the previous
       operation of the same flow
   * - t+6
     - 0
     - start tag and increment, using the virtual time register as it is in
       this cycle
   * - t+7
     - 1
     - new finish tag and clamp
   * - t+8
     - 2
     - check-bit encode and flow-table write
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
     - deq_ptr_valid, deq_ptr and deq_rank registered at the partition
       outputs, virtual time register updated at the end of the cycle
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
1, and its outputs are registered. The sublist store has one access each
cycle, and the three cycles of a slot serve, in order, the insert read,
maintenance (prefetch read, second split write, merge) and the insert write.

.. list-table:: Partition slot
   :header-rows: 1
   :widths: 14 43 43

   * - Phase
     - Logic
     - Sublist store
   * - 0
     - ins_valid, minima compare, priority select and update decode
     - **TBD**: from the partition RTL
   * - 1
     - deq_valid, head pop
     - **TBD**: from the partition RTL
   * - 2
     - deq_ptr_valid, deq_ptr, deq_rank and busy registered
     - **TBD**: from the partition RTL

The minima array changes only in fixed cycles of the slot, so that an extract
and a split in one slot see one consistent list.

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
     - one flow-table word per flow, 32 data bits and 7 check bits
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
16-bit serial numbers: a comes before b when (a - b) mod 2^16 is 0x8000 or
more. "Below" and "above" in this section are meant in that order.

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

The 32 data bits are protected by a (39,32) Hamming SEC-DED code. Which
codeword position holds which bit is internal to the design. The error
injection register addresses codeword positions 0 to 38.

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
above vt is still queued or in flight, and a port holds at most 512 of them.
Each packet of a flow starts where the previous one finished or at vt. The
first packet of a flow above vt follows one that is not above it, so it lies
at most 7 above vt, and a dequeue moves vt by at most 7. The rewrites by the
sweeps and by the double-error rule start from vt and keep this true. A finish
tag leads vt by at most 7 x 513 = 3,591 rank units. A packet ranked from a
virtual time that a dequeue moves before the packet becomes visible trails vt
by at most 7. All queued ranks thus lie within 3,598 units, far inside the
2^15 that the serial compare needs. The clamp is a guard on the stored tag and
does not act in operation.

Tag sweep
---------

A finish tag left behind by an idle flow must not read as a future one
after vt has moved 2^15 past it. The tag sweep rewrites such tags. It runs in
the free flow-table cycle (phase 1) of each slot with a dequeue of that port,
and in no other slot, because vt moves only on dequeues and no macro may be
enabled at idle.

One visit reads flow f in one such cycle and writes it in the next. Flows are
visited in order from 0 to 2047 and again from 0, starting at 0 after a core
reset. The write replaces F by {vt, 10'b0} when F[25:10] is below vt, and
writes the corrected word after a single error. A word with a double error is
skipped. A sweep write is dropped when a packet or an AXI operation of the
same flow has written, or will write, that word between the sweep's read and
its write. The sweep changes no rank, because a stale F and {vt, 10'b0} give
the same start tag.

The bound follows from the figures above. A round of 2,048 visits takes 4,096
dequeues. At most 7 rank units per dequeue, vt moves by at most 4,096 x 7 =
28,672 between two visits of one flow. This is below 32,768, and the margin
of 4,096 units covers the gap between a visit's read and its write.

Reset sweep
-----------

After a core reset each slice writes all 2,048 words of its flow table
with F = 0, c = 0 and valid check bits. The reset sweep uses every cycle and
takes 2,048 cycles. Until it ends the port takes no descriptor and no dequeue
request, and the AXI slave takes no access.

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
     - corrected data returned with OKAY, corrected word written back,
       ECC_CORRECTED + 1
     - raw data bits returned with SLVERR, word rewritten with F =
       {vt, 10'b0} and cost code 0, ECC_UNCORRECTED + 1, ECC_FLOW set
   * - AXI write
     - corrected tag kept with the new cost code, OKAY, ECC_CORRECTED + 1
     - F = {vt, 10'b0} with the new cost code, OKAY, ECC_UNCORRECTED + 1,
       ECC_FLOW set
   * - tag sweep
     - corrected (and refreshed when stale) and written back,
       ECC_CORRECTED + 1
     - skipped, not counted

A rewrite always stores valid check bits. A double error therefore costs the
flow its weight and its place, and the flow ID is recorded so that software
can restore the cost code.

Partition
=========

A sublist is one row of the sublist store and holds up to 16 entries, each a
16-bit rank and a 16-bit pointer, sorted by rank with equal ranks in arrival
order. The minima array lists the sublists in rank order. Each position holds
a row, the smallest rank and the count. Position 0 is the head sublist and
position 1 the next sublist. Both live in flops and have no row.

Insert
------

An insert compares its rank with the minimum of each position and selects
the last position whose minimum is not above the rank, or position 0 when
there is none. The compare, the priority select and the decode of the array
update take one cycle. The entry is placed after all entries of equal or
smaller rank. Inserts into positions 0 and 1 need no SRAM access. For any
other position the row is read, updated and written back in the slot.

Split, merge and refill
-----------------------

An insert into a full sublist splits it. The lower 8 of the 17 entries stay
at the old position, and the upper 9 go to a free row that opens as a new
position after it. The upper half is written in a later maintenance cycle. A
split of the head or next sublist moves a flop sublist into the SRAM in the
same way.

Two neighbouring sublists whose counts add up to 16 or less are merged into
one row, and the other row returns to the free list. A merge in progress is
abandoned when an insert selects either of its rows before the merge
completes, and a merge read does not cancel an insert write. This keeps each
row at 16 entries or fewer.

When the head empties, the next sublist moves into the head in one cycle, and
position 2 is read from the SRAM into the next sublist in a maintenance
cycle. The head therefore does not run dry at one extract per slot while the
SRAM holds entries.

Pending rows
------------

A row with a write still pending (the upper half of a split, a merge in
progress) is held in flops. Each SRAM read compares its row with the pending
rows and takes the pending data. An insert that takes pending data either
updates the pending entry or cancels the pending write, so a delayed write
never overwrites a newer insert. A maintenance read of the row that the same
slot's insert is writing takes the insert's new row, and cancels that write
only when the maintenance moves the data to another row.

Maintenance requests wait in a queue of **TBD** entries (depth and its
derivation from the partition RTL).

Capacity
--------

The guaranteed capacity is 8 x SUBLISTS descriptors, 512 at 64 sublists. The
derivation rests on one invariant: each position other than the head holds
at least 8 entries. A position is created only by a split (8 and 9 entries)
and gains entries by inserts. Two such positions can merge only when both
hold 8, which gives a row of 16, and a position loses entries only as the
head.

Take N descriptors in P positions, with N at most 511 before an insert that
splits. If the full sublist is not the head, the other P - 2 positions hold
at least 8 each and the head at least 1, so 17 + 8 (P - 2) <= 511 and P is
at most 63. If the full sublist is the head, 16 + 8 (P - 1) <= 511 and P is
at most 62. A split adds one position, so at most 64 positions are needed.
For any SUBLISTS the same sums give at most SUBLISTS positions. Merges are
not needed for this bound, so a merge that is late or abandoned costs no
capacity.

Positions 2 and up use SRAM rows, at most SUBLISTS - 2 = 62 of the 64 rows.
The two remaining rows cover a row whose release lags its position, as after
a prefetch read or before a merge write. in_ready therefore never falls for
want of a free row below 8 x SUBLISTS descriptors. It falls when the port's
occupancy reaches that capacity.

Control
=======

The AXI4-Lite slave runs on axi_clk and serves one transaction at a time. A
request crosses to core_clk through registers with a toggle handshake, and
the response returns by a toggle handshake. Both clocks are timed together,
so the hand-off is an ordinary timed path without synchronizers. The request
travels a register ring with one stage for each slice hop to the owner of the
address (the global registers or slice p). Each request carries a 4-bit
sequence tag, and a response whose tag does not match the outstanding request
is dropped. The slave itself answers unaligned addresses, addresses outside
the register map and partial write strobes, without a ring access.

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
and arrives 0 to 100 ps after core_clk at the pins. All modes model this as
source latency on axi_clk (-min 0, -max 100 ps). Both trees are balanced at
the hand-off registers. Nothing in the block is asynchronous.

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

core_rst_n and axi_rst_n are synchronous, active-low resets of their own
domains. Each is registered at the west edge in its domain. The core reset is
pipelined to each slice, and each slice registers the reset of its
partition. ASAP7 scan flops have no asynchronous reset, so each flop has a
synchronous reset or none, which also keeps all flops scannable.

A core reset alone resets everything on core_clk: the queues, counters, port
enables, virtual times and error injection. The request and response toggles
and the sequence tag reset with the core reset on both sides, and the AXI
side sees the core reset through one register stage on axi_clk. An access in
flight is then answered with SLVERR by the AXI side, and the slices, being in
reset, never answer it. After the core reset the reset sweep runs, and the
ports and the slave wait for it.

An AXI reset alone returns the slave to idle. A write whose address and data
were not both received is dropped. A request already sent to the core
completes there, but its response is discarded. The slave keeps the toggles
and the tag through an AXI reset and waits for the outstanding response
before it takes a new access. The core registers keep their values.

The observable outcome of each reset, and the minimum pulse widths, are given
in the Interface manual, section Resets.

Test
====

All flops are scan flops (SDFHx1_ASAP7_75t_R, which has only an inverted
output, so data alternate in polarity along a chain). Chains hold at most
about 500 flops of one clock domain. The scan ports are fixed in the RTL, with
scan_out tied low there, and the flow stitches the chains.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 26 24 18 32

   * - Chains
     - Ports
     - Clock
     - Flops a chain
   * - partition p, 16 chains
     - scan_in[16p+15:16p], scan_out[16p+15:16p]
     - core_clk
     - **TBD**: stitched netlist (at most about 500)
   * - top, 10 chains
     - scan_in[73:64], scan_out[73:64]
     - core_clk
     - **TBD**: stitched netlist (at most about 500)
   * - top, 2 chains
     - scan_in[75:74], scan_out[75:74]
     - axi_clk
     - **TBD**: stitched netlist (at most about 500)

The scan rules follow Maxwell, "Design for Testability: Tunnelling Through
the Test Wall", section 6 (Scan Design), rules 2, 8 and 9:

- each clock gate takes test_mode as its test enable and is transparent in
  test mode, so each chain is clocked from the pins,
- the memory wrappers hold chip enable and write enable low while scan_en is
  high, so shift cannot write a macro,
- the memory wrappers pass write data to read data in test mode, so the
  logic around each macro is controllable and observable.

The resets are synchronous and need no bypass in test mode.

Power
=====

Clocks are gated at two levels. Each partition has a root gate in its slice.
Its enable is a register in the same slice, and is high while the partition
reset is active, the partition reports busy, an insert for the port is in the
rank ALU pipeline, or a dequeue is pending or in flight. A port disable
lowers in_ready and deq_req_ready only, so the gate closes once the slice has
drained. Below the root gates, register groups have gates inferred in
synthesis, and their enables include the synchronous reset so that a reset
always reaches them. At least 92% of flops sit behind a gate.

A flow table is enabled only by an operation (read in phase 0, write in phase
2), by the tag sweep in slots with a dequeue, and by the reset sweep. A
sublist store is enabled only by inserts beyond position 1 and by
maintenance. At idle no SRAM enable is asserted, and with one port active
only that port's three macros are enabled.

.. list-table:: Power targets (standard cells, SS, 0.63 V, 100 C)
   :header-rows: 1
   :widths: 50 20 30

   * - Workload
     - Target
     - Measured
   * - full load: all ports, minimum packets, random ranks
     - reference
     - **TBD**: routed netlist
   * - idle: clocks running, no traffic
     - at most 15% of full load
     - **TBD**: routed netlist
   * - one port at full rate, others idle
     - at most 40% of full load
     - **TBD**: routed netlist

Macro power is taken as 2.0 mW per fakeram7_64x256 and 3.5 mW per
fakeram7_2048x39 at full enable, scaled by the enable duty that the workload
shows. These figures are estimates. At full load a flow table is enabled in
every cycle (read, sweep, write), which gives 14 mW for the four, and the
eight sublist macros add at most 16 mW. The fakeram Liberty charges 1.345 pJ
on each clock edge (2.4 mW at 892.9 MHz while the clock runs), which would
count the macros twice. Power runs therefore read a run-time copy of that view
with its internal power removed and add the duty-scaled figure as macro power.

Floorplan
=========

The outline is 5:1, with its long edges facing the packet buffer (south) and
the egress pipeline (north). Its height is set by the flow-table macro, which
is 20.33 x 166.6 um and is placed in R0 or MY only. With about 4.7 um above
and below it for edge rows and pin access, the height is about 176 um, and
the width is 5 x 176 = 880 um. The outline is fixed at RTL freeze.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 880
     - 176
     - 154,880
   * - fakeram7_2048x39 (x4)
     - 20.33
     - 166.6
     - 13,548
   * - partition (x4)
     - 135
     - 85
     - 45,900
   * - final outline
     - **TBD**: floorplan
     - **TBD**: floorplan
     -

From west to east lie the control region (AXI slave, resets, test entry,
clock entry) and four slices at an even pitch of about 200 um, which leaves
about 80 um for the control region. A slice holds its flow table in MY with
its pins facing east, the rank ALU in a column beside those pins, and its
partition east of the ALU against the north edge. The port's intake pins are
on the south edge under the ALU column and its dequeue pins on the north edge
over the partition. Channels between partitions and macros are at most 12 um.

Partition area
--------------

Utilization is cell and macro area over the core area. A partition is about
135 x 85 um (11,475 um2) at 54% when placement starts, which leaves room for
6,197 um2 of cells and macros. The two fakeram7_64x256 (33.25 x 46.8 um each)
take 3,112 um2, so the 23,000 cells may take about 3,085 um2, or 0.134 um2 a
cell. This cell size is an estimate and is checked at the first synthesis.

The two macros face each other, the west one in MY and the east one in R0,
with the sublist datapath between them. Their 66.5 um leave 68.5 um between
them. Each macro has 256 read pins and 256 write pins on every M4 track of
its pin edge (48 nm pitch), so each group spans 12.3 um, and 10 um in front of
each group is kept free of cells for the fan-out. That leaves 48.5 um for the
datapath. The minima array and the head lie toward the north edge, the insert
pins on the south edge and the dequeue pins on the north edge.

Partitions route on M1 to M6. The top routes on M1 to M7. M8 and M9 carry
power only.

Power grid and bumps
====================

Bumps lie on a 50 um grid over the whole block, in rows that alternate
between VDD and VSS. The 176 um height holds four rows, so each rail has two
rows across the short side, 100 um apart. M9 and M8 straps run under the
bumps, M7 straps run over the whole block, and the partitions' grids end on
M6 with their supply pins there. A partition has M1 and M2 rails and M5 and M6
straps that leave at least 80% of those tracks to the sublist buses. Macro
grids join each SRAM's M4 supply pins with M5 straps.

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
     - **TBD**: placement and sign-off
   * - pifo_partition (pins to cells)
     - 0.4%
     - 2.5 mV
     - **TBD**: placement and sign-off
   * - total
     - 2.4%
     - 15.1 mV
     -

The straps are sized from a drop run at placement.

Timing budgets
==============

All modes are timed at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 5% on-chip variation on cells and nets, early and late. The fakeram
views are derated by 10% (240 ps from clock to read data, 55 ps setup and
hold, estimates). The top's port budgets are given with the ports in the
Interface manual. They count from the mean clock arrival at the port
registers, and all ports are registered at the block edge.

SRAM clocks
-----------

The SRAMs are clocked early rather than given about a thousand hold buffers.
At FF a flop next to a macro gives about 40 ps from clock to output, against
55 ps of hold and 8 ps of uncertainty, so a macro clock must arrive at least
about 25 ps ahead of the flops that feed it. An early macro clock also gives
the read path its time back and costs only the short address and write-data
paths.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - SRAM clock advance over the register tree
     - **TBD**: clock tree of each level
   * - partition clock insertion delay
     - **TBD**: placed partition

Root gates and long paths
-------------------------

A partition's root gate sees its clock early by the partition's insertion
delay, so its enable is launched from a register in the same slice. Paths
between slices are pipelined about every 200 um. With the platform's wire
model (32 ohm and 0.17 fF a micrometre) and repeaters about every 60 um, 200
um of wire costs about 180 ps at SS by estimate, which leaves most of the
cycle to logic. The register ring has one stage for each slice hop, and the
core reset one for each slice.

Partition port budgets
----------------------

The partition's inputs come from registers in its slice, and its outputs go
to registers in its slice, so each budget is a register's clock to output, or
its setup, plus 10 to 40 um of wire and a buffer. At SS a slice flop gives
about 86 ps from clock to output and a BUFx2 about 37 ps, and the wire adds
about 5 ps. At FF the flop alone gives about 40 ps. The outputs are
registered, so the partition needs little of the cycle after its output
registers, and the spare time is given to the top, where deq_rank feeds the
virtual-time compare. Budgets count from the mean clock arrival at the
registers (1.1199 ns period, 10 ns in shift).

.. list-table:: Partition port budgets
   :header-rows: 1
   :widths: 26 24 18 32

   * - Ports
     - Derived (max / min)
     - Flow value
     - Basis
   * - ins_valid, ins_rank, ins_ptr, deq_valid, slot_phase, core_rst_n
     - input 150 / 35 ps
     - **TBD**
     - slice register, buffer, 10 to 40 um, 5% derate
   * - deq_ptr_valid, deq_ptr
     - output 500 / 0 ps
     - **TBD**
     - north port register in the slice
   * - deq_rank
     - output 500 / 0 ps
     - **TBD**
     - virtual-time compare (about 250 ps at SS, estimate) and register in
       the slice
   * - busy
     - output 500 / 0 ps
     - **TBD**
     - root gate enable register in the slice
   * - test_mode, scan_en
     - input 560 / 50 ps
     - **TBD**
     - constant in each mode (case analysis)
   * - scan_in, scan_out (shift)
     - input and output 5.5 ns / 0
     - **TBD**
     - 5 ns at the top pins and up to 0.5 ns across the top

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
   :widths: 55 45

   * - Target
     - Limit
   * - setup and hold, every mode (SS; hold also FF), 5% OCV
     - closed
   * - cycles between accepted operations at each port, full load
     - 3 (bench figure cycles_per_packet)
   * - dequeue latency, request to pointer at the north edge
     - at most 6 cycles (bench figure dequeue_latency)
   * - SLVT share of cells
     - at most 28%
   * - flops behind clock gates
     - at least 92%
   * - idle standard-cell power
     - at most 15% of full load
   * - one-port standard-cell power
     - at most 40% of full load
   * - SRAM enables at idle
     - none asserted
   * - SRAM enables with one port active
     - only that port's macros
   * - static IR drop at full load
     - 2.0% at the top, 0.4% in a partition

The project's own scripts cover what the signoff command does not measure:

- a scan shift simulation through every chain,
- a short four-state simulation (Icarus) in which no control output is
  unknown after reset,
- flat timing across the hierarchy,
- utilization, skew and insertion delay,
- the SLVT share and the share of gated flops,
- the power ratios and the SRAM enables at idle and with one port,
- the floorplan and scan check on the placed design (utilization, keep-outs,
  pin sides, macro orientation, chains, routing layers).
