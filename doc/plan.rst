Genzano-LFC plan
================

Genzano-LFC is the load format-conversion return unit of a GPU shader core.
It takes the data of typed buffer and image loads from the L1 data cache,
converts every element to a 32-bit float or integer, and writes whole
registers back to the shader core's register file. Every shader core has
one, 128 in all. The block is hardened flat on ASAP7 at 1.125 GHz, with
about 50,000 placed standard cells and eight SRAM macros.

A load reaches us in two parts. The issue stage first sends a descriptor
(slot, warp, first destination register, format, swizzle and a 32-bit lane
mask), and the L1 then returns the load's 32-byte sectors in any order. Each
sector is converted as it arrives and parked in slot SRAM, which holds 16
loads. When every sector of a load is in, the drain reads the slot back one
row a cycle, applies the swizzle and the default fill, and sends register
writes of 16 threads (512 bits) each. A small AXI4-Lite register set holds
the format enables, the slot status and the error counters. What is seen at
the ports and registers is specified in the interface document (Genzano-LFC
interface).

.. list-table:: Modules
   :header-rows: 1
   :widths: 24 76

   * - module
     - contents
   * - ``genzano_lfc``
     - top level: the two reset synchronizers, the write path, the slot
       memory, the drain and the register set
   * - ``genzano_lfc_write_path``
     - sector and descriptor input, slot table, lookup, byte shuffle, the
       array of 16 lanes, and the merge into macro words
   * - ``genzano_lfc_lane``
     - one conversion lane, one component a cycle in three stages
   * - ``genzano_lfc_slot_ram``
     - eight ``fakeregfile_128x64`` macros with both ports on ``clk``
   * - ``genzano_lfc_drain``
     - row reads, swizzle and fill, and the register write port
   * - ``genzano_lfc_regs``
     - AXI4-Lite slave, format enables, status sampling and error counters
   * - ``genzano_lfc_clock_gate``
     - wrapper around ``ICGx1_ASAP7_75t_L``
   * - ``genzano_lfc_reset_sync``
     - two-flop reset synchronizer
   * - ``genzano_lfc_pkg``
     - sizes (``LANES``, ``SLOTS``, ``MACROS``), the format table, lane
       kinds and component offsets


Formats
-------

A format code is six bits wide and names a layout and a number type. The
integer and normalized codes come in groups of four, always in the order
UNORM, SNORM, UINT, SINT. Element bytes also give the number of sectors in a
load, because a warp has 32 threads and a sector holds 32 bytes.

.. list-table:: Format codes
   :header-rows: 1
   :widths: 26 14 22 10 10 9 9

   * - code
     - layout
     - number types
     - element bytes
     - compo\-nents
     - phases per sector
     - threads per phase
   * - 0x00 to 0x03
     - R8
     - UNORM, SNORM, UINT, SINT
     - 1
     - 1
     - 2
     - 16
   * - 0x04 to 0x07
     - RG8
     - same
     - 2
     - 2
     - 2
     - 8
   * - 0x08 to 0x0B
     - RGBA8
     - same
     - 4
     - 4
     - 2
     - 4
   * - 0x0C to 0x0F
     - R16
     - same
     - 2
     - 1
     - 1
     - 16
   * - 0x10 to 0x13
     - RG16
     - same
     - 4
     - 2
     - 1
     - 8
   * - 0x14 to 0x17
     - RGBA16
     - same
     - 8
     - 4
     - 1
     - 4
   * - 0x18 to 0x1B
     - RGB10A2
     - same
     - 4
     - 4
     - 2
     - 4
   * - 0x1C
     - R16
     - FLOAT
     - 2
     - 1
     - 1
     - 16
   * - 0x1D
     - RG16
     - FLOAT
     - 4
     - 2
     - 1
     - 8
   * - 0x1E
     - RGBA16
     - FLOAT
     - 8
     - 4
     - 1
     - 4
   * - 0x1F
     - R11G11B10
     - FLOAT
     - 4
     - 3
     - 2
     - 4
   * - 0x20, 0x21, 0x22
     - R32
     - UINT, SINT, FLOAT
     - 4
     - 1
     - 1
     - 8
   * - 0x24, 0x25, 0x26
     - RG32
     - UINT, SINT, FLOAT
     - 8
     - 2
     - 1
     - 4
   * - 0x28, 0x29, 0x2A
     - RGBA32
     - UINT, SINT, FLOAT
     - 16
     - 4
     - 1
     - 2
   * - 0x2C
     - RGB9E5
     - FLOAT
     - 4
     - 3
     - 2
     - 4
   * - 0x23, 0x27, 0x2B, 0x2D to 0x3F
     - unassigned
     - always disabled
     - 4
     - 1
     - 1
     - 8

The 22 unassigned codes behave as a disabled format. We give them a 4-byte
element so that their sectors are still defined, and they store nothing.
Three-component layouts without packing are not supported.

Inside an element, component c sits as follows. Multi-byte fields are
little-endian, and the packed layouts are read as one little-endian 32-bit
word.

