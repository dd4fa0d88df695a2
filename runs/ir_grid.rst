Grid redesign for static IR drop
================================

quick-route1 read 9.35% on VDD and 8.98% on VSS against the 3% limit (21 mV
at TT, 0.7 V), worst by ``sram_clock_buffer_4`` at the even macro group. That
run took 97.0 mW, because the limits then added 2.5 mW per macro on top of
the 6.2 mW that the macro's Liberty gives. The limits now add nothing, so the
drop is judged at the 77.0 mW of the same power run (cells 27.5 mW, macros
49.6 mW).

The sign-off's IR check needs a routed database, so the grid was designed
with ``flow/ir_estimate.tcl``: OpenROAD's own solver on the clock-tree
database of the release build, fed at the M9 pins as sign-off feeds it, with
the per-instance power of quick-route1's power run and sheet resistances from
the platform's RC file. On the old grid it read 51.1 mV on VDD (7.30%), where
quick-route1's 9.35% scaled to 77 mW gives 7.42%, so it tracks the sign-off
figure closely.

Where the drop was
------------------

Shorting the layers from the top down, one group at a time, takes the VDD
drop apart. Each row gives the worst drop with every layer above it shorted.

.. list-table:: Old grid, VDD, 77 mW
   :header-rows: 1

   * - layers shorted
     - worst drop (mV)
   * - none
     - 51.1
   * - M9, V8, M8
     - 50.6
   * - and V7, M7, V6
     - 33.1
   * - and M6, V5
     - 15.1
   * - and M5, V4
     - 7.2

The mesh itself costs nothing. A third of the drop is in the M7 stacks,
which stood only where a 21.6 um M7 column met a 21.6 um M8 row, so each
carried up to 9 mA next to the macros. Another third is M6 and M5 spreading
that current over a 21.6 um square, and only 7 mV is below M5.

Variants
--------

Each variant is pdn.tcl with other pitches, run on the same placed database.

.. list-table:: Worst drop in mV (VDD / VSS), 77 mW
   :header-rows: 1

   * - mesh (M7 stacks, M8, M9)
     - M5 pitch
     - M6 pitch
     - drop
   * - 21.6
     - 5.4
     - 5.4
     - 51.1 / 50.5
   * - 21.6
     - 5.4
     - 2.7
     - 27.8 / 30.5
   * - 21.6
     - 2.7
     - 2.7
     - 22.2 / 23.4
   * - 10.8
     - 5.4
     - 5.4
     - 16.2 / 17.6
   * - 10.8
     - 5.4
     - 5.4, M6 0.576 wide
     - 9.5 / 15.8
   * - 10.8
     - 5.4
     - 2.7
     - 9.95 / 12.5
   * - 10.8
     - 2.7
     - 2.7
     - 5.8 / 6.5

We took the 10.8 um mesh with M6 at 2.7 um (1.4% and 1.8%). Halving the
M5 pitch as well would reach 0.9%, but every M5 strap brings a via stack
down to each rail, and those stacks sit on the M3 and M4 tracks where the
detailed router already struggles for pin access. The M7 pieces now reach
half an M6 pitch past their M8 strap. Cutting them from 5.4 um of reach to
1.35 um changed nothing in the drop and frees M7 tracks.

The worst point of the new grid is at ``sram_clock_buffer_6`` (VSS, 88.3,
126.9), in the band between the top M8 strap and the core's north edge, and
at ``sram_clock_buffer_5`` for VDD. The routing room that the grid leaves
is judged at global route in the placement record.

Not checked here: these are estimates. The sign-off run on the routed block
is the figure that counts, and it is recorded in the run table.
