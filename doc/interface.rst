Genzano-LFC interface
=====================

Genzano-LFC has three ports on ``clk`` that carry the loads: descriptors from
the issue stage, sectors from the L1 data cache, and register writes to the
register file. An AXI4-Lite slave on ``axi_clk`` gives software the format
enables, the slot status and the error counters. The formats, the
conversion of each value and the swizzle and fill rules are given in the
plan (Genzano-LFC plan, sections Formats and Conversion). This document gives
everything else that can be seen at the pins.


Ports
-----

.. list-table:: Clocks, resets and scan
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low, asynchronous at the pin
   * - ``axi_clk``
     - in
     - 1
     - register set clock, ``clk`` divided by two outside the block
   * - ``axi_rst_n``
     - in
     - 1
     - reset of the ``axi_clk`` domain, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, 0 until the chains are stitched

.. list-table:: Descriptors (``clk``)
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``desc_valid``
     - in
     - 1
     - a descriptor is offered
   * - ``desc_ready``
     - out
     - 1
     - high whenever the ``clk`` domain is out of reset
   * - ``desc_slot``
     - in
     - 4
     - slot, allocated by the issue stage
   * - ``desc_warp``
     - in
     - 6
     - warp
   * - ``desc_dest``
     - in
     - 8
     - first destination register
   * - ``desc_format``
     - in
     - 6
     - format code
   * - ``desc_swizzle``
     - in
     - 12
     - select of destination register d in bits 3d+2:3d
   * - ``desc_lane_mask``
     - in
     - 32
     - bit t set when thread t is active

.. list-table:: Sectors (``clk``)
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``l1_valid``
     - in
     - 1
     - a sector is offered
   * - ``l1_ready``
     - out
     - 1
     - the sector register is free
   * - ``l1_slot``
     - in
     - 4
     - slot of the load
   * - ``l1_sector``
     - in
     - 4
     - sector index within the load
   * - ``l1_data``
     - in
     - 256
     - byte b of the sector in bits 8b+7:8b

.. list-table:: Register writes (``clk``)
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``wr_valid``
     - out
     - 1
     - a write is offered
   * - ``wr_ready``
     - in
     - 1
     - the register file takes the write
   * - ``wr_data``
     - out
     - 512
     - thread i of the half in bits 32i+31:32i
   * - ``wr_lane_mask``
     - out
     - 16
     - bit i set when thread i of the half is written
   * - ``wr_bank``
     - out
     - 2
     - register number modulo 4
   * - ``wr_index``
     - out
     - 13
     - warp in bits 12:7, register number divided by 4 in bits 6:1, half in
       bit 0

.. list-table:: AXI4-Lite (``axi_clk``)
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``axi_awaddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``axi_awprot``
     - in
     - 3
     - ignored
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``axi_wdata``
     - in
     - 32
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - byte strobes
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - OKAY or SLVERR (see Register set), 0 while ``axi_bvalid`` is low
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``axi_araddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``axi_arprot``
     - in
     - 3
     - ignored
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``axi_rdata``
     - out
     - 32
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - OKAY or SLVERR (see Register set), 0 while ``axi_rvalid`` is low


Handshakes
----------

Every port uses valid and ready. A transfer happens at a rising edge of the
port's clock at which both are high, and we call that edge its handshake.
Every output is driven from flip-flops of its port's clock, and no output
depends on an input of the same cycle. All outputs come straight from a
flip-flop, except bit 1 of ``axi_bresp`` and ``axi_rresp`` from release 1.1
on, which is decoded from ``axi_clk`` flip-flops. The AXI4-Lite outputs
therefore change only at ``axi_clk`` edges.

The block takes descriptors and sectors only at a handshake, so a sender may
change or drop ``desc_valid`` and ``l1_valid`` at any time. In the other
direction, once ``wr_valid`` is high it stays high, and every ``wr_*`` field
holds, until the handshake. A write is never withdrawn or changed. The same
holds for ``axi_bvalid`` and ``axi_rvalid`` with their fields.
``wr_valid`` never waits for ``wr_ready``, so the register file may hold
``wr_ready`` low until it sees ``wr_valid``.
The block reacts to ``wr_ready``, ``axi_bready`` and ``axi_rready`` at the
handshake edge itself, so each of these ports can move one transfer every
cycle.

The smallest distances that the issue stage may use are these.

