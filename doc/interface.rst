=======================
Ovenbird-PIFO Interface
=======================

Ovenbird-PIFO (module pifo_top) has four independent scheduler ports. Port p
takes descriptors at the south edge and answers dequeue requests at the north
edge, both on core_clk. Every port has a flow table of 2,048 flows, a queue
and a virtual time that no other port shares, so flow 5 of port 0 and flow 5
of port 1 are different flows. An AXI4-Lite slave on axi_clk at the west edge
reaches the global registers, the port registers and the flow tables. The
rank arithmetic that orders the descriptors is given in the Specification,
section Rank arithmetic.

Ports
=====

Port p of a bus occupies bits [48p+47:48p] of in_desc, bits [16p+15:16p] of
deq_ptr and bit p of the one-bit-per-port signals. All outputs are driven by
registers.

Clocks and resets (west edge)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - core_clk
     - in
     - 1
     - core clock
   * - axi_clk
     - in
     - 1
     - core_clk divided by 2 outside the block, rising edges aligned with
       core_clk
   * - core_rst_n
     - in
     - 1
     - synchronous active-low reset of the core_clk domain
   * - axi_rst_n
     - in
     - 1
     - synchronous active-low reset of the axi_clk domain

The clock periods and the lag of axi_clk behind core_clk at the pins are
given in the Specification, section Clocks, resets and modes.

Intake (south edge, core_clk)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - in_valid
     - in
     - 4
     - descriptor offered
   * - in_ready
     - out
     - 4
     - descriptor taken in a cycle in which in_valid is also high
   * - in_desc
     - in
     - 192
     - descriptor, 48 bits a port

.. list-table:: Descriptor (bits of one port)
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Use
   * - [15:0]
     - buffer pointer
     - returned unchanged at deq_ptr
   * - [26:16]
     - flow ID
     - selects the flow-table word
   * - [40:27]
     - length
     - packet length in bytes, used for the finish tag
   * - [47:41]
     - flags
     - reserved, ignored by the scheduler

Dequeue (north edge, core_clk)
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - deq_req_valid
     - in
     - 4
     - dequeue request
   * - deq_req_ready
     - out
     - 4
     - request taken in a cycle in which deq_req_valid is also high
   * - deq_ptr_valid
     - out
     - 4
     - one-cycle pulse with the pointer, no back-pressure
   * - deq_ptr
     - out
     - 64
     - buffer pointer, 16 bits a port, meaningful only while deq_ptr_valid
       is high

AXI4-Lite (west edge, axi_clk)
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - axi_awvalid, axi_awready
     - in, out
     - 1, 1
     - write address handshake
   * - axi_awaddr
     - in
     - 16
     - write byte address
   * - axi_wvalid, axi_wready
     - in, out
     - 1, 1
     - write data handshake
   * - axi_wdata, axi_wstrb
     - in
     - 32, 4
     - write data and byte strobes
   * - axi_bvalid, axi_bready
     - out, in
     - 1, 1
     - write response handshake
   * - axi_bresp
     - out
     - 2
     - write response
   * - axi_arvalid, axi_arready
     - in, out
     - 1, 1
     - read address handshake
   * - axi_araddr
     - in
     - 16
     - read byte address
   * - axi_rvalid, axi_rready
     - out, in
     - 1, 1
     - read data handshake
   * - axi_rdata, axi_rresp
     - out
     - 32, 2
     - read data and response

There are no protection signals. The slave serves one transaction at a time.
While idle it samples the valid signals and, one axi_clk cycle later, raises
axi_awready and axi_wready together when either write valid is high, or
otherwise axi_arready. Each ready falls after its own handshake. The slave
is idle again in the cycle that follows a B or R handshake, so valid signals
sampled in that cycle raise the readies one axi_clk cycle later, after a
write response as after a read response.

Test (west edge)
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - test_mode
     - in
     - 1
     - 0 in functional mode, 1 in shift and capture
   * - scan_en
     - in
     - 1
     - 1 in shift
   * - scan_in
     - in
     - 76
     - chain inputs, [16p+15:16p] for partition p, [73:64] for the top's
       core_clk chains and [75:74] for its axi_clk chains
   * - scan_out
     - out
     - 76
     - chain outputs, numbered as scan_in

Port timing
-----------

