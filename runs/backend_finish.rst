Final views and a first sign-off of the layout checks
=====================================================

No routed database came out of the first routing runs (see
"First routing of the full block"), so ``flow/finish.tcl`` and ``flow/stream_gds.py``
were run on the clock stage's database in place of ``route.odb``, to prove
the scripts and the sign-off checks that need no routing. Everything below
is of that unrouted database.

Final views
-----------

The script wrote the database, the netlist and the DEF, and KLayout
streamed the GDS in 7 seconds with the platform's layer map, the LEFs given
by absolute path and the LVT, SLVT and RVT cell layouts::

    stream_gds: fakeregfile_128x64 has no layout and stays a black box
    stream_gds: wrote .../final.gds, 1852790 via shapes
    stream_gds: wrote .../layout.png, 800 x 574 px

The kit has no layout for the fakeregfile, so its eight instances stay
empty cells in the GDS, as the stock flow leaves them. Any other empty cell
stops the stream. With the SLVT cell layouts left out of the list, the
script stopped as it should::

    stream_gds: SDFHx1_ASAP7_75t_SL has no layout
    stream_gds: fakeregfile_128x64 has no layout and stays a black box

and exited with code 1. The DEF of the floorplan, which has no grid and so
no vias, stopped it too (``stream_gds: the layout has no vias``). The
picture shows M2 to M9, with the macros
outlined. On this database it shows the power grid and no signal wires.

Sign-off
--------

A scratch copy of the sign-off configuration, with its files pointed at
these views, was run from the repository's root with
``--only placement,macros,grid,antenna``::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 9 s
    FAIL  grid         6 of 7 items passed, 28 s
            fail pins: 21110 supply pins are on no net of their kind (global_connect ties cells that were added late): clkbuf_0_u_write_path.u_shuffle.lane_select[8].operand_clk/VDD, ...
    PASS  macros       7 of 7 items passed, 50 s

The cells that the clock stage adds (tree buffers, dummy loads, port and
repair buffers) had no supply connections, because only the routing stage
ran ``global_connect``. A second copy of the same database with the two
global connection rules and ``global_connect`` applied passed ``grid``
(7 of 7), and ``flow/clock.tcl`` now ends with them. The clock stage was not
run again after that change.

.. list-table::
   :header-rows: 1

   * - check
     - clock-stage database
     - with ``global_connect``
   * - placement
     - pass
     - not run
   * - macros
     - pass
     - not run
   * - grid
     - fail, 21,110 supply pins on no net
     - pass
   * - antenna
     - N/A, no rules in the kit
     - not run

Not run: timing, routing, DRC and LVS, which need a routed database, and
power and IR drop, which also need the bench's activity on the final
netlist.