.. list-table:: Bit layouts
   :header-rows: 1
   :widths: 30 70

   * - layout
     - component c of the element
   * - R8, RG8, RGBA8
     - byte c
   * - R16, RG16, RGBA16
     - bytes 2c and 2c+1
   * - R32, RG32, RGBA32
     - bytes 4c to 4c+3
   * - RGB10A2
     - R in bits 9:0, G in 19:10, B in 29:20, A in 31:30
   * - R11G11B10
     - R in bits 10:0, G in 21:11 (both FP11), B in 31:22 (FP10)
   * - RGB9E5
     - mantissas R in bits 8:0, G in 17:9, B in 26:18, common exponent in
       31:27


Conversion
----------

Every component becomes one 32-bit register value, bit-exact against the
reference model.

.. list-table:: Conversion rules
   :header-rows: 1
   :widths: 22 78

   * - number type
     - result
   * - UNORM, n bits
     - x/(2^n-1) rounded to nearest even as FP32, for n = 8, 10, 16, and 2
       for the RGB10A2 alpha. Zero gives 0x00000000 and full scale gives
       0x3F800000.
   * - SNORM, n bits
     - x/(2^(n-1)-1) for signed x, rounded the same way. The most negative
       code clamps to -1.0 (0xBF800000), and zero gives +0. For the 2-bit
       alpha, codes -2 and -1 give -1.0 and code 1 gives 1.0.
   * - UINT, SINT
     - the field zero-extended or sign-extended to 32 bits
   * - FLOAT, FP16
     - exact. Denormals become normal FP32 values, infinities stay
       infinities, and a NaN keeps its payload with the quiet bit set
       (mantissa m << 13 with bit 22 set).
   * - FLOAT, FP11 and FP10
     - the same rules as FP16 with a 5-bit exponent (bias 15), no sign, and
       a 6-bit (FP11) or 5-bit (FP10) mantissa. A NaN gets mantissa m << 17
       or m << 18 with bit 22 set.
   * - FLOAT, RGB9E5
     - m * 2^(E-24) exactly, with a 9-bit mantissa m that has no hidden bit
       and the common exponent E. m = 0 gives +0. The format has no infinity
       and no NaN.
   * - 32-bit layouts
     - the 32 bits unchanged, FP32 NaNs included

Normalized fields need no divider. Since 1/(2^n-1) is 2^-n + 2^-2n + ..., the
binary expansion of x/(2^n-1) is the n-bit pattern of x repeated forever. A
lane repeats the field at its period, shifts the leading one to the top,
keeps 24 significant bits and rounds up when the next bit (the guard bit) is
1. The bits beyond the guard bit repeat the pattern, so they are never all
zero and a tie cannot occur. Round to nearest even therefore needs only the
guard bit. Full scale is the one exact value (0.111... is 1.0), and the
rounding carry takes it to exactly 1.0. SNORM uses the magnitude with period
n-1 and sets the sign afterwards.

For example, UNORM8 200 (0xC8) converts as follows.

.. list-table:: UNORM8 200 step by step
   :header-rows: 1
   :widths: 34 66

   * - step
     - value
   * - pattern of x
     - 11001000
   * - 200/255 in binary
     - 0.11001000 11001000 11001000 11001000 ...
   * - 24 significant bits
     - 1100 1000 1100 1000 1100 1000 (0xC8C8C8), scaled by 2^-1
   * - guard bit
     - 1, so we round up to 0xC8C8C9
   * - FP32
     - exponent 126, mantissa 0x48C8C9, result 0x3F48C8C9

SNORM8 64 gives the pattern 1000000 at period 7. Its 24 bits are 0x810204 and
the guard bit is 0, so the result is 0x3F010204.

.. list-table:: Special values
   :header-rows: 1
   :widths: 50 50

   * - input
     - result
   * - UNORM8 0xFF
     - 0x3F800000
   * - SNORM8 -128 and -127
     - 0xBF800000
   * - FP16 0x0001 (smallest denormal)
     - 0x33800000
   * - FP16 0x7C01 (signalling NaN)
     - 0x7FC02000
   * - FP16 0xFE00 (negative quiet NaN)
     - 0xFFC00000
   * - FP11 0x7BF (largest finite)
     - 0x477E0000
   * - FP11 0x7C1
     - 0x7FC20000
   * - RGB9E5 mantissa 0x1FF, exponent 31
     - 0x477F8000

Swizzle and fill
~~~~~~~~~~~~~~~~

Each of the four destination registers of a load has a 3-bit select.

.. list-table:: Swizzle selects
   :header-rows: 1
   :widths: 20 80

   * - select
     - destination register gets
   * - 0 to 3
     - source component R, G, B or A
   * - 4
     - constant 0
   * - 5
     - constant one
   * - 6
     - reserved, read as 4
   * - 7
     - nothing, the register is not written

A source component at or beyond the layout's count reads 0 for R, G and B
and one for A. One is 0x3F800000 for UNORM, SNORM and FLOAT formats
(R11G11B10 and RGB9E5 included) and 0x00000001 for UINT and SINT. Inactive
threads read 0 in every register. A disabled format writes 0 in every
register, constants included. Swizzle and fill are applied at the drain, so a
replicated swizzle such as RRRR costs no conversion or write bandwidth.


Pipeline
--------

