First placed timing
===================

These runs took the full netlist through slice placement and timing-driven
global placement, and gave the first slow-corner timing with scan flops,
clock gates, 5% OCV and 27 ps of setup uncertainty. Clocks are ideal, and
parasitics are the platform's per-layer estimates from placement.

Runs
----

``place-bare`` placed the RTL as it stood at first landing without the slice
registers, to see the placer's run time and wire length on its own. Global
placement took 7.7 minutes, most of it in the two timing-driven rounds, and
legalization gave 248,596 um of HPWL. The script then stopped in its
reports::

    [ERROR STA-0566] report_cell_usage requires zero or one positional arguments.

``report_cell_usage`` does not take a redirection, so every report now goes
through ``tee -file``. The same run also showed that the synthesis buffers
(3,055) and the port buffers were left in and added after placement, so the
script now removes the buffers first and buffers the ports before global
placement.

``place-slices`` placed the same netlist with 2,810 slice registers fixed
first by ``flow/slice_place.py``: 2,224 in 16 lane bands of four columns
(shuffle operand, decode, align, round), 545 beside the SRAM pins that they
drive, and 41 control registers between the two halves of the array.
Legalized HPWL rose to 293,040 um. Worst setup slack was +43.0 ps.

``run1`` is ``make place`` from a clean build folder on the RTL of the
second landing, with the source latency for ``axi_clk`` that the plan gives
in section Clocks (26 to 93 ps)::

    worst slack 56.2 ps, total negative slack 0.0 ps, hold at ss -55.7 ps
    slice registers: 2810, scripted sites: 2810, worst distance 0.000 um, limit 1.0 um

The whole target took 8 minutes 56 seconds on 8 threads, of which
synthesis took 1.5 minutes, the grid 1 minute and placement 5.5 minutes.
``make check-floorplan signoff-early`` then took 1 minute 41 seconds and
ended in ``SIGNOFF PARTIAL`` (lock, placement, exceptions, constrained and
sdc passed). A second build folder, filled from the same netlist by the
same scripts, gave byte-identical databases at every stage from the
floorplan to ``place.odb``, so runs with the thread count pinned at 8
repeat exactly.

``run3`` is the same target on the RTL after a drain change, with the M7
straps of the grid cut back to short pieces::

    worst slack 59.1 ps, total negative slack 0.0 ps, hold at ss -55.7 ps
    slice registers: 2810, scripted sites: 2810, worst distance 0.000 um, limit 1.0 um

``make place check-floorplan signoff-early`` took 9 minutes 15 seconds from
an empty build folder, and again ended in ``SIGNOFF PARTIAL``.

``run4`` is the same RTL with the scan swap moved out of the floorplan into
its own stage (``flow/scan_swap.py``), which ties each ``SI`` to the flop's
``D`` rather than its ``QN``::

    worst slack 49.9 ps, total negative slack 0.0 ps, hold at ss -58.1 ps
    slice registers: 2810, scripted sites: 2810, worst distance 0.000 um, limit 1.0 um

The extra pin on each ``D`` net cost about 9 ps, and the worst path moved
into the conversion array: lane 5's decode stage, from
``u_write_path.u_shuffle.lane_select[5].kind_held[1]`` to
``converter[5].u_lane.decode_shift[0]``, 22 cells and 760 ps against 811 ps
required. About 270 ps of it is spent decoding the registered kind before
the operand bits take part. The whole target, early sign-off included, took
10 minutes 20 seconds and ended in ``SIGNOFF PARTIAL``.

Timing
------

The worst path runs from the drain's queue pointers to the slot table's
drain offer. In run3 it starts at ``u_drain.tail[2]``, compares the pointers
for a full queue (XNOR2, OR3), forms ``drain_take`` (NAND3), fans out to the
16 candidates through two buffers, picks the oldest and muxes its descriptor
into ``u_write_path.u_slot_table.drain_offer_desc[23]``: 16 cells, 778 ps
against 839 ps required. The slice modules all have margin.

.. list-table:: Worst setup slack at SS by endpoint group
   :header-rows: 1

   * - endpoints
     - D pins (run4)
     - run1 (ps)
     - run3 (ps)
     - run4 (ps)
   * - slot table
     - 1,980
     - 56.2
     - 59.1
     - 54.1
   * - conversion array
     - 1,646
     - 70.7
     - 66.2
     - 49.9
   * - shuffle
     - 618
     - 125.4
     - 97.9
     - 133.4
   * - drain
     - 1,672
     - 151.5
     - 228.0
     - 174.4
   * - merge
     - 546
     - 404.4
     - 296.6
     - 369.8
   * - SRAM data and mask inputs
     - 1,024
     - 544.7
     - 544.7
     - 550.3
   * - register set
     - 382
     - 632.3
     - 608.7
     - 647.5

Hold at SS is -55.7 ps (-58.1 in run4) before any hold repair, on the AXI4-Lite inputs
(``axi_wdata[7]`` to ``u_regs.write_data[7]``). The input delay launches
with the early source latency of ``axi_clk`` (26 ps) and the register
captures with the late one (93 ps), so the whole range of the outside
divider appears as skew on one clock. Hold repair at FF belongs to the clock
tree stage.

No SLVT cell is used. Repair added 161 RVT cells in run4 (170 in run1), and
all other cells are LVT.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - HPWL (um)
     - cells placed
   * - place-bare
     - not reported
     - not reported
     - 248,596
     - 48,006
   * - place-slices
     - +43.0
     - 0
     - 293,040
     - 47,410
   * - run1
     - +56.2
     - 0
     - 301,597
     - 46,844
   * - run3
     - +59.1
     - 0
     - 304,448
     - 46,198
   * - run4
     - +49.9
     - 0
     - 296,374
     - 46,101

The two first runs had synthesis buffers and port buffers handled
differently, so their wire lengths are not a clean measure of what the
slice registers cost. Not checked here: global routing and its overflow at
the channel mouths, hold at FF, and the slow corner with extracted
parasitics.