.. list-table:: Distances
   :header-rows: 1
   :widths: 44 12 44

   * - from
     - cycles
     - to
   * - handshake of a load's descriptor
     - 1
     - handshake of a sector of that load
   * - handshake of a load's last write
     - 1
     - handshake of the next descriptor for the same slot

A distance of 1 means that the second handshake may be at the edge right
after the first. The testbench runs both at exactly that distance.


Descriptors
-----------

``desc_ready`` is high whenever the ``clk`` domain is out of reset, so
descriptors are never back-pressured. A descriptor for an idle slot is taken
into the slot table. Its format is disabled when the code is unassigned or
when the code's enable bit is 0 as the descriptor is taken (see Register set
for the edge at which an enable change applies). A disabled load still takes
its sectors and makes its writes, but every value it writes is 0.


Sectors
-------

Thread t's element is at byte t*E of the load, where E is the format's
element bytes, and sector k holds bytes 32k to 32k+31. Sector k therefore
holds threads k*(32/E) to (k+1)*(32/E)-1, and a load has E sectors.

The expected sectors of a load are exactly the sectors that hold at least
one active thread. The L1 sends those and no others, in any order and
interleaved with other slots. A load with a zero lane mask expects no
sector. An ``l1_sector`` value of E or more is never expected.

.. list-table:: Expected sectors, examples
   :header-rows: 1
   :widths: 30 30 40

   * - format
     - lane mask
     - expected sectors
   * - RGBA8
     - 0xFFFFFFFF
     - 0, 1, 2, 3
   * - RGBA8
     - 0x0000FFFF
     - 0, 1
   * - R8
     - any nonzero mask
     - 0
   * - RGBA32
     - 0x80000001
     - 0, 15
   * - unassigned code
     - 0x00000100
     - 1

``l1_ready`` is registered, so it cannot see ``l1_valid`` of the same
cycle. It is low for the one cycle after an edge at which a sector of a
two-phase format leaves the sector register, because the lookup stage will
hold that sector for a second cycle. A sector taken at that same edge waits
one cycle in the sector register. A dropped sector leaves the lookup at
once and makes no sector wait, although it can still cause the cycle of low
``l1_ready``. In every other cycle out of reset ``l1_ready`` is high. The
plan, section Pipeline, gives an example and the resulting latency.


Register writes
---------------

Each load makes its writes in this order. For each destination register d
from 0 to 3 whose select is not 7, and for each half h (0, then 1) whose
lane mask bits 16h+15:16h are not all zero, the load makes one write with
these fields.

.. list-table:: Write fields
   :header-rows: 1
   :widths: 22 78

   * - field
     - value
   * - register r
     - (``desc_dest`` + d) modulo 256, so it wraps within the warp
   * - ``wr_bank``
     - r bits 1:0
   * - ``wr_index``
     - {``desc_warp``, r bits 7:2, h}
   * - ``wr_lane_mask``
     - ``desc_lane_mask`` bits 16h+15:16h
   * - ``wr_data``
     - thread i gets the value of thread 16h+i, and 0 where that thread is
       inactive

A load whose count above is zero (a zero lane mask, or every select at 7)
still makes exactly one write, so that every load ends with a write that the
issue stage can count. That write goes to register ``desc_dest``, half 0,
with ``wr_lane_mask`` 0 and ``wr_data`` 0. The issue stage must therefore
reserve ``desc_dest`` until the load's last write, even when its select is 7.

Loads drain one at a time and the writes of two loads never interleave. The
drain takes a load as soon as it is ready and there is room, up to four
loads at a time (the one at the port included), and always the ready load
with the oldest descriptor. Loads leave in the order they were taken, so
while the port is stalled, a younger load that became ready first can leave
before an older one. The testbench checks each load's writes as one
unbroken group in the order above.

When the drain holds no other load, a load's first write is offered at most
7 cycles after the load becomes ready. A write that waited for ``wr_ready``
is followed by three cycles without ``wr_valid`` while the rows behind it
are read again. Apart from that refill, a load's writes follow one every
cycle while ``wr_ready`` stays high.

As an example, take an RGBA8 load in warp 5 with ``desc_dest`` 254,
``desc_swizzle`` 0x688 (selects 0, 1, 2, 3) and lane mask 0x0000FFFF. It
expects sectors 0 and 1 and makes four writes.

