Release build rel9
==================

rel9 lays out release 1.1.1 from a fresh clone at the pinned 8 threads,
with the locked limits beside it read only. Release 1.1.1 is the first
layout of the RTL that carries the SLVERR responses, and it brings three
repairs that releases 1.0 and 1.1 lack:

* a sector that waits in the accept register while its slot's entry is
  written is dropped as a sector for an idle slot (run record "Stray sector
  at the edge of its slot's descriptor"),
* the notch's edges are rounded outward, so the notch is 45.9% of the
  height where it was 44.3%,
* the ``capture`` mode leaves ``scan_en`` free, so its tree is timed against
  the tester's edges.

The clone was made at 18cd96f, and ``make signoff SIGNOFF_FLAGS=--record``
started at once. During the clock stage it moved to 7dd74d4, which changes
only ``flow/check_floorplan.py``. Its one-sided notch check had left the
shares of its summary line undefined, so it crashed after printing PASS on
the placed database (found by running it there by hand). No stage reads
that script, and the run's own check used the mended one.

Notch
-----

The floorplan script used to round the notch's lower edge to the nearest
row, 72.47 um up to 73.44 um, which left the notch 58.32 um high, 44.26% of
131.76 um. Both notch edges are now rounded outward to the 0.432 um site
and 2.16 um row grid. The die stays 183.6 by 131.76 um, since it is sized
from the cell area and the stale bit adds one flop.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - releases 1.0 and 1.1
     - release 1.1.1
   * - notch inner corner
     - (110.16, 73.44)
     - (110.16, 71.28)
   * - notch
     - 73.44 by 58.32 um, 40.0% by 44.3%
     - 73.44 by 60.48 um, 40.0% by 45.9%
   * - core area of the L
     - 18,564 um2
     - 18,406 um2
   * - utilization after placement
     - 46.2%
     - 46.6%

The floorplan check (``flow/check_floorplan.py``) and the abstract check
(``flow/check_abstract.py``) now only ask for at least 40% of the width and
45% of the height, compared in whole per mille. The floorplan check was
seen to fail on a copy of rel9's placed database whose notch obstructions
start at 73.44 um::

    die 183.60 x 131.76 um, notch 40.0% x 44.3%, L core 18564 um2, utilization 46.2%, macros 8, ports 1032
      notch is 44.26% of the height, less than 45%
    FAIL: 283 floorplan targets missed

(the other 282 lines are the write pins, which stood on the old edge).

Scan enable in capture
----------------------

All three modes held ``scan_en`` by case analysis, so its input delays
timed nothing. ``capture.sdc`` now leaves it free, with the 40% budget
(2,000 ps outside the block) that every port has in that mode, so the
tree to every scan flop and clock gate is timed against the tester's
edges, and the shift paths are timed in that mode as well. The timed
endpoints went from 50,070 (release 1.0) to 57,635. The sign-off's
``capture`` figures are the same as ``shift``'s at every corner (worst hold
+3.9 ps at FF on a scan path, setup +811 ps at SS on ``rst_n``). A session
of our own on the final database, with ``capture.sdc`` and the extracted
SPEF, read the ``scan_en`` paths alone::

    SS  setup  u_write_path.u_shuffle.lane_select[13].u_operand_gate.u_icg/SE  slack 2265.72
    SS  hold   u_write_path.u_slot_table.entry[1].desc[46]$_DFF_P_/SE          slack   44.09
    FF  setup  u_write_path.u_shuffle.lane_select[13].u_operand_gate.u_icg/SE  slack 2523.30
    FF  hold   u_write_path.u_slot_table.entry[1].desc[46]$_DFF_P_/SE          slack   23.12

Results
-------

The first ``make signoff`` (at 7dd74d4, with the bench of that commit,
which does not yet race the stray sector) signed off, and the target
exited 0::

    SIGNOFF PASS genzano_lfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks passed: ``check_scan: PASS`` (16 chains of 461 to 462, 7,387
scan flops, one lockup latch), ``FOURSTATE PASS 152 clk and 76 axi_clk
edges``, the floorplan check with ``--routed`` (``notch 40.0% x 45.9%``,
utilization 51.5%, SLVT 173 of 55,136 cells) and the slice check (2,810
registers, worst 0.000 um). ``--record`` wrote the new figures to
``runs/signoff.csv``.

