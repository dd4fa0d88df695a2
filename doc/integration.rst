Genzano-LFC integration notes
=============================

Genzano-LFC is taken by chip integration as a hard block, one in every
shader core and 128 in the chip. Its outline is an L, and the neighbouring
register-file bank of the same core fills the notch at its north-east
corner. The L1 port faces the data cache on the west edge, the write port
faces the bank on the notch's two inner edges, and the descriptor,
AXI4-Lite, clock, reset and scan pins are on the south edge. The block
relies on the core around it for a few things, which are collected here.

The figures in these notes come from rel9's build of release 1.1.1 (commit
89bf039, run record "Release build rel9"), which ended SIGNOFF PASS with an
empty pending list. Release 1.1.1 answers SLVERR to an access outside the
register map on bit 1 of ``axi_bresp`` and ``axi_rresp``, as release 1.1
did, and its notch is 2.16 um taller than that of releases 1.0 and 1.1, so
its abstract replaces theirs. The tables are generated from rel9's build
folder by ``flow/integration_figures.py`` and are collected in the last
section, Generated figures.


Outline and notch
-----------------

All coordinates are in um from the south-west corner of the bounding box.
The notch takes 40.0% of the width and 45.9% of the height, because its
edges are rounded outward to the 0.432 um site and 2.16 um row grid, so it
is never smaller than the 40% by 45% that the bank needs. Our rows keep 2.16 um from the edges of the L, the notch's inner edges
included, so the core is a smaller L with an inner corner of its own. The
table "Outline and notch" gives the bounding box, the notch and both Ls.

The abstract's ``SIZE`` is the bounding box, because the ASAP7 technology
LEF has no ``OVERLAP`` layer to describe another outline. Instead, the
obstruction of each layer is cut back to the L, so the notch is free in
the abstract, and each pin sits in a pocket one track wider than the pin,
cut from the obstruction of the pin's layer.


Pins
----

Every signal pin is on an edge of the L, 0.3 um deep and on a routing track
of its layer. Pins are 24 nm wide on M4 and M5 and 32 nm wide on M6 and M7.
The vertical edges alternate M4 and M6 from pin to pin, the notch's
horizontal edge alternates M5 and M7, and the south edge uses M5 only.

.. list-table:: Pin order along each edge
   :header-rows: 1
   :widths: 26 74

   * - edge
     - ports, in order of rising coordinate
   * - west
     - ``l1_valid``, ``l1_ready``, ``l1_slot``, ``l1_sector``, then
       ``l1_data`` over the rest of the edge
   * - south, west of the notch
     - descriptors, ``clk`` and ``rst_n``, then the AXI4-Lite port with
       ``axi_clk`` and ``axi_rst_n`` at its west end
   * - south, under the notch
     - ``scan_en``, ``scan_in``, ``scan_out``
   * - notch, vertical edge
     - even thread pairs 6, 4, 2 and 0, each as its 64 data bits followed
       by its two lane mask bits
   * - notch, horizontal edge
     - ``wr_valid``, ``wr_ready``, ``wr_bank`` and ``wr_index`` at the
       inner corner, then odd thread pairs 1, 3, 5 and 7

Thread pair p carries ``wr_data[64p+63:64p]`` and
``wr_lane_mask[2p+1:2p]``. For example, pair 6 (``wr_data[447:384]`` and
``wr_lane_mask[13:12]``) is the first group above the inner corner on the
vertical edge. The tables "Pins by side" and "Pins by interface" give the
first and last position of each bus and its pitch, and the position of
each single pin.


Clocks
------

``clk`` comes straight from the core's clock tree. ``axi_clk`` is ``clk``
divided by two in a flip-flop outside the block, so its rising edges line
up with every other ``clk`` edge. Our SDC assumes that this divider is an
LVT flip-flop (``DFFHQNx1_ASAP7_75t_L``) clocked from the same ``clk`` as
our pin, with 5 to 40 ps of clock slew and 0.7 to 5.8 fF of load, and it
gives ``axi_clk`` a source latency equal to that flip-flop's
clock-to-output. The plan gives the range at each corner (Genzano-LFC plan,
section Clocks).

.. list-table:: Source latency of ``axi_clk`` that the SDC assumes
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