Delays count from the mean clock arrival at the port registers. Inputs have a
minimum delay of 50 ps and outputs of 0 ps. Each port is assumed to be driven
by a BUFx2_ASAP7_75t_R and to drive 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 22 22

   * - Ports
     - Edge
     - Clock
     - Input delay, max
     - Output delay, max
   * - in_*
     - south
     - core_clk
     - 450 ps
     - 450 ps
   * - deq_*
     - north
     - core_clk
     - 500 ps
     - 500 ps
   * - axi_* (axi_rst_n included)
     - west
     - axi_clk
     - 1,000 ps
     - 1,000 ps
   * - core_rst_n, test_mode, scan_en, scan_in, scan_out
     - west
     - core_clk (axi_clk for scan bits 75:74)
     - 560 ps
     - 560 ps
   * - all ports in shift mode
     -
     -
     - 5 ns
     - 5 ns

Transfers
=========

Slots
-----

A transfer is accepted in cycle t when valid and ready are both high in
cycle t. Each port works in slots of three core_clk cycles, numbered phase 0,
1 and 2. in_ready and deq_req_ready can be high only in phase 0, so a source
that holds its valid high sees at most one transfer every three cycles. The
phases of different ports are not related, and a testbench must not assume
that they are.

Intake
------

in_ready[p] is high in a phase-0 cycle when all of the following hold:

- the core is out of reset and the port's reset sweep has ended,
- the port is enabled (CTRL.enable is 1),
- the port's occupancy after the transfers of earlier cycles (descriptors
  accepted minus dequeue requests accepted) is below its capacity of 320
  descriptors (CONFIG[31:16], derived in the Specification, section
  Capacity),
- no AXI flow-table operation of the port takes this slot.

Dequeue
-------

A descriptor accepted in cycle t is visible to dequeue requests accepted in
cycle t + K_VIS or later, with K_VIS = 9, and to no request accepted earlier.
deq_req_ready[p] is high in a phase-0 cycle when the core is out of reset and
the port's reset sweep has ended, the port is enabled, and at least one
visible descriptor has not been claimed by an earlier accepted request.

For a request accepted in cycle t', deq_ptr_valid[p] is high in cycle t' + 3
for one cycle, with deq_ptr[p] holding the pointer. The request takes the
visible descriptor with the smallest rank among those not yet claimed, with
ranks compared as 16-bit serial numbers (Specification, section Rank
arithmetic). Descriptors of equal rank leave in the order in which they were
accepted.

Virtual time
------------

The start tag, and so the rank, of a descriptor accepted in cycle t uses the
virtual time that results from all dequeue requests of the port accepted in
a cycle up to t + 3, and from none accepted later. The virtual time is the
rank of the last dequeue that moved it forward (Specification, section Rank
arithmetic), and VTIME reads it.

Registers
=========

Registers are 32 bits wide at 4-byte aligned byte addresses. Reserved bits
read as 0 and ignore writes. All registers are on core_clk and reset with
core_rst_n, and the reset sweep clears the flow windows.

Responses
---------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Response
     - Code
     - Returned for
   * - OKAY
     - 2'b00
     - a completed access
   * - SLVERR
     - 2'b10
     - a write with axi_wstrb other than 4'b1111 (ignored), a write to a
       read-only register (ignored), a flow-table read with a double error,
       an access in flight when the core reset reaches the slave
   * - DECERR
     - 2'b11
     - an address with addr[1:0] not 0, or an address that no register
       occupies (0x0010 to 0x00FF, 0x0200 to 0x7FFF, offsets 0x24 to 0x3C
       of a port block), read data 0, write ignored

The slave checks alignment and the register map down to the global
registers, the port blocks and the flow windows (DECERR), then the write
strobes (SLVERR). The register itself comes last, and offsets 0x24 to 0x3C
of a port block return DECERR there. A partial-strobe write to an unused
offset of a port block therefore returns SLVERR, and a partial strobe to an
unaligned address DECERR. Read data is 0 with DECERR and with SLVERR, except
after a flow-table double error.

Global registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 20 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x5049_4630
     - [31:0] block identifier ("PIF0")
   * - 0x0004
     - CONFIG
     - RO
     - 0x0140_0428
     - [7:0] sublists per partition, [15:8] ports, [31:16] capacity per
       port
   * - 0x0008
     - STATUS
     - RO
     - 0x0000_0000
     - [0] core ready (out of reset, all reset sweeps ended), [7:4] port p
       busy at bit 4+p (the partition root gate is open)
   * - 0x000C
     - SCRATCH
     - RW
     - 0x0000_0000
     - [31:0] read and write, no function

CONFIG follows the sizing parameter. With S sublists it reads S, 4 and 8 x S,
and its reset value above is that of the built design. Because the slave
takes no access before the core is ready, STATUS always reads with bit 0 set.
Both STATUS fields reach the global registers 2 to 6 core_clk cycles after
they change in the slices.

Port registers
--------------

