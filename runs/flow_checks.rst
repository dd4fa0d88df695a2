Flow checks on bad inputs
=========================

Every check that the flow makes was run once on an input made bad on
purpose, to see it fail. The bad inputs were scratch copies in the build
folder: a copy of ``constraints/`` and ``flow/`` for the SDC and settings
cases, and databases of the first runs edited with OpenDB. None of them is
kept. The same checks pass on the real runs (see First placed timing).

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - check
     - bad input
     - what it printed
   * - SDC warnings are fatal (``flow/floorplan.tcl``)
     - ``desc_ready`` renamed to ``desc_ack`` in one ``set_output_delay``
     - ``[WARNING STA-0366] port 'desc_ack' not found.`` then
       ``func.sdc: 1 warnings or errors while reading constraints``, exit 1
   * - unconstrained endpoints (``check_setup``)
     - both output delays of ``l1_ready`` deleted
     - ``There is 1 output port missing set_output_delay.``,
       ``unconstrained endpoint l1_ready``, exit 1
   * - illegal macro or placement (``check_placement``)
     - bank 2 moved 4 um east of bank 0's origin, over bank 0 and its channel
     - ``[WARNING DPL-0005] Overlap check failed (68).`` with the overlapping
       cells listed, exit 1
   * - unconnected supply (``check_power_grid``)
     - the VDD straps over bank 0 deleted (228 shapes)
     - ``[WARNING PSM-0039] Unconnected instance u_slot_ram.bank\[0\].u_ram/VDD``
       and ``[ERROR PSM-0069] Check connectivity failed on VDD.``, exit 1
   * - slice sites (``flow/check_slices.py``)
     - one register (``converter[0].u_lane.align_round``) moved 5.4 um east
     - ``5.400 um from (47.682, 92.070)`` and
       ``FAIL: 1 slice registers off their sites``, exit 1
   * - macro orientation and channel (``flow/check_floorplan.py``)
     - bank 0 turned from MY to R0, so its pins face the core edge
     - ``pin channel 46.38 um, expected 5.5 to 13.0 um`` for bank 0, and
       4.02 um for bank 2, exit 1
   * - pin sides (``flow/check_floorplan.py``)
     - ``l1_data[0]`` moved to the south edge on M5
     - ``l1_data[0] is not on the west edge``, exit 1
   * - keep-out (``flow/check_floorplan.py``)
     - one inverter placed at (150, 110) um, inside the notch
     - ``1 instances in the notch``, exit 1
   * - routing layers (``flow/check_floorplan.py``)
     - ``desc_valid``'s pin moved to M8
     - ``desc_valid on M8, above the signal layers``, exit 1
   * - utilization (``flow/check_floorplan.py``)
     - the flow's setting changed from 0.46 to 0.30, against the same database
     - ``utilization of the L 46.1%, outside 28% to 40%``, exit 1

An SDC with a bus name that matches nothing (``l1_slots[*]`` for
``l1_slot[*]``) also stopped the floorplan, but with OpenSTA's own error
(``Error: func.sdc, 41 stoi``) rather than a warning.

Two checks were added to ``flow/check_floorplan.py`` for the routing stages.
They, and its check for signal wires above M7, were tried the same way on
scratch copies of the clock stage's database:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - check
     - bad input
     - what it printed
   * - SLVT share (``flow/check_floorplan.py``)
     - 16,000 LVT cells swapped to their SLVT twins with OpenDB
     - ``SLVT share 30.1% of 53669 cells, above 28%``, exit 1
   * - every signal net routed (``flow/check_floorplan.py --routed``)
     - the clock stage's database, which has no wires yet
     - ``53943 signal nets without wires``, exit 1
   * - signal wires above M7 (``flow/check_floorplan.py``)
     - a 10 um wire on M8 added to ``desc_valid`` with OpenDB
     - ``signal net desc_valid routed on M8``, exit 1

On the unchanged clock-stage database the SLVT line read ``SLVT 152 of
53669 logic cells (0.3%)`` and the check passed without ``--routed``.

The ECO stage's check of the router's markers after the scratch routes
(``read_check_report`` and ``read_markers_file`` in ``flow/eco_route.tcl``)
reads two files that it must not misread: the router's report of each check
window and the markers file that the check session writes. Each reader was
run in OpenROAD on a real file and on copies made bad by hand. The real
report was window 4 of the first check on rel4b's ECO database (76 markers);
the real markers file was that check's (18 markers). Both read whole.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - check
     - bad input
     - what it printed
   * - report present (``read_check_report``)
     - no report at the path
     - ``eco check: the router wrote no report .../missing.rpt``
   * - every marker whole (``read_check_report``)
     - the first marker's ``srcs:`` line deleted
     - ``eco check: box without its marker or sources in .../no_srcs.rpt``
   * - no line unread (``read_check_report``)
     - a line ``total 3`` added at the end
     - ``eco check: unread line in .../extra_line.rpt: total 3``
   * - every source read (``read_check_report``)
     - ``net:net4928`` written as ``net net4928``
     - ``eco check: unread source 'net' in .../bad_source.rpt``
   * - report whole (``read_check_report``)
     - the last line (the last marker's box) cut off
     - ``eco check: 76 markers in .../cut.rpt, 75 read whole``
   * - markers file present (``read_markers_file``)
     - no file at the path
     - ``eco check: no markers file .../m_missing.txt from the check session``
   * - markers file whole (``read_markers_file``)
     - the last line (``end 2 8 0``) left out; and one marker of two left out
       with the last line kept
     - ``eco check: markers file .../m_noend.txt is not whole`` and the same
       for ``m_short.txt``
   * - every marker line read (``read_markers_file``)
     - a marker with one source and a box of two numbers
     - ``eco check: unread line in .../m_badline.txt: ...``

Each failure is a Tcl error, which stops the ECO stage.