.. list-table:: Example writes
   :header-rows: 1
   :widths: 12 12 18 18 40

   * - d
     - r
     - ``wr_bank``
     - ``wr_index``
     - ``wr_data``
   * - 0
     - 254
     - 2
     - 0x2FE
     - R of threads 0 to 15
   * - 1
     - 255
     - 3
     - 0x2FE
     - G of threads 0 to 15
   * - 2
     - 0
     - 0
     - 0x280
     - B of threads 0 to 15
   * - 3
     - 1
     - 1
     - 0x280
     - A of threads 0 to 15


Requests that meet
------------------

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 46 54

   * - requests
     - outcome
   * - a descriptor and a sector for the same idle slot at one edge
     - the descriptor is taken and the sector is dropped as a sector for an
       idle slot
   * - a descriptor for a slot at the handshake edge of that slot's last
       write
     - closer than the smallest distance, so the outcome is free. The
       descriptor may be taken or dropped as busy, and the issue stage must
       not send it.
   * - a descriptor for a slot that is busy, ready or draining
     - dropped as busy, and the slot's load is untouched
   * - sectors of one load, and of several loads
     - any order and interleaving is allowed and gives the same writes
   * - a sector for a slot that is ready or draining
     - dropped as unexpected or duplicate, and the load's data is unchanged
   * - a sector for a ready or draining slot, handshaken at the edge of that
       slot's last write or at the edge before it
     - dropped, and counted as a sector for an idle slot, as unexpected or
       as duplicate. Which counter is free.
   * - a phase write and a drain read on one slot memory row
     - cannot happen, because a slot is read only after its last phase is
       written and no sector for it is taken afterwards
   * - two loads ready at once
     - drained one after the other and never interleaved. The older leaves
       first when both are ready when the drain takes one.
   * - an AXI4-Lite write and read of one register
     - a read whose handshake is at the edge where the write takes effect
       returns the old value, and a later one the new value
   * - ``axi_awvalid`` and ``axi_wvalid``
     - either may come first, or both together
   * - a counter clear and an error of that counter at one ``clk`` edge
     - the counter becomes 1, so the error is not lost
   * - an enable write and a descriptor of that format
     - see Register set
   * - a slot status read and a change of that slot
     - the read returns the state of the ``clk`` cycle that ends at its
       handshake
   * - a reset of one domain and traffic in the other
     - the other domain carries on


Errors
------

Each error drops the request and adds 1 to its own 16-bit counter, which
saturates at 0xFFFF. A sector counts under exactly one of the three sector
errors, in the priority of the table.

.. list-table:: Errors
   :header-rows: 1
   :widths: 6 24 70

   * - index
     - counter
     - condition and effect
   * - 0
     - ``ERROR_DESC_BUSY``
     - descriptor for a slot that is not idle. It is dropped, and no other
       error is counted for it.
   * - 1
     - ``ERROR_SECTOR_IDLE``
     - sector for an idle slot. It is dropped.
   * - 2
     - ``ERROR_SECTOR_UNEXPECTED``
     - sector outside the expected set of a busy slot. It is dropped.
   * - 3
     - ``ERROR_SECTOR_DUPLICATE``
     - expected sector that was already received. It is dropped.
   * - 4
     - ``ERROR_FORMAT_DISABLED``
     - descriptor taken with a disabled format, counted once per load. The
       load runs and writes zeros.

An error is counted at the second ``clk`` edge after the handshake of the
request that causes it, and at the third for a sector that waited one cycle
in the sector register. The counter shows the new value from that edge on.


Resets
------

Each reset pin is sampled by its own domain's clock. Counting as edge 1 the
first rising edge of that clock after the pin changes, the ports of that
domain behave as follows.

.. list-table:: Reset timing
   :header-rows: 1
   :widths: 18 82

   * - event
     - ports of that domain
   * - pin falls
     - from edge 3 at the latest the ready outputs are low (``l1_ready`` and
       ``desc_ready``, or ``axi_awready``, ``axi_wready`` and
       ``axi_arready``), and so are ``wr_valid``, or ``axi_bvalid`` and
       ``axi_rvalid``. A transfer
       handshaken at edges 1 to 3 may be lost, and none can happen after
       edge 3 until the ports open again. A write that the block still
       offers at edges 1 to 3 is a correct write of its load.
   * - pin rises
     - the ready outputs are high from edge 3, so the first handshake can be
       at edge 4

A pin must stay low for at least three rising edges of its clock. What each
reset clears, and what it leaves running, is listed in the plan, section
Resets. ``axi_rst_n`` also drops any AXI4-Lite transfer in progress, and a
descriptor taken while it is low sees either the old enables or their reset
values.


Register set
------------