The functional SDC uses the FF early figure and the SS late figure at all
corners, which only adds pessimism. Hold from ``clk`` to ``axi_clk`` and
setup from ``axi_clk`` to ``clk`` depend on this range. A different divider
cell, or a route from the divider to our ``axi_clk`` pin that adds more
than a few picoseconds, means that the range in our SDC must be changed and
the block signed off again. The divider must keep running while either
reset is asserted, because the block's flip-flops all reset
synchronously.

The table "Clock arrival at the port registers" gives, for each clock and
corner, the mean arrival at our port registers counted from the clock pin,
and how far the farthest port register is from that mean. In ``func`` the
``axi_clk`` figures include the middle of the source latency range (59.5
ps), while in ``shift`` and ``capture`` the tester's clock arrives without
it. The two trees are not balanced against each other at the pins, since
the crossings between them are timed inside the block. The chip's clock
tree should take each of our clock pins as a sink whose registers clock
later by that mean arrival, so that our port registers clock together with
the registers on the other side of each port. The port budgets below assume
this.


Port budgets
------------

The SDC gives each port its budget outside the block as an input or output
delay. Each budget applies to all signals of its interface, in both
directions, and counts from the mean clock arrival at our port registers,
not from the clock pin. Outputs are driven straight from flip-flops, and
inputs go straight to flip-flops through at most their load enable, so the
inside keeps only the wire and the register's timing (Genzano-LFC
plan, section Port budgets). The exception is bit 1 of ``axi_bresp`` and of
``axi_rresp``, which is driven through a
short decode of a held address and its valid flop (the interface, section
Register set). Bit 0 of both is tied to 0.

.. list-table:: Input and output delays
   :header-rows: 1
   :widths: 34 14 26 26

   * - ports
     - clock
     - ``func``
     - ``shift`` and ``capture``
   * - ``l1_*``
     - ``clk``
     - 355 ps
     - 2,000 ps (40% of 5 ns)
   * - ``desc_*``
     - ``clk``
     - 445 ps
     - 2,000 ps
   * - ``wr_*``
     - ``clk``
     - 355 ps
     - 2,000 ps
   * - ``axi_*``
     - ``axi_clk``
     - 889 ps (50% of 1,778 ps)
     - 2,000 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 445 ps
     - 2,000 ps
   * - ``rst_n``, ``axi_rst_n``
     - none
     - at most 889 ps from the pin to its synchronizer
     - the same

The minimum delay is 0 for all clocked ports in all modes. The reset
pins have no clock, so the SDC bounds only their wire to the synchronizer
and checks no hold there.


Scan test
---------

The block has full scan in 16 chains, balanced to within one flip-flop
(461 to 462). Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and each ``scan_out`` is driven through a buffer from the
last flip-flop of its chain. The macros are not on the chains. One lockup
latch sits where a chain passes from one clock to the other. ``scan_en``
drives the test enable of each clock gate and the scan enable of each
flip-flop, so all gates are open while the chains shift. In functional use
``scan_en`` must be held at 0, which the functional SDC assumes by case
analysis, so its 445 ps budget in ``func`` is not timed. The ``shift`` SDC
holds it at 1. The ``capture`` SDC leaves it free, so its tree to every scan
flop and clock gate is timed there against the tester's edges with its
2,000 ps budget, and the shift paths are timed in that mode too. The tester
holds both resets steady in shift and capture.

In shift ``scan_en`` is 1, and the tester drives ``clk`` and ``axi_clk`` at
200 MHz, with ``axi_clk`` bypassing the divider. The lockup latch covers
the skew between the tester's clocks. A load or unload of 462 flip-flops
takes 2.31 us.

In capture ``scan_en`` is 0 and the tester again drives both clocks at 200
MHz, with ``axi_clk`` bypassing the divider. The paths between the two
clocks are then live, and ``axi_clk`` arrives without the divider's delay
that the functional SDC counts on for hold from ``axi_clk`` to ``clk``. The
``capture`` mode times that case at all three corners, with both clocks
rising together and no source latency on ``axi_clk``.