The write side has a fixed latency, which we count from the sector's
handshake at the port, because that is all the issue stage sees. Its
scoreboard wakes dependent instructions on a fixed count and needs a
sector's results in slot SRAM within 10 cycles of acceptance. Edge 0 is the
rising edge at which the sector is taken.

.. list-table:: Write pipeline
   :header-rows: 1
   :widths: 12 16 72

   * - edge
     - stage
     - work
   * - 0
     - accept
     - sector, slot and sector index registered at the west edge
   * - 1
     - lookup
     - slot table read, expected and duplicate check, phase plan
   * - 2
     - shuffle
     - byte select and field extract, lane operands registered, one phase
   * - 3 to 5
     - convert
     - three stages in each of the 16 lanes (decode, align, round)
   * - 6
     - merge
     - lane pairs become macro words with masks and addresses, registered
       at the macro pins
   * - 7
     - write
     - SRAM write edge

A phase is one cycle of the lane array. Sectors of R8, RG8, RGBA8, RGB10A2
and the two packed float layouts hold 24 or 32 components and take two
phases, and every other sector takes one. The lookup stage holds a two-phase
sector for a second cycle. Phase q of sector k covers the threads from
k*(32/E) + q*(threads per phase) on, with E the element bytes, and all threads
of one phase lie in one half of the warp.

There is no skid buffer behind the accept register. ``l1_ready`` is
registered, and it is low for the cycle after a two-phase sector enters the
lookup stage, because a sector taken at that edge could not move on at the
next one. A bit per slot beside the accept register tells whether that
slot's format takes two phases, so the decision needs no slot table read. An RGBA8 load offered back to back is taken in cycles 0, 1, 3 and 5,
which runs the port at one sector a phase, and no sector waits more than one
cycle.

.. list-table:: Latency to slot SRAM
   :header-rows: 1
   :widths: 70 30

   * - case
     - last write edge
   * - one-phase sector
     - 7
   * - second phase of a two-phase sector
     - 8
   * - second phase after one cycle in the accept register
     - 9
   * - requirement
     - 10

An assertion in the RTL checks that every accepted sector's last phase is
written within 10 cycles of its handshake. Extra pipelining cannot be
absorbed, so any later change to the stages must keep the worst case at 9 or
reopen this table.


Slot memory
-----------

Each slot holds a warp's four source components, 4096 bits, so the eight
macros of 128 words by 64 bits hold exactly 16 slots. The word for slot s,
source component c, half h and thread pair p (threads 2p and 2p+1 of that
half) is at address {s, c, h}, that is 8s + 2c + h, in macro p XOR g(c), with
g = 0, 4, 2, 6 for c = 0 to 3. The even thread takes bits 31:0 and the odd
thread bits 63:32. Components beyond the layout's count are not stored.

The lanes follow the same rule. Component c of thread t goes to lane
2*(p XOR g(c)) + (t mod 2), where p = (t mod 16)/2, so lanes 2m and 2m+1 always
write macro m and the merge needs no crossbar. The shuffle places each
phase's elements in that order.

As an example, take slot 5 and an RGBA8 load. Sector 1 holds threads 8 to
15, and its phase 1 holds threads 12 to 15, which are pairs 6 and 7 of half 0.

.. list-table:: RGBA8, slot 5, sector 1, phase 1
   :header-rows: 1
   :widths: 16 8 30 30 16

   * - component
     - g(c)
     - pair 6 (threads 12, 13)
     - pair 7 (threads 14, 15)
     - address
   * - R
     - 0
     - macro 6, lanes 12 and 13
     - macro 7, lanes 14 and 15
     - 40
   * - G
     - 4
     - macro 2, lanes 4 and 5
     - macro 3, lanes 6 and 7
     - 42
   * - B
     - 2
     - macro 4, lanes 8 and 9
     - macro 5, lanes 10 and 11
     - 44
   * - A
     - 6
     - macro 0, lanes 0 and 1
     - macro 1, lanes 2 and 3
     - 46

Every lane and every macro is used once. The same holds for every layout,
because a phase covers an aligned group of pairs (one, two, four or eight)
and the offsets 0, 4, 2 and 6 move each component to a different aligned
group. R32, RG32 and RGBA32 use 8 lanes a phase, the packed float layouts
12, and all others 16.

The drain reads one row {s, c, h} a cycle, the same address in every macro,
and output pair p comes from macro p XOR g(c). Since g is always even, even
output pairs come only from even macros and odd pairs only from odd macros.
The floorplan uses this to split the write port over the notch's two edges.

The mapping needs all 16 lanes. With 12, macros 6 and 7 would have no lane
and an RGBA8 phase would split a thread pair. A smaller ``LANES`` would need
a lane-pair rotator in the merge, phases in whole thread pairs, and a new
design review.


Slot table
----------