The register set is an AXI4-Lite slave with a 12-bit byte address and 32-bit
data. It holds at most one write and one read. The write address and the
write data can come in either order, together or apart, and each is held
until the other arrives. After taking an address it takes no other address
until the write's response has been handshaken, and the same holds for data.
``axi_awready`` and ``axi_wready`` are high again from the edge of that
handshake, and ``axi_arready`` from the edge at which the read response is
handshaken.
A write takes effect at the ``axi_clk`` edge after the later of its two
handshakes, and ``axi_bvalid`` is high from that edge. A read's data is
sampled at the edge of its address handshake, and ``axi_rvalid`` is high
from the next edge.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 26 8 14 42

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``FORMAT_ENABLE_LO``
     - RW
     - 0xFFFFFFFF
     - bit i enables format code i, for codes 0 to 31
   * - 0x004
     - ``FORMAT_ENABLE_HI``
     - RW
     - 0x00001777
     - bit i enables code 32+i. Bits of unassigned codes read 0 and ignore
       writes.
   * - 0x008
     - ``SLOT_STATUS``
     - RO
     - 0x00000000
     - bits 15:0 busy (slot not idle), bits 31:16 ready (all data in slot
       SRAM, waiting or draining)
   * - 0x010
     - ``ERROR_DESC_BUSY``
     - WC
     - 0x00000000
     - count in bits 15:0
   * - 0x014
     - ``ERROR_SECTOR_IDLE``
     - WC
     - 0x00000000
     - count in bits 15:0
   * - 0x018
     - ``ERROR_SECTOR_UNEXPECTED``
     - WC
     - 0x00000000
     - count in bits 15:0
   * - 0x01C
     - ``ERROR_SECTOR_DUPLICATE``
     - WC
     - 0x00000000
     - count in bits 15:0
   * - 0x020
     - ``ERROR_FORMAT_DISABLED``
     - WC
     - 0x00000000
     - count in bits 15:0

RW registers take the write data byte by byte under ``axi_wstrb``. A WC
register reads its count, and any write to it with a nonzero ``axi_wstrb``
clears it, whatever the data. Unused bits read 0. The enables are reset by
``axi_rst_n``, and the status and counters by ``rst_n``.

Only address bits 11:2 select a register, and ``axi_awprot`` and
``axi_arprot`` are ignored. An access to an offset that names no register
(0x00C, and 0x024 to 0xFFC) is answered with SLVERR, and so is a write to
``SLOT_STATUS``. Such a read returns 0 and such a write changes nothing.
Every other access is answered with OKAY.

.. list-table:: Responses
   :header-rows: 1
   :widths: 40 30 30

   * - access
     - ``axi_bresp`` / ``axi_rresp``
     - effect
   * - read or write of a register in the map
     - 2'b00 (OKAY)
     - as the register's access type says
   * - read of an offset that names no register
     - 2'b10 (SLVERR)
     - ``axi_rdata`` is 0
   * - write of an offset that names no register
     - 2'b10 (SLVERR)
     - none
   * - write of ``SLOT_STATUS``
     - 2'b10 (SLVERR)
     - none

A response comes at the same edge as its ``axi_bvalid`` or ``axi_rvalid``
and is held with it. While no response is valid, and after ``axi_rst_n``,
both response outputs are 2'b00. ``rst_n`` alone leaves AXI4-Lite transfers
and their responses as they are. Release 1.0 answered OKAY to every access,
read 0 from an offset that names no register and dropped writes to it and
to ``SLOT_STATUS``. Later releases change only the responses.

The status and counters live in the ``clk`` domain. A read returns their
values from the ``clk`` cycle that ends at its address handshake. A slot
reads busy from the edge after its descriptor's handshake. It reads ready
from the write edge of its last phase (the plan, section Pipeline, table
"Latency to slot SRAM"), or from the edge after the descriptor's handshake
when it expects no sector. It reads idle from the handshake of its last
write.

A counter clear applies at the first ``clk`` edge after the ``axi_clk`` edge
at which the write takes effect. After that edge the counter is 1 if an
error of its kind is counted at the same edge, and 0 otherwise. An error
counted at the next edge makes it 1 as usual, and one counted at the edge
before is cleared.

An enable write that takes effect at an ``axi_clk`` edge applies to
descriptors handshaken after that edge. A descriptor handshaken before it
uses the old value, and one handshaken at that very edge may use either.
Software that needs a clean switch changes an enable only while no
descriptor of that format is being sent.