The clone then moved to 89bf039, which adds the stray-sector races to the
bench, shortens the comment of the empty pending list and changes only
documents and records besides, and ``make signoff
SIGNOFF_FLAGS=--record`` ran again (11 minutes). Every layout stage was up
to date by its stamps, so only the views' check, the sign-off and our own
checks ran. It gave the same verdict and the same own checks, the bench
and gate-level runs passed with the races (``errors`` on the synthesized
and the final netlist from four starting states each), and
``runs/signoff.csv`` came out equal byte for byte. Coverage was 100% of
lines and 99.6% of branches, and the mutants 29 of 30 and 19 of 20 in
control, with the two known survivors in the slot table's status gate
enable. The sector latency at the slot memory write port was 9 edges at
worst on RTL and on both netlists. ``signoff run --release`` on the same
database: SIGNOFF PASS, 29 passed, its record check passing on the 16 recorded figures.


The router took 14,696 markers after the first pass, against 13,692 for
releases 1.0 and 1.1::

    [INFO DRT-0199]   Number of violations = 14696.
    [INFO DRT-0199]   Number of violations = 1974.
    [INFO DRT-0199]   Number of violations = 1241.
    [INFO DRT-0199]   Number of violations = 60.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 07:13:10, elapsed time = 01:01:34, memory = 16537.97 (MB), peak = 19917.61 (MB)

The ECO stage added one hold buffer and routed 42 nets again (6 router
markers after the first scratch route, 0 after the second)::

    routed ss: setup 18.7 ps, TNS 0.0 ps, hold -4.0 ps
    routed ff: setup 243.2 ps, TNS 0.0 ps, hold 2.5 ps
    eco routed ss: setup 18.7 ps, TNS 0.0 ps, hold 12.8 ps
    eco routed ff: setup 243.2 ps, TNS 0.0 ps, hold 3.9 ps
    eco routed tt: setup 163.3 ps, TNS 0.0 ps, hold 10.5 ps
    eco routed clock pins: worst slew 45.5 ps at TT (limit 60.0 ps)

.. list-table:: Release 1.1 (rel8) and release 1.1.1 (rel9)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.1.1
   * - setup at SS, func
     - +11.8 ps
     - +18.7 ps
   * - hold at FF, every mode
     - +2.7 ps
     - +3.9 ps
   * - clock pin slew at TT
     - 42.87 ps
     - 45.52 ps
   * - port skew at SS (``clk``)
     - 38.16 ps
     - 39.66 ps
   * - IR drop, VDD and VSS
     - 1.31%, 1.53%
     - 1.37%, 1.52%
   * - power at the workload
     - 77.80 mW
     - 77.70 mW
   * - cells at the end, taps and fill excluded
     - 56,373
     - 55,136
   * - SLVT share
     - 0.4%
     - 0.3%
   * - wire length
     - 441,195 um
     - 435,174 um
   * - markers after the first pass
     - 13,692
     - 14,696

Hand-off
--------

``make handoff`` passed in 85 s. The abstract agrees with the GDS (1,032
pins, the notch 73.44 by 60.48 um from (110.16, 71.28)). Each corner's model
was compared with the block's own timing (block less model, ps):

.. list-table:: Models against the block
   :header-rows: 1
   :widths: 34 22 22 22

   * - arcs
     - SS
     - TT
     - FF
   * - setup, ``l1_data`` and ``l1_valid``
     - -3.6 to +2.1
     - +0.9 to +4.9
     - +2.5 to +5.8
   * - clock to output, ``wr_data`` and ``wr_valid``
     - +40.0 to +48.2
     - +25.6 to +31.2
     - +18.4 to +21.7
   * - hold, ``scan_in``
     - +45.3 to +46.4
     - +29.1 to +30.4
     - +21.1 to +22.2

The top therefore adds hold margins of 47, 31 and 23 ps at SS, TT and FF,
against 54, 35 and 26 ps for release 1.1.

Run times
---------

``make signoff`` took 1 hour 36 minutes on the wall from the fresh clone
to the last own check, by the dates of the stages' databases: synthesis
to global routing 15 minutes, detailed routing 62 minutes, the ECO and
final stage 8 minutes, views, sign-off and own checks 12 minutes. It did not run alone. The sign-off's function groups
ran twice beside it on another clone, with the bench builds of the new
test, so detailed routing missed the hour. Processor time of the whole
target was not measured.

Not run or not checked
----------------------

* Detailed routing ran beside the sign-off's function groups on another
  clone and beside bench builds, so its 1 h 2 min is not the time alone.
  The processor time of the whole target was not measured.
* The ``scan_en`` slacks in capture come from a session of our own with
  ``capture.sdc``, since the sign-off reports only the worst path of each
  mode. The sign-off's capture mode times the same paths.
* ``func`` still holds ``scan_en`` at 0, so its 445 ps budget in that mode
  is not timed. It never toggles in functional use.
* A flat timing of a top with the new views and a router at a top were not
  run.