The slot table holds 16 entries in flip-flops. An entry holds the descriptor
(warp, first destination register, format, swizzle, lane mask, and the
format's enable as sampled when the descriptor was taken), the expected and
the received sector bitmaps (16 bits each), a count of phases still in the
pipeline, its state, and its age relative to the other entries. Expected
sectors are defined in the interface, section Sectors.

.. list-table:: Slot states
   :header-rows: 1
   :widths: 14 43 43

   * - state
     - entered when
     - left when
   * - idle
     - reset, or the handshake of the load's last write
     - a descriptor for the slot is taken
   * - busy
     - a descriptor is taken
     - every expected sector is received and its last phase is written
   * - ready
     - all data is in slot SRAM
     - the drain takes the slot
   * - draining
     - the drain takes the slot
     - the handshake of the load's last write

A load with a zero lane mask expects no sector and is ready as soon as its
descriptor is in the table. A load with a disabled format takes its sectors
normally but stores nothing, and its phases still count until the write
edge. The drain's first read of a slot always comes after the write edge of
its last phase, so a row is never read and written in the same cycle.

A descriptor is registered at its handshake and written into its entry at
the next edge, and a sector is judged against its entry when it leaves the
accept register. A sector that waited there could therefore meet an entry
written after its own handshake. The accept register carries a stale bit,
set when its slot's entry is written while the sector waits, and the lookup
drops a stale sector as a sector for an idle slot, since the slot was idle
at its handshake.


Drain
-----

The drain takes the ready slot with the oldest descriptor and produces the
load's writes in the order given in the interface, section Register writes.
For each write it reads the row of the selected source component and half,
registers the read data at the macros, applies the swizzle and fill, and
registers the write at the notch edges. Constant selects, components beyond
the layout and disabled loads need no read.

The credit loop, from a read address through the SRAM, the read-data
registers and the output bank back to ``wr_ready``, is four or five cycles
long. We do not size a buffer to it. Instead ``wr_ready`` drives the load
enable of the output bank directly, through the bank's clock gates, so the
port can move one write every cycle. When
``wr_ready`` is low the bank holds its write, and the rows already read
behind it are dropped and read again from slot SRAM, where they stay until
the slot is idle. A stall therefore costs three cycles of refill (the
interface, section Register writes), never a lost or repeated write, and the drain stays far smaller than a buffer of
four or five writes.


Errors
------

The descriptor check finds descriptors for a slot that is not idle, which
are dropped, and descriptors with a disabled format, which still run and
write zeros. The lookup stage finds sectors for an idle slot, sectors
outside the expected set and duplicates, and drops them. A dropped request
never touches any load. Each case has its own 16-bit saturating counter in the register
set. The interface, section Errors, gives the exact rules and the cycle at
which each error is counted.


Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk``
domain. Each pin is asynchronous and goes through a two-flop synchronizer in
its own domain, which asserts and releases synchronously. All flip-flops
reset synchronously, because the ASAP7 scan flops have no reset pin, and
every clock gate opens while its domain's synchronized reset is asserted, so
gated state is cleared too. While a domain is in reset its ports accept
nothing, and the other domain carries on.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 16 44 40

   * - reset
     - clears
     - keeps
   * - ``rst_n``
     - slot table (every slot idle), pipelines, drain and error counters.
       Loads in flight are lost.
     - format enables, AXI4-Lite traffic, and the slot SRAM contents, which
       are never read before they are written again
   * - ``axi_rst_n``
     - format enables (back to their reset values) and the AXI4-Lite state
     - everything in the ``clk`` domain, error counters included

The interface, section Resets, gives the cycles at the ports.


Scan and clock gating
---------------------

The design has full scan in 16 chains, balanced to within one flip-flop and
stitched in the flow. Where a chain passes between ``clk`` and ``axi_clk``
flip-flops it gets a lockup latch, and the stitching keeps the register
set's flip-flops together so that there are few such points. In shift mode
``scan_en`` is 1 and the tester runs both clocks at 200 MHz. At the planned
flip-flop count a chain holds about 475 flip-flops, so one load or unload
takes about 2.4 us. The macros are not on the chains.

Clock gates cover each pipeline register bank, each slot table entry, each
macro's merge registers and the drain registers. They are instances of
``genzano_lfc_clock_gate``, a wrapper around ``ICGx1_ASAP7_75t_L`` whose
enable is the bank's enable or its domain's reset and whose test enable is
``scan_en``. Every gate is therefore open during shift and during reset.

``scan_en`` reaches every scan flop and every clock gate, so its tree is
built by region. The flow splits the sinks into square tiles of 16.2 um,
drives each tile from its own buffer at the centre of its sinks, and then
lets repair build the trunk to those buffers. Repair alone left leaf nets
up to 77 by 60 um, whose far pins missed the slew limit once routed.

The tester changes ``scan_en`` between the last shift and the capture pulse
and again after it, with 40% of its 5 ns period outside the block. The
``capture`` mode therefore leaves ``scan_en`` free, and times its tree to
every scan flop and clock gate against the tester's edges. ``func`` holds it
at 0 and ``shift`` at 1.


Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - period
     - modes
     - source
   * - ``clk``
     - 889 ps
     - func
     - the shader core's main clock, also both clocks of every macro
   * - ``axi_clk``
     - 1778 ps
     - func
     - ``clk`` divided by two outside the block, rising edges aligned with
       every other ``clk`` edge
   * - both
     - 5 ns
     - shift, capture
     - the tester, with ``scan_en`` at 1 in shift and timed as an input in
       capture, and ``axi_clk`` past the divider

No clock is asynchronous. Every clock has 27 ps of setup and 8 ps of hold
uncertainty. The divider delays ``axi_clk`` against ``clk`` by a
flip-flop's clock-to-output, so the SDC gives ``axi_clk`` a source latency
range. We assume an LVT flip-flop (``DFFHQNx1_ASAP7_75t_L``) with 5 to 40 ps
of clock slew and 0.7 to 5.8 fF of load. A lower early figure or a higher
late figure only adds pessimism, so one SDC may also use the FF early and SS
late figures in every corner.

.. list-table:: Source latency of ``axi_clk``
   :header-rows: 1
   :widths: 40 30 30

   * - corner
     - early
     - late
   * - FF
     - 26 ps
     - 48 ps
   * - TT
     - 35 ps
     - 65 ps
   * - SS
     - 50 ps
     - 93 ps

The status bits and error counters live in the ``clk`` domain and are
sampled by ``axi_clk`` flip-flops. The format enables live in the
``axi_clk`` domain and are read by the ``clk`` domain when a descriptor is
taken. Because the clocks keep a fixed phase, these crossings are plain
timed paths with no synchronizer. A value going from ``axi_clk`` to ``clk``
is held for a whole ``axi_clk`` cycle, two ``clk`` cycles, and a counter
clear is turned into a pulse of one ``clk`` cycle on the ``clk`` side. Hold
on paths from ``clk`` to ``axi_clk`` loses the late source latency, which
the sign-off timing at FF checks.

In a scan capture cycle the tester drives ``axi_clk`` past the divider, so
the source latency is gone, and hold from ``axi_clk`` to ``clk`` loses the
early figure. The ``capture`` mode times that case, with both clocks at 200
MHz and every port at 40% of the period, ``scan_en`` included. Hold repair
must see it too. After
routing, the ECO stage extracts parasitics and repairs slew, setup and hold
in ``func``, then sets the source latency of ``axi_clk`` to 0 and repairs
hold again. It then legalizes only the new and resized cells, routes
again only the nets whose pins changed, checks the merged wires with the
router and routes the nets of each marker again together. rel9's sign-off
of release 1.1.1 passed hold in ``capture`` at every corner, so the
integration notes allow both clocks in one capture cycle on a database
that passes it, and one clock per capture cycle otherwise.


Floorplan
---------

The outline is an L. It is a 1.4:1 rectangle of 183.6 by 131.76 um less a
north-east notch of 73.44 by 60.48 um (40.0% of the width and 45.9% of the
height), which holds the neighbouring register-file bank, so the inner
corner is at (110.16, 71.28). The derivation is in Sizes and margins below. Where the tools take a polygon the die is the L. Otherwise it
is the bounding box with the notch cut from the rows and blocked on every
layer, and the abstract shows the L.

The floorplan follows the data. Sectors enter on the west edge and flow east
through the shuffle and the lane array to the macros, and register writes
leave through the notch to the register file.

.. list-table:: Placement
   :header-rows: 1
   :widths: 28 32 40

   * - contents
     - where
     - notes
   * - sector input, lookup and byte shuffle
     - just inside the west edge
     - accept register beside the L1 pins
   * - conversion array
     - middle of the west arm, in bit-slice columns
     - lanes of even macros in the north half, of odd macros in the south
       half
   * - even macro group (0, 2, 4, 6)
     - north-east corner of the west arm, about x 40 to 98, y 95 to 129
     - upright, pin edge west
   * - odd macro group (1, 3, 5, 7)
     - south arm under the notch, about x 116 to 174, y 24 to 57
     - upright, pin edge west
   * - drain strips, about 10 um wide
     - between each group and its notch edge (x 98 to 110, and y 57 to 71)
     - output bank registers beside the write pins
   * - slot table
     - near the south edge
     - by the descriptor pins
   * - register set
     - south-east of the west arm
     - by the AXI4-Lite pins

The macros have every signal pin on M4 along their 33.6 um edge at x = 0 and
are obstructed from M1 to M4, so each group stands side by side with a pin
channel about 6 um wide on each pin side (a facing pair may share one
channel of 12 um). Four macros of 8.36 um and four channels make a group of
about 58 by 34 um. Each channel holds its macro's merge registers, ordered as
its ``wdata_in`` and ``wmask_in`` pins, and its read-data registers. Read
data crosses the group to the drain strip on M5 to M7.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 30 70

   * - edge
     - ports
   * - west
     - ``l1_*``, spread along the whole edge
   * - notch, vertical inner edge
     - ``wr_data`` and ``wr_lane_mask`` bits of even thread pairs
   * - notch, horizontal inner edge
     - the same for odd thread pairs, with ``wr_valid``, ``wr_ready``,
       ``wr_bank`` and ``wr_index`` near the inner corner
   * - south
     - ``desc_*``, ``axi_*``, ``clk``, ``axi_clk``, ``rst_n``,
       ``axi_rst_n`` and ``scan_*``

``wr_ready`` sits at the inner corner because it reaches the output bank
gates along both notch edges.

A Python script places every register of the shuffle, the conversion array
and the merge path in bit-slice columns before global placement, ordered to
the SRAM data pins, and the tool places the other logic around them. A check
holds each of these registers within 1 um of its site after legalization and
after clock tree synthesis.

Global placement aims at a density of 0.50. We started at 0.62, where the
placer packed the logic into the west arm and left much of the south arm
empty, and the first detailed routing pass left 13,606 markers there. At
0.50 the cells spread over the whole L.

Signals route up to M7, and M8 and M9 carry only the power grid.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 18 22 60

   * - layer
     - pitch for each net
     - role
   * - M1, M2
     - 0.54 um
     - rails along every row
   * - M5
     - 5.4 um
     - straps, each with a via stack down to every rail
   * - M6
     - 2.7 um
     - straps, twice as dense as M5, which spread the current from the
       mesh
   * - M7
     - 10.8 um
     - short pieces under each M8 strap, reaching half an M6 pitch past
       it, which carry the via stacks from M6 up to the mesh
   * - M8, M9
     - 10.8 um
     - the mesh, whose M9 straps are the block's supply pins
   * - M5 over the macros
     - 2.16 um
     - straps over the macros' M4 supply stripes, meeting the M6 straps of
       the core grid

M7 is the top signal layer, so the grid uses it only for the via stacks, and
the rest of M7 stays free for signals. Section IR drop below explains the
pitches.


Sizes and margins
-----------------

Cells and flip-flops
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Estimate at 16 lanes
   :header-rows: 1
   :widths: 26 12 50 12

   * - unit
     - flip-flops
     - basis
     - cells
   * - slot table and drain queue
     - 1,900
     - 16 entries of about 105 bits (descriptor of 65, two bitmaps of 16,
       phase count and state), the age order, the offered slot and the
       descriptor input register
     - 6,000
   * - sector input and phase bits
     - 300
     - accept register of 265 bits and 16 two-phase bits
     - 800
   * - byte shuffle
     - 650
     - 16 lane operands of 32 bits with their kinds, and the phase plan
     - 6,000
   * - conversion array
     - 2,200
     - 16 lanes of three stages, with the write address carried beside them
     - 14,000
   * - merge
     - 600
     - per macro 64 data bits, one mask flop for each thread, address and
       enable
     - 2,000
   * - drain, swizzle and fill
     - 1,600
     - 512 read-data bits at the macros, the swizzled row, the 544-bit
       output bank and the row sequencer
     - 4,500
   * - register set
     - 350
     - enables, five 16-bit counters, AXI4-Lite state and read data
     - 1,500
   * - buffers, hold cells and repair
     -
     - about 1,100 hold cells at the macro inputs and repair buffering
     - 7,500
   * - total
     - 7,600
     -
     - 42,300

The estimate is below the 50,000 cells that the block is budgeted for, so
``LANES`` stays at 16 and we size the floorplan for 50,000 cells.

Area and outline
~~~~~~~~~~~~~~~~

Keeping the estimate's flip-flop share (18%), 50,000 cells are about 9,000
scan flops at 0.36 um2 and 41,000 other cells at an average of 0.11 um2,
which gives 3,240 plus 4,510, about 7,750 um2 of cells. The eight macros add
8 x 8.36 x 33.6 = 2,250 um2, so the placed area is about 10,000 um2.
Utilization counts cells and macros against the area of the L, and at the
starting 46% the L needs 21,700 um2. The notch removes 0.40 x 0.45 = 18% of
the bounding box, so the box is 21,700 / 0.82 = 26,500 um2, and at 1.4:1 that
is 192.6 by 137.6 um. We planned 192 by 137 um with a notch of 77 by 62 um,
which gives an L of 21,530 um2 at 46.4%. The built outline is sized from
the synthesized cell area instead (see Trial synthesis and RTL freeze). The
floorplan script rounds the die to the 0.432 um site and 2.16 um row grid,
and the notch's edges outward to the same grid, so the notch is never less
than 40% of the width and 45% of the height.

Stage budget
~~~~~~~~~~~~

.. list-table:: One ``clk`` stage at SS
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period
     - 889
   * - setup uncertainty
     - 27
   * - scan flop clock-to-output (``SDFHx1``, a few fF of load)
     - 80
   * - setup of the capturing scan flop
     - 25
   * - 5% OCV on the data path and clock branches not common to both flops
     - about 47
   * - logic and wire
     - about 710

The longest wire in a stage is from the lane array to the far channel of
the odd group, about 160 um, and the merge stage has little logic besides.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, and the
clock tree must hold every port register within 30 ps of that mean. The
sign-off limit is 5% of the period, 44.45 ps.

The tree builder balances the gated branches against the free ones only
coarsely. On rel2 one register behind the drain's read-item gate arrived
48.9 ps ahead of the mean at SS, and the sector input's accept branch ran 30
to 35 ps ahead. After the tree is built, the clock stage therefore puts every
port register that is more than 25 ps ahead of the mean at SS behind a
buffer on its leaf net, one buffer for each leaf (``port_clock_buffer_N``).
In rel3 that took 24 buffers for 255 registers, and the earliest port
register was then 28.6 ps ahead of the mean (placement estimates, SS, with
the 5% late derate). Every
output is driven straight from a flip-flop, and every input of a receiving
port goes straight to one, so the inside budget only covers the wire between
pin and register. From release 1.1 the two SLVERR bits (``axi_bresp[1]`` and
``axi_rresp[1]``) are the exception. Each decodes a held address and its
valid flop in a few gates, which the half-period AXI4-Lite budget of 889 ps
leaves ample room for.

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 28 14 16 42

   * - signals
     - outside
     - left inside
     - derivation
   * - ``l1_*`` inputs
     - 355 ps
     - 452 ps
     - 889 - 355 - 27 uncertainty - 25 setup - 30 skew
   * - ``l1_ready``, ``wr_*`` outputs
     - 355 ps
     - 397 ps
     - 889 - 355 - 27 - 30 - 80 clock-to-output
   * - ``desc_*`` inputs
     - 445 ps
     - 362 ps
     - 889 - 445 - 27 - 25 - 30
   * - ``desc_ready``
     - 445 ps
     - 307 ps
     - 889 - 445 - 27 - 30 - 80
   * - ``wr_ready``
     - 355 ps
     - about 420 ps
     - 889 - 355 - 27 - 45 gate enable setup - about 40 of tree below the
       gates
   * - ``axi_*`` inputs
     - 889 ps (half of ``axi_clk``)
     - 807 ps
     - 1778 - 889 - 27 - 25 - 30
   * - ``axi_*`` outputs
     - 889 ps
     - 752 ps
     - 1778 - 889 - 27 - 30 - 80

``wr_ready`` needs the most care although its budget is not the smallest,
because it fans out to the gates of 544 output flip-flops along two edges.
It enters at the inner corner, and each edge has its own gates.

Pins
~~~~

.. list-table:: Pin counts
   :header-rows: 1
   :widths: 32 14 14 20 20

   * - edge
     - length
     - pins
     - layers
     - pitch per layer
   * - west
     - 131.76 um
     - 266
     - M4, M6
     - 0.99 um
   * - south
     - 183.6 um
     - 219
     - M5, M7
     - 1.68 um
   * - notch, vertical inner edge
     - 60.48 um
     - 264
     - M4, M6
     - 0.46 um
   * - notch, horizontal inner edge
     - 73.44 um
     - 281
     - M5, M7
     - 0.52 um

The west edge carries 256 data bits, valid, ready and two 4-bit indexes. The
south edge carries 70 descriptor pins, 112 AXI4-Lite pins, 4 clock and reset
pins and 33 scan pins. Each notch edge carries 256 data bits and 8 lane mask
bits, and the horizontal one also the 17 control pins. The tightest pitch,
0.46 um on the vertical inner edge, is still about 10 M4 tracks or 7 M6
tracks per pin.

IR drop
~~~~~~~

Static IR drop is judged at the typical corner, 0.7 V, so the 3% limit is
21 mV on each of VDD and VSS. The drop inside the block, from its M9 pins to
the cell rails, and the drop of the chip's grid above those pins add up, so
the limit is shared between the two levels. We keep 14 mV of each rail for
the block and leave 7 mV to the chip.

The power run of quick-route1 gives 77.0 mW at the RGBA8 workload, of which
27.5 mW is in the cells and 49.5 mW in the macros by the macro's Liberty
(6.2 mW each, more than the 2.5 mW at full load that the specification
takes). That is about 110 mA per rail. The macro groups are the hot spots,
about 35 mA each in 58 by 34 um. The sign-off of quick-route1 reported 97.0
mW, because the limits then added 2.5 mW to each macro on top of its
Liberty power. They no longer do.

On the grid it was built with (a 21.6 um mesh and M5 and M6 straps at 5.4
um), quick-route1 dropped 65.4 mV on VDD (9.35%) at sign-off. We redesigned
the grid with OpenROAD's own solver, run on the clock-tree database with the
per-instance power of that run (run record "Grid redesign for static IR
drop"). Shorting the layers from the top down splits the old grid's VDD drop
at 77 mW as follows, next to the budget that this plan first gave each part
for about 40 mW.

.. list-table:: Where the drop was, old grid, VDD
   :header-rows: 1
   :widths: 52 24 24

   * - part of the path
     - first budget (mV)
     - measured (mV)
   * - M9 and M8 mesh from the supply pins
     - 4
     - 0.5
   * - M7 via stacks
     - 6 for these three
     - 17.5
   * - M6 straps
     -
     - 18.0
   * - M5 straps
     -
     - 7.9
   * - below M5, rails and their vias
     - 11
     - 7.2
   * - total
     - 21
     - 51.1

The mesh costs almost nothing and the rails less than we budgeted. Most of
the drop is in the M7 via stacks, which stood only where a 21.6 um M7 column
met a 21.6 um M8 row, and in the M6 and M5 straps that spread their current.
The built grid therefore has its mesh and M7 via stacks at 10.8 um and M6 at
2.7 um, and the same study estimates it at 10.0 mV on VDD and 12.5 mV on VSS
(1.4% and 1.8%). Halving the M5 pitch as well would reach about 6 mV, but
every M5 strap brings a via stack down to each rail, and those stacks take
the M3 and M4 tracks that pin access needs.

.. list-table:: IR-drop budget per rail
   :header-rows: 1
   :widths: 44 14 42

   * - level
     - budget (mV)
     - figure (mV)
   * - chip's grid above our M9 pins
     - 7
     - the chip's own
   * - block, from its M9 pins to the cell rails
     - 14
     - 10.0 on VDD and 12.5 on VSS, estimated on the clock-tree database
   * - total
     - 21
     -

The estimate tracked the sign-off closely on the old grid (51.1 mV, where
quick-route1's sign-off figure scaled to 77 mW is 52 mV), but the figure
that counts is the sign-off's own on the routed block. It comes from the
sign-off run of the release build, and it replaces the estimate in this
table when that run is made.

SRAM hold
~~~~~~~~~

The macro model has a hold time of 50 ps in a typical view only, which the
10% derate for such views makes 55 ps. With 8 ps of hold uncertainty a macro
input needs 63 ps after the clock, while a scan flop's clock-to-output at FF
is only 37 to 49 ps. Each macro has 144 input pins besides its clocks, so
1,152 pins fall short by up to 26 ps. We build the macro clock branch about
40 ps early, which leaves about 14 ps of hold margin and costs 40 ps of the
merge stage, where the register sits in the pin channel and has several
hundred picoseconds to spare. The early branch also gives the read side 40
ps. What remains after clock tree synthesis is fixed with hold cells in the
channels, where the estimate keeps room for about 1,100. Using one mask flop
for each thread instead of one for each bit keeps the mask fan-out buffers
on those paths, so they add delay on the hold side for free. All of these figures rest on the macro's typical-only model and are
estimates.

Cell mix
~~~~~~~~

LVT is the base flavour for flip-flops and the clock tree. SLVT may be used
for at most 28% of the cells, and RVT wherever it saves power without
costing timing.

Trial synthesis
~~~~~~~~~~~~~~~

The first synthesis of the full design (the run record "Trial synthesis of
the full RTL", and run4 in the run table) replaced the planned figures
below. The count is under the planned 50,000 cells, so ``LANES`` stays at
16. The floorplan is sized from the synthesized cell area with every
flip-flop counted as a scan flop, which gives a smaller outline than the
plan's first estimate. The outline joins the sign-off limits at RTL freeze.

.. list-table:: Planned and synthesized figures
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - planned
     - run4
   * - lanes
     - 16
     - 16
   * - cells, synthesized, macros included
     - 42,300 (50,000 placed)
     - 46,848
   * - flip-flops
     - 7,600
     - 7,386
   * - clock gates
     -
     - 166
   * - standard cell area with scan flops
     - 7,700 um2
     - about 6,300 um2
   * - die (bounding box of the L)
     - 192 by 137 um
     - 183.6 by 131.76 um
   * - utilization of the L, placed
     - 46%
     - 46.1%
   * - worst setup slack after placement at SS
     - 0
     - +49.9 ps (ideal clocks)

RTL freeze
~~~~~~~~~~

The RTL was frozen at run5, and the outline follows from it at 46%
utilization of the L. Since then it has taken two changes, each with its
reason in the commit that made it: the SLVERR responses of release 1.1,
and from release 1.1.1 the stale bit of the accept register (section Slot
table). These are the figures of release 1.1.1 (rel9).

.. list-table:: Outline and size
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - bounding box
     - 183.6 by 131.76 um (24,191 um2)
   * - notch (north-east)
     - 73.44 by 60.48 um, inner corner at (110.16, 71.28)
   * - die area of the L
     - 19,749 um2
   * - core area of the L (2.16 um margin)
     - 18,406 um2
   * - cell area after placement, with taps and the eight macros
     - 8,572 um2 (macros 2,247 um2)
   * - cells after synthesis, macros included
     - 46,845, with 7,387 flip-flops and 166 clock gates
   * - utilization of the L after placement
     - 46.6%

Any later change to the RTL needs a reason from a timing or sign-off
report, a review finding or a failing test, and the commit that makes it
states that reason.

SLVERR responses
~~~~~~~~~~~~~~~~

The register set answers SLVERR to an access outside the register map and
to a write of ``SLOT_STATUS`` (the interface, section Register set). Both
response bits are decoded from the held write and read addresses and
qualified by ``axi_bvalid`` and ``axi_rvalid``. The held address cannot
change while its response is valid, so no register is added. Bit 0 of each
response is tied to 0.

Release 1.1 added this as an ECO on release 1.0's final database, which had
no spare cells, so the two cones were copied in as new cells, legalized
with every other cell locked and routed in scratch sessions. Its patches,
scripts and sign-off configuration are kept in ``eco/slverr/`` and run at
commit 0746f48. From release 1.1.1 the change is part of the RTL and the
layout is built from it.


Performance
-----------

At 16 lanes, a warp's RGBA8 load (four sectors of two phases) converts in 8
cycles and drains in 8 (four registers for each of two halves). Conversion
of one slot overlaps the drain of another, so the block sustains one RGBA8
warp every 8 cycles. The testbench's workload run measures it, and the
sign-off goal allows at most 8.4 cycles.

.. list-table:: Cycles per full warp with four registers written
   :header-rows: 1
   :widths: 40 20 20 20

   * - layout
     - conversion
     - drain
     - warp interval
   * - R8
     - 2
     - 8
     - 8
   * - RGBA8, RGB10A2, RGBA16
     - 8
     - 8
     - 8
   * - R32
     - 4
     - 8
     - 8
   * - R11G11B10, RGB9E5
     - 8
     - 8
     - 8
   * - RGBA32
     - 16
     - 8
     - 16