Port p has a block of 0x40 bytes at 0x0100 + 0x40 x p.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 10 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0
     - [0] enable. The port takes descriptors and requests only while it is
       1.
   * - 0x04
     - INSERTED
     - RO
     - 0
     - [31:0] descriptors accepted at in_*, wraps at 2^32
   * - 0x08
     - DEQUEUED
     - RO
     - 0
     - [31:0] dequeue requests accepted, wraps at 2^32
   * - 0x0C
     - OCCUPANCY
     - RO
     - 0
     - [9:0] INSERTED minus DEQUEUED, at most the capacity
   * - 0x10
     - VTIME
     - RO
     - 0
     - [15:0] virtual time
   * - 0x14
     - ECC_CORRECTED
     - RO
     - 0
     - [31:0] single errors corrected in the flow table, wraps at 2^32
   * - 0x18
     - ECC_UNCORRECTED
     - RO
     - 0
     - [31:0] double errors found in the flow table, wraps at 2^32
   * - 0x1C
     - ECC_FLOW
     - RO
     - 0
     - [31] valid, [10:0] flow ID of the last double error. Bit 31 stays set
       until a core reset.
   * - 0x20
     - ECC_INJECT
     - RW
     - 0
     - [5:0] bit A, [13:8] bit B, [17:16] mode (0 off, 1 flip A, 2 flip A
       and B, 3 flip nothing)

Flow windows
------------

Flow f of port p is the word at 0x8000 + 0x2000 x p + 4 x f, so the four
windows fill 0x8000 to 0xFFFF.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Access
   * - [31:6]
     - finish tag F
     - read only, writes ignored
   * - [5:0]
     - cost code c
     - read and write

After the reset sweep every word reads 0 (F = 0, c = 0). A write changes
only the cost code and keeps the finish tag that the flow has at that point,
from the flow table or from a packet of the same flow still in the pipeline.
Every flow-table access passes through the port's rank-ALU pipeline as a
packet does. A write always writes the word back, and a read writes it back
only after a single or double error.