rel9 passed hold in the ``capture`` mode at every corner: +3.9 ps at FF,
+10.5 ps at TT and +12.7 ps at SS, with setup at +811 ps or more (table
"Worst slack by mode and corner"). The paths from ``scan_en`` alone, read in
a session of our own on rel9's final database with ``capture.sdc``, have
+23.1 ps of hold at FF and +2,266 ps of setup at SS. The ECO stage repairs capture-mode hold
on the routed block, which the earlier builds lacked (quick-route1 missed
it by 2.4 ps at FF). A capture cycle may therefore pulse both ``clk`` and
``axi_clk``, rising together, on a block that has passed this check. The
rule holds for each database that passes it at sign-off; a later database
that missed it would bring back the rule of one clock per capture cycle.
The crossing paths are tested either way.


Power
-----

VDD and VSS each come in on vertical M9 stripes of the block's power mesh,
which are its only supply pins and cover the whole L. The stripes east of
the notch's inner corner stop just below the notch. The chip's grid must
land on all stripes of both nets, because the sign-off feeds the block at
all of them. The table "Supply pins" gives their count, width, pitch and
positions in rel9: 17 stripes of each net, 1.6 um wide, at a pitch of
10.8 um.

The table "Power at the RGBA8 workload" gives the power of the bench's
sustained RGBA8 run at TT. rel9's sign-off reported 77.7 mW, of which
the eight macros take 49.6 mW at the 6.2 mW each that their Liberty gives
and the cells 28.1 mW. That is about 111 mA per rail at 0.7 V, and about
10 W for the 128 copies. The macro has only a typical view, so the power and the IR drop
are estimates.

Static IR drop is judged at TT, where the 3% limit is 21 mV on each rail.
The drop inside the block, from its M9 pins down to the cell rails, and
the drop of the chip's grid above those pins add up, so the limit is shared
between the two levels. The block takes 14 mV of each rail and the chip's
grid 7 mV (Genzano-LFC plan, section IR drop). rel9's sign-off, fed at
all 17 M9 stripes of each net, read 9.6 mV (1.37%) on VDD and 10.7 mV
(1.52%) on VSS at 77.7 mW (table "Static IR drop per rail"). The chip's
share stays 7 mV per rail, measured at our M9 pins, whatever margin the
block leaves under its 14 mV.


Routing over the block
----------------------

The block uses M1 to M7 for signals and M8 and M9 for its power mesh. The
abstract obstructs all of these layers over the whole L, except the
pin pockets, so the chip must not route or place anything over the block up
to M9. Its only connections to the block are at the signal pins on the
edges and on the M9 supply stripes.

The notch is free for the neighbour on all layers. Nothing of ours lies in
it, neither cells nor wires nor fill, and the write-port pins sit on its
inner edges, so the bank reaches them from inside the notch.


Issue stage
-----------

The issue stage owns the slots. Its duties are these.

* It allocates a slot to each load and sends the load's descriptor before
  any of its sectors. A sector may follow the descriptor's handshake by one
  cycle.
* It has the L1 return exactly the load's expected sectors, the sectors that
  hold at least one active thread, and none for a zero lane mask.
* It counts the writes of each load. A load makes one write for each
  destination register whose select is not 7 and each half of the warp with
  an active thread, and at least one write in all. The handshake of the last
  write frees the slot, and a new descriptor for that slot may follow it by
  one cycle.
* It reserves every destination register of the load until the load's last
  write. That includes ``desc_dest`` itself even when its select is 7,
  because a load that would make no write sends its single empty write to
  ``desc_dest``. Register numbers wrap modulo 256 within the warp.
* Its scoreboard may count on the write latency given in the plan, section
  Pipeline, when it wakes dependent instructions.

The exact fields, distances and outcomes are in the interface document
(Genzano-LFC interface, sections Register writes and Requests that meet).


Reset sequencing
----------------

Each reset pin is asynchronous at the pin and goes through a two-flop
synchronizer in its own domain, ``rst_n`` on ``clk`` and ``axi_rst_n`` on
``axi_clk``. The synchronizer asserts and releases its reset on that
clock. All flip-flops reset synchronously, and each clock gate opens while
its domain's synchronized reset is asserted, which is why a reset
needs its clock running.

