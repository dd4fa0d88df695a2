Hand-off views and their checks
===============================

``make handoff`` gathers the views that chip integration takes into
``build/genzano_lfc/handoff/``, checks the abstract against the GDS and the
timing models against the block, and writes ``SHA256SUMS`` last. It was run
on a copy of the development database, the final database of quick-route1,
whose router was stopped after its first pass (see "First whole sign-off
run"). It was not run on a release database. ``final.odb``, ``final.v``,
``final.def``, ``final.gds``, ``slices.tsv``, ``scan_chains.json`` and the
stage stamps were copied into a scratch build folder, and make ran there
with ``-o BUILD/final.odb``. The copied route stamp holds quick-route1's
``ROUTE_LAST_PASS=0``, so without ``-o`` make would have routed the block
again. Every run was held to four cores with ``taskset -c 0-3``.

.. list-table:: The hand-off folder
   :header-rows: 1
   :widths: 35 65

   * - file
     - made from
   * - ``genzano_lfc.gds``
     - ``final.gds``, streamed with fill by the finish stage
   * - ``genzano_lfc.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, cut back to the L with pin pockets
   * - ``genzano_lfc.v``
     - ``final.v``, the netlist that the sign-off reads
   * - ``genzano_lfc_logical.v``
     - the final database less its 308,050 taps and fillers (53,693 instances left)
   * - ``genzano_lfc_ss.spef``, ``_ff``, ``_tt``
     - one extraction with the kit's ``rcx_patterns.rules``
   * - ``genzano_lfc_ss.lib``, ``_ff``, ``_tt``
     - ``flow/timing_model.tcl``, one session for each corner
   * - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - ``constraints/``, as signed off

The sign-off extracts SS, FF and TT with the same rules file, and its three
SPEF files of quick-route1 are identical. Our extraction equals its
``SS.spef`` after the 11-line header, which differs only in its date, so
each corner's file is a copy of the one extraction under the corner's name.
The logical netlist is byte for byte the netlist that the sign-off's layout
export writes from the same database.

Abstract against the GDS
------------------------

``-bloat_occupied_layers`` obstructs the whole box on every layer in use,
so the earlier abstract covered each pin with an obstruction of its own
layer. A router at the top cannot reach such a pin, a known limit of that
option in OpenROAD (DRT-0073, no access point). ``flow/views.tcl`` now also cuts a pocket one
track wider than each pin out of that pin's layer. ``flow/check_abstract.py``
on the abstract of quick-route1's ``make views`` and on the new one, each
against the same GDS:

.. list-table::
   :header-rows: 1

   * - figure
     - earlier abstract
     - new abstract
   * - pin shapes under an obstruction of their own layer
     - 265 on M4, 360 on M5, 265 on M6, 140 on M7, 18 on M9
     - none
   * - obstruction rectangles (M1 to M3, M8, implants)
     - 2 a layer
     - 2 a layer
   * - obstruction rectangles on M4, M5, M6, M7, M9
     - 2 a layer
     - 516, 364, 514, 143, 23
   * - pins and shapes equal in LEF and GDS
     - 1,032 pins, 1,048 shapes
     - 1,032 pins, 1,048 shapes

The first run of ``make handoff`` stopped at the check::

    outline: 183.6 by 131.76 um, notch 73.44 by 58.32 um from (110.16, 73.44), on 15 obstruction layers
    pins: 1032 in the LEF, 1032 in the GDS, 1048 LEF shapes
    sides: notch horizontal 281, notch vertical 264, south 219, supply 2, west 266
    FAIL: GDS layer 31/0: 1 shapes in the notch
    check_abstract: 1 failures

The kit's KLayout technology turns on placement blockages in the DEF
reader, so ``flow/stream_gds.py`` writes the placement blockage of the notch
(from (108, 71.28) um to the north-east corner) as a box on layer 31/0,
which the kit's layer table does not define. In the chip GDS that box would
lie over the neighbour's register-file bank in every copy. The fix belongs
to the finish stage (``options.lefdef_config.produce_placement_blockages =
False`` in ``flow/stream_gds.py``) and was not made here. To run the rest of
the target, layer 31/0 was deleted from the scratch copy of ``final.gds``
with KLayout, and the later runs passed::

    check_abstract: LEF and GDS agree

The stream names each pin shape after its net and labels it with the pin's
name. The four AXI4-Lite response outputs (``axi_bresp``, ``axi_rresp``)
share one constant net, ``scan_out_0_constant``, so the check takes pin
names from the labels. The notch is 40.0% of the width and 44.3% of the
height, as the rows allow.

Liberty models against the block
--------------------------------

``flow/compare_model.tcl`` reads each corner's model and times the final
database at that corner with its SPEF and ``func.sdc``, as signed off. For
each sampled arc it takes the block's worst path from or to the port and
forms the figure that ``write_timing_model`` stores (data delay less
capture clock delay plus setup, clock delay less data delay plus hold, or
arrival at the port). The model's clock-to-output is read at the 5 fF load
of ``func.sdc``. The figures below are in ps, and each difference is the
block less the model:

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - edge
     - SS model
     - SS block
     - SS difference
     - FF difference
     - TT difference
   * - ``l1_data[0]``
     - setup
     - rise
     - -169.80
     - -176.92
     - -7.13
     - 1.30
     - -1.14
   * - ``l1_data[0]``
     - setup
     - fall
     - -167.04
     - -173.75
     - -6.72
     - 1.38
     - -0.99
   * - ``l1_data[255]``
     - setup
     - rise
     - -169.79
     - -176.66
     - -6.87
     - 1.46
     - -0.96
   * - ``l1_valid``
     - setup
     - rise
     - 26.18
     - 14.82
     - -11.36
     - -1.35
     - -4.39
   * - ``wr_data[0]``
     - clock to output
     - rise
     - 433.75
     - 470.01
     - 36.26
     - 16.91
     - 23.41
   * - ``wr_data[0]``
     - clock to output
     - fall
     - 429.67
     - 467.54
     - 37.87
     - 17.20
     - 24.00
   * - ``wr_data[511]``
     - clock to output
     - rise
     - 428.12
     - 464.66
     - 36.54
     - 16.86
     - 23.43
   * - ``wr_valid``
     - clock to output
     - rise
     - 444.93
     - 486.63
     - 41.70
     - 18.97
     - 27.17
   * - ``scan_in[0]``
     - hold
     - rise
     - 163.66
     - 209.89
     - 46.23
     - 21.49
     - 29.76
   * - ``scan_in[0]``
     - hold
     - fall
     - 197.10
     - 242.74
     - 45.64
     - 21.39
     - 29.52
   * - ``scan_in[15]``
     - hold
     - rise
     - 216.56
     - 264.47
     - 47.91
     - 22.21
     - 30.90

The log of each corner holds all 16 rows and the timer's report of each
rising path. The model leaves out by design what ``func.sdc`` adds around
the block: ``write_timing_model`` sets the derates aside, and
``flow/timing_model.tcl`` takes the BUFx4 drive off the clock ports. In the
block's own report the clock reaches the ``clk`` pin 31.6 ps late at SS
(27.5 ps early), and every cell and net carries 5% OCV. Both make hold and
clock-to-output larger in the block, and the later capture clock offsets
the OCV on setup. We did not break the differences down further. The
corners keep their order (clock to output 434, 321 and 257 ps at SS, TT and
FF), so a model of the wrong corner would stand out. Note that at the top
the derates of the chip apply to the model's clock-to-output arcs, which
are cell delays, but not to its setup and hold values, which are checks, so
the model's hold values are about 46 ps optimistic at SS and 22 ps at FF
against the block as signed off.

Bad inputs
----------

Each check was run once on inputs made bad in the scratch folder.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - check
     - bad input
     - what it printed
   * - ``flow/check_abstract.py``
     - ``wr_data[0]`` moved one M4 track north in the LEF
     - ``FAIL: wr_data[0]: LEF [('M4', '(109.86 116.304 110.16 116.328)')], GDS [('M4', '(109.86 116.256 110.16 116.28)')]``, exit 1
   * - ``flow/check_abstract.py``
     - an M3 obstruction over the notch
     - ``FAIL: M3: obstruction enters the notch near (110.16 73.44 183.6 131.76)``, exit 1
   * - ``flow/check_abstract.py``
     - a ``POLYGON`` statement in the obstructions
     - ``cannot read the inputs: ...unparsed.lef:8310: unexpected 'POLYGON 0 0 1 0 1 1 0 1 ;' in obstruction``, exit 1
   * - ``flow/check_abstract.py``
     - a GDS that does not exist
     - ``cannot read the inputs: ... Unable to open file``, exit 1
   * - ``flow/compare_model.tcl``
     - the SS model without the setup arc of ``l1_data[0]``
     - ``FAIL: the model has no setup_rising arc from clk on l1_data[0]``, exit 1
   * - ``flow/compare_model.tcl``
     - text added after a closing brace of the TT model
     - ``genzano_lfc_tt.lib:5001: unparsed line '} garbage'``, exit 1
   * - ``flow/compare_model.tcl``
     - the FF model cut in half
     - ``genzano_lfc_ff.lib:14846: unparsed line 'index_1("1.44000, ...``, exit 1
   * - ``flow/compare_model.tcl``
     - no model file
     - ``couldn't open ".../handoff/genzano_lfc_ss.lib"``, exit 1
   * - instance count in ``flow/views.tcl``
     - the tap cells kept in the logical netlist (a scratch copy of the script)
     - ``logical netlist: 57175 instances written for 53693 logical instances``, exit 1

Runs and what was not checked
-----------------------------

.. list-table::
   :header-rows: 1

   * - run
     - GDS
     - result
     - time
   * - 1
     - quick-route1's ``final.gds``
     - views and models built, stopped at ``check_abstract``
     - 5 min 34 s
   * - 2
     - the same without layer 31/0
     - passed, hand-off folder written
     - 3 min 19 s
   * - 3
     - the same, with the final scripts
     - passed, hand-off folder written
     - 6 min 52 s
   * - 4
     - unchanged inputs
     - nothing rebuilt
     - 4 s

A top-level router was not run against the pin pockets, since no design
here instantiates the block. The comparison holds the differences to no
bound, and only a missing or unreadable arc, or a path that is missing or
unconstrained, fails it. On an unchanged ``final.gds`` the target stops at
the abstract check until the stream leaves the placement blockage out.

rel4b
-----

``make handoff`` ran again in rel4b's build folder, straight after its
``make signoff`` (run record "Release build rel4"), so the views are those
that the sign-off read, from a routed database that is not signed off. No
file was copied and no target was skipped. The abstract check::

    outline: 183.6 by 131.76 um, notch 73.44 by 58.32 um from (110.16, 73.44), on 15 obstruction layers
    pins: 1032 in the LEF, 1032 in the GDS, 1064 LEF shapes
    sides: notch horizontal 281, notch vertical 264, south 219, supply 2, west 266
    check_abstract: LEF and GDS agree

The sampled arcs of the three timing models against the block's own timing
on the final database (ps, block less model, the range over the sampled
ports and both edges):

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - setup, ``l1_data[0]``, ``l1_data[255]``, ``l1_valid``
     - -12.9 to -3.1
     - -5.0 to +1.8
     - -1.6 to +3.6
   * - clock to output, ``wr_data[0]``, ``wr_data[511]``, ``wr_valid``
     - +38.4 to +42.5
     - +24.4 to +27.1
     - +17.4 to +18.6
   * - hold, ``scan_in[0]``, ``scan_in[15]``
     - +51.6 to +58.2
     - +33.7 to +37.9
     - +24.6 to +27.6

As on quick-route1, the models are optimistic on hold and on clock to
output, by more than there (48, 31 and 23 ps of hold then). The
integration notes give the margins that the top must add from these
figures.

rel5 (release 1.0)
------------------

``make handoff`` ran in rel5's build folder at 3f68c13, straight after its
``make signoff SIGNOFF_FLAGS=--record`` ended SIGNOFF PASS (run record
"Release build rel5"), so the views are those that the sign-off read, from
the signed-off database. No file was copied and no target was skipped. It
took about 4 minutes (the views and models had been built by ``make
signoff``) and ended with exit 0. The abstract check::

    outline: 183.6 by 131.76 um, notch 73.44 by 58.32 um from (110.16, 73.44), on 15 obstruction layers
    pins: 1032 in the LEF, 1032 in the GDS, 1064 LEF shapes
    sides: notch horizontal 281, notch vertical 264, south 219, supply 2, west 266
    check_abstract: LEF and GDS agree

The sampled arcs of the three timing models against the block's own timing
(ps, block less model, the range over the sampled ports and both edges)
have the same ranges as rel4b's to 0.1 ps; the absolute values moved by
0.02 ps at most:

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - setup, ``l1_data[0]``, ``l1_data[255]``, ``l1_valid``
     - -12.9 to -3.1
     - -5.0 to +1.8
     - -1.6 to +3.6
   * - clock to output, ``wr_data[0]``, ``wr_data[511]``, ``wr_valid``
     - +38.4 to +42.5
     - +24.4 to +27.1
     - +17.4 to +18.6
   * - hold, ``scan_in[0]``, ``scan_in[15]``
     - +51.6 to +58.2
     - +33.7 to +37.9
     - +24.6 to +27.6

The margins that the integration notes ask of the top (59, 38 and 28 ps of
hold at SS, TT and FF) therefore stand for release 1.0.

rel7 (release 1.1)
------------------

``make handoff`` on rel7's release 1.1 database (efdaee8) built the views
in 2 minutes 26 seconds and passed its checks::

    pins: 1032 in the LEF, 1032 in the GDS, 1064 LEF shapes
    sides: notch horizontal 281, notch vertical 264, south 219, supply 2, west 266
    check_abstract: LEF and GDS agree

The hand-off now holds one SPEF, ``genzano_lfc.spef``, equal to the
extraction in ``views/`` (one SHA-256). The three files of earlier
hand-offs were the same file under three corner names. ``make handoff
RELEASE=1.0`` then built release 1.0's views from rel7's release 1.0
database, and its checks passed too.

.. list-table:: Sampled arcs, release 1.1 (ps, block less model)
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - setup, ``l1_data[0]``, ``l1_data[255]``, ``l1_valid``
     - -13.4 to -3.7
     - -5.3 to +1.6
     - -1.7 to +3.5
   * - clock to output, ``wr_data[0]``, ``wr_data[511]``, ``wr_valid``
     - +39.1 to +43.2
     - +24.7 to +27.4
     - +17.6 to +18.8
   * - hold, ``scan_in[0]``, ``scan_in[15]``
     - +52.3 to +58.9
     - +34.0 to +38.2
     - +24.8 to +27.8

The ECO rerouted clock leaf nets next to its new cells, which moved the
mean clock arrival at the port registers by about 1 ps and the arcs by
up to 0.7 ps. The hold margin at TT therefore rises from 38 to 39 ps for
release 1.1, and 59 ps at SS and 28 ps at FF stand.

rel8 (models without driving cells)
-----------------------------------

``write_timing_model`` counts a port's driving cell into the port's arcs.
Up to rel7, ``flow/timing_model.tcl`` took the BUFx4 of ``func.sdc`` off
the clock ports only, so each setup and hold value on a data input held
the BUFx4's delay in its data arrival, and a top that times the model with
its own driver counts a driver twice: the hold values were optimistic by
the BUFx4's delay and the setup values pessimistic by it. From 0746f48 the
model's copy of ``func.sdc`` has no ``set_driving_cell`` at all, and the
session fails if any input of the block still has a transition.
``flow/compare_model.tcl`` still times the block with ``func.sdc`` as
signed off, and takes the block's data delay from the port, after the
driving cell.

rel8 (run record "Release build rel8") built both hand-offs at 0746f48:
``make handoff`` in 1 minute 19 seconds and ``make handoff RELEASE=1.0``
in 1 minute 20 seconds, each with the abstract check passing (1032 pins)
and the three comparisons written.

.. list-table:: Sampled arcs, release 1.1, rel8 (ps, block less model)
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - setup, ``l1_data[0]``, ``l1_data[255]``, ``l1_valid``
     - -8.7 to +2.5
     - -2.3 to +5.6
     - +0.3 to +6.5
   * - clock to output, ``wr_data[0]``, ``wr_data[511]``, ``wr_valid``
     - +39.1 to +43.2
     - +24.7 to +27.4
     - +17.6 to +18.8
   * - hold, ``scan_in[0]``, ``scan_in[15]``
     - +47.4 to +53.7
     - +30.8 to +34.8
     - +22.6 to +25.2

Release 1.0's models in rel8 read -8.2 to +3.0, -2.0 to +5.8 and +0.5 to
+6.6 on setup, +38.4 to +42.5, +24.4 to +27.1 and +17.4 to +18.6 on clock
to output, and +46.7 to +53.1, +30.5 to +34.5 and +22.4 to +25.0 on hold
(SS, TT, FF).

Against rel7, the clock-to-output arcs are unchanged, since no output had a
driving cell. The hold differences fell by 2 to 5 ps and the setup
differences rose by 2 to 6 ps, the direction that the BUFx4's delay,
which the model no longer counts, gives (its delay alone was not
measured). The hold margin that the top adds on paths into our
inputs becomes 54 ps at SS, 35 ps at TT and 26 ps at FF for release 1.1
(the largest differences rounded up). On setup the model of the L1 inputs
is now up to 2.5 ps optimistic at SS (5.6 ps at TT and 6.5 ps at FF), so
paths into ``l1_data`` need 3 ps of setup margin at SS at the top.

Bad inputs of the new check, each in a scratch copy of ``flow/`` and
``constraints/`` with a scratch build folder linking rel8's release 1.0
database and SPEF, at SS:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bad input
     - what it printed
   * - ``func.sdc`` without its ``set_driving_cell`` line
     - ``func.sdc has no set_driving_cell to leave out``, exit 1
   * - ``set_input_transition 20 [get_ports l1_valid]`` added to ``func.sdc``
     - ``the model's constraints still drive an input: 'set_input_transition'``, exit 1
   * - the same command built from a variable (``${drive_command}transition``), which the text check cannot see
     - ``input l1_valid is still driven (slew 20.000000 ps)``, then ``1 inputs of the model are still driven``, exit 1