A finish tag that has fallen behind the virtual time does not read back
exactly. A write, or the write-back of a read after an error, keeps such a
tag only as the virtual time ({vt, 10'b0}), and the tag sweep replaces it by
the virtual time of its visit. Either value may lie behind the present
virtual time, and ranks are the same either way. A read returns the stored
word, corrected after a single error, and not the refreshed one. A tag read
through the window lies within 28,700 rank units of VTIME, compared as
serial numbers.

Single and double errors in a flow-table word have the outcomes listed in
the Specification, section SEC-DED outcomes, with the AXI responses.

Error injection
---------------

Codeword bits 0 to 31 hold the data word as the flow window shows it (c in
bits 0 to 5, F in bits 6 to 31), and bits 32 to 38 hold the check bits.

With ECC_INJECT.mode at 1 or 2, the next flow-table write of the port by a
packet or by an AXI operation, the rewrite after a double error included,
stores its codeword with bit A (mode 1) or bits A and B (mode 2) inverted.
The reset sweep and the tag sweep do not take an injection. An AXI read of a
word without error writes nothing, so the injection waits for the next
write, while a read that corrects a single error writes the word back and
takes it. The mode field then returns to 0, and A
and B keep their values. Mode 3 is stored and read back, inverts nothing and
is not cleared. The bits are inverted by an exclusive OR of one-hot masks, so
an index above 38 inverts nothing, and mode 2 with A equal to B leaves the
codeword intact.

The corrupted word shows its error when it is next read, by a packet, an AXI
operation or the tag sweep. The tag sweep runs only in slots with a dequeue,
so with no dequeue in between, the next packet or AXI read of that flow meets
the error.

Resets
======

core_rst_n must be held low for at least 8 core_clk cycles and axi_rst_n for
at least 4 axi_clk cycles. Each reset reaches the logic through a short
register pipeline, so the block reacts some cycles after the pin changes.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Cycles
   * - core_rst_n pin to the slice of port p (D_p)
     - p + 2 core_clk
   * - core_rst_n pin to the global registers
     - 2 core_clk
   * - core_rst_n sampled low to axi_awready, axi_wready and axi_arready low
     - at most 2 axi_clk
   * - axi_rst_n pin to the slave
     - 2 axi_clk
   * - STATUS core ready to axi_awready, axi_wready or axi_arready high, with
       its valid already high
     - at most 2 axi_clk

While the logic behind a port is in reset, the port accepts nothing. From the
cycle after a reset reaches its logic until it ends there, in_ready,
deq_req_ready and deq_ptr_valid are low (core reset), or axi_awready,
axi_wready, axi_arready, axi_bvalid and axi_rvalid are low (AXI reset).

Core reset
----------

A core reset alone empties all queues and clears all registers on core_clk
(CTRL, the counters, VTIME, ECC_FLOW, ECC_INJECT and SCRATCH). Descriptors
accepted before it are lost. A dequeue request accepted before the reset
reaches its slice either returns its pointer as usual, or returns nothing if
the reset reaches the slice first. No pointer appears
after the reset for a descriptor accepted before it.

When core_rst_n rises, each slice runs its reset sweep of 2,048 cycles. The
slave takes no new access until all sweeps have ended (STATUS core ready), so
axi_awready, axi_wready and axi_arready stay low for at least D_p + 2,048
core_clk cycles after the first cycle with core_rst_n high, for every p.
in_ready and deq_req_ready stay low until the port's sweep has ended and
software has set CTRL.enable.

An AXI access that the slave has taken (for a write, address and data both)
and not yet answered when the core reset reaches the AXI side is answered
with SLVERR and read data 0. A write in that position may or may not have
reached its register before the reset, and the reset clears that register in
either case. The slave then waits for core ready before it takes the next
access. A write whose data had not yet been taken when the reset arrived is
not answered with SLVERR. The slave takes its data after the sweep and
carries the write out.

AXI reset
---------

An AXI reset alone returns the slave to idle. A write whose address and data
were not both received is dropped, with no effect and no response. An access
already sent to the core completes there, so a write takes effect, but its
response is discarded and the master sees none. After the reset the slave
keeps awready, wready and arready low until that response has returned, and
then takes new accesses. The core registers, the queues and the traffic at
in_* and deq_* are not affected.

Both resets
-----------

With both resets asserted together, the block returns to its reset state, and
the core reset's sweep follows as above.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - two descriptors of equal rank at one port
     - They leave in the order in which they were accepted.
   * - an insert and a prefetch or split on one sublist row
     - Invisible at the ports. The dequeue order stays exact.
   * - an AXI write of a cost code and packets of the same flow
     - Packets accepted in core_clk cycles that end at or before the edge at
       which the write is taken (AW and W both done) use the old cost.
       Packets accepted in the cycle that ends at the B handshake edge, or
       later, use the new one. Packets accepted in between may use either,
       with one switch point (all earlier packets old, all later new). The
       finish tag is kept in every case, a stale one as the virtual time
       (section Flow windows).
   * - an AXI read of a flow word and packets of the same flow
     - The read returns the word as left by some packet boundary between the
       two handshakes. Packets accepted in cycles that end at or before the
       AR handshake edge are included, and packets accepted in the cycle
       that ends at the R handshake edge, or later, are excluded.
   * - an AXI flow-table access and the intake of its port
     - The access takes one slot, in which in_ready is low.
   * - an AXI write and an AXI read arriving together
     - When the slave is idle and axi_awvalid or axi_wvalid is high, it
       serves the write first and takes the read after the write response.
       Otherwise the read is served first if axi_arvalid is high. Accesses
       are not served at once.
   * - a port disable (CTRL.enable 0) in mid-traffic
     - in_ready and deq_req_ready of the port are low in every phase-0 cycle
       after the write's B handshake, and may fall earlier, once the write's
       address and data have both been taken. Queued descriptors stay, a
       request already accepted returns its pointer as usual, and VTIME
       keeps its value. An enable later resumes the port with its queue
       intact.
   * - a port enable (CTRL.enable 1)
     - The port may take transfers once the write's address and data have
       both been taken, and takes them after the B handshake when the other
       conditions hold.
   * - an AXI access in flight across a core reset
     - SLVERR with read data 0 (section Core reset).
   * - an AXI access in flight across an AXI reset
     - Its response is discarded, and a sent write takes effect (section
       AXI reset).
   * - an access in the first cycle after a reset ends
     - Not taken until the slave's ready rises, after core ready for a core
       reset, or after the outstanding response for an AXI reset.
   * - ECC_INJECT written under traffic
     - The injection lands on the first flow-table write of the port by a
       packet or an AXI operation after the register write takes effect,
       which happens between the write's address and data handshakes and its
       B handshake. To aim it at one flow, write ECC_INJECT while the port
       carries no traffic, then send the single packet or AXI write.
   * - counters, OCCUPANCY, VTIME and STATUS read under traffic
     - The value is sampled when the request reaches its slice, between the
       AR and R handshakes, and lies between the values at those two points.
       A read whose AR handshake comes at least 12 core_clk cycles after the
       port's last transfer and last pointer returns the final value. A
       STATUS read needs 20 cycles, because a port stays busy until its last
       insert has left the partition.