``rst_n`` and ``axi_rst_n`` can be asserted together or alone, in any order.
Each pin must stay low for at least three rising edges of its own clock with
that clock running. At power-up both are asserted while both clocks run,
and they may be released in either order.

``rst_n`` alone loses every load in flight and frees every slot. The issue
stage must treat those loads as lost. Sectors that the L1 still returns for
them are dropped and counted as sectors for an idle slot, but only as long as
the slot has not been given to a new load. So the L1's return path should be
reset with ``rst_n``, or the issue stage must wait until the L1 has no
returns outstanding before it allocates slots again.

``axi_rst_n`` alone returns the format enables to their reset values, and
software must write them again if it had changed them. The ``clk`` domain
carries on throughout.

The cycles at the ports are given in the interface document (Genzano-LFC
interface, section Resets).


Register-file bank in the notch
-------------------------------

The neighbouring register-file bank fills the notch at the north-east
corner, and our write port pins sit on the notch's two inner edges. Even
thread pairs are on the vertical edge and odd pairs on the horizontal edge,
where the control pins also are, with ``wr_ready`` at the inner corner. The
bank's write inputs should face these pins in the same order, so that the
wires across the gap stay short. The bank gets the outside share of the
write port budget (section Port budgets above).

In our database the die is the bounding box rather than the L, so the
notch is cut from our rows and blocked on every layer, and nothing of ours
is placed or routed there. Our power grid stops at the notch.


Hand-off views
--------------

``make handoff`` gathers the views into ``build/genzano_lfc/handoff/``. It checks the abstract
against the GDS and the timing models against the block, and it writes
``SHA256SUMS`` last, so a folder without that file is not finished.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents
   * - ``genzano_lfc.gds``
     - the layout with fill
   * - ``genzano_lfc.lef``
     - abstract with the L outline and pin pockets
   * - ``genzano_lfc.v``
     - final netlist, as signed off, with taps and fill
   * - ``genzano_lfc_logical.v``
     - final netlist without the cells that have no signal pin
   * - ``genzano_lfc.spef``
     - parasitics of the one extraction, for every corner: ASAP7 has one
       set of extraction rules, so the corners differ by library only
   * - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - constraints of each mode, as signed off
   * - ``genzano_lfc_ss.lib``, ``_tt``, ``_ff``
     - timing models at SS, TT and FF

The timing models leave out two things that the SDC puts around the block.
They have no OCV derates, and they have no driving cell on any input, so
that the top's own drivers are counted once. At the top the chip's derates
apply to the models' clock-to-output arcs, which are cell delays, but not
to their setup and hold values, which are checks. Against rel9's own
timing, the models' hold values on ``scan_in`` are 45 to 47 ps optimistic
at SS, 29 to 31 ps at TT and 21 to 23 ps at FF (run record "Release build
rel9", section Hand-off). When the top is timed with the models, it must
add a hold margin on all paths into our inputs of 47 ps at SS, 31 ps at TT
and 23 ps at FF, the largest differences on the sampled arcs rounded up.
The models' clock-to-output is 40 to 49 ps short at SS (26 to 32 ps at TT,
18 to 22 ps at FF), so paths from our outputs need that much setup margin,
less what the top's late derate adds to those arcs. The models' setup
values on the L1 inputs are within 6 ps of the block's. On ``l1_data`` they
are up to 2.2 ps optimistic at SS, so paths into it need 3 ps of setup
margin at the top.

The block's own worst hold slack is +3.9 ps at FF, after the 8 ps of hold
uncertainty in ``func.sdc``. A flat timing of the top with our netlist and
SPEF has not been run here, and may read hold inside the block a few ps
worse than the block alone.

The hand-off was run on rel9's database. A router at the top
has not been run against the pin pockets, since nothing here instantiates
the block.


Generated figures
-----------------

The tables of this section are made by ``flow/integration_figures.py``
from a build folder and the sign-off report in it, and are not edited by
hand. To make them again for another build::

    python3 flow/integration_figures.py BUILD RUN -o doc/integration_figures.rst

For release 1.1.1 these were made with ``build/genzano_lfc rel9``.

The script stops with a message naming the missing file, section or figure,
and leaves the old tables in place, when its inputs are incomplete.

.. include:: integration_figures.rst
