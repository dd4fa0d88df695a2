Release build rel8
==================

rel8 builds releases 1.0 and 1.1 with one ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone, alone on a 15-core machine at
the pinned 8 threads, then ``make handoff`` and ``make handoff
RELEASE=1.0``. The locked limits were beside the clone, read only, so the
lock check ran in the main run.

The clone was made at e6f0f53. Forty-three seconds after ``make signoff``
started, while synthesis ran, it moved to 0746f48, which changes only
``flow/timing_model.tcl`` (the timing models are written without any
driving cell) and a comment in ``flow/compare_model.tcl``. Neither file is
read before release 1.0's views, which started an hour and 21 minutes
later, so every file of the run comes from 0746f48's inputs. make read the
Makefile at e6f0f53, and the Makefile and its included rules are the same
at both commits.

Results
-------

Both levels signed off, and the target exited 0::

    SIGNOFF PASS genzano_lfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS genzano_lfc_slverr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Our own checks passed on both databases (``check_scan: PASS``, ``FOURSTATE
PASS`` with 70 and with 152 ``clk`` edges, the floorplan check with
``--routed``, and the slice check: 2,810 registers, worst 0.000 um). The
run's ``--record`` wrote ``runs/signoff.csv``, and the file came out equal
to the committed one byte for byte, for both configurations. ``signoff run
signoff/genzano_lfc_slverr.toml --release`` on the same database then gave
``SIGNOFF PASS genzano_lfc_slverr: 30 passed; not applicable: antenna,
rebuilt, levels, faults``, its record check passing on the 16 recorded
figures.

The router gave the same markers after every pass as rel3, rel4, rel5 and
rel7::

    [INFO DRT-0199]   Number of violations = 13692.
    [INFO DRT-0199]   Number of violations = 1843.
    [INFO DRT-0199]   Number of violations = 1291.
    [INFO DRT-0199]   Number of violations = 81.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:07:07, elapsed time = 00:50:00, memory = 17231.29 (MB), peak = 19993.99 (MB)

Release 1.0's ECO stage gave rel7's lines (one cell added, 157 nets routed
again, 18 router markers, then 0). The ECO ``slverr`` gave rel7's figures
too: the ``frozen`` check read 44 cells added, 0 removed, 0 resized, 0
moved and 517 nets rerouted, and its last lines were::

    eco done ss: setup 11.8 ps, TNS 0.0 ps, hold 19.5 ps
    eco done ff: setup 239.7 ps, TNS 0.0 ps, hold 2.7 ps
    eco done tt: setup 170.3 ps, TNS 0.0 ps, hold 11.3 ps
    eco done: 0 slew, 0 capacitance violations

The integration notes' generated tables, made again from rel8 by
``flow/integration_figures.py``, differ from rel7's in the run's name only,
and the picture made by ``make picture-slverr`` equals rel7's byte for
byte.

Hand-off
--------

``make handoff`` (1 min 19 s) and ``make handoff RELEASE=1.0`` (1 min 20
s) both passed: the abstract agrees with the GDS, and each corner's model
was compared with the block's own timing. The models are the first written
without a driving cell on the data inputs; their comparison is in run
record "Hand-off views and their checks", section rel8.

Run times
---------

Alone on the machine, ``make signoff SIGNOFF_FLAGS=--record`` took 1 hour
52 minutes 34 seconds on the wall and 11 hours 8 minutes of processor time
(user and system, 40,050 s), with a peak of 20.5 GB. By the start times of
the stages: synthesis to global routing 17 minutes, detailed routing 50
minutes (6 hours 7 minutes of processor time), release 1.0's ECO and final
stage 14 minutes, release 1.0's views, sign-off and own checks 10 minutes,
the ECO ``slverr`` and its final stage 11 minutes, and its views, sign-off
and own checks 10 minutes. A CI run of 0746f48 ran beside it from its
first minute, for 8 minutes. rel7's ``make final`` took 3 hours 28 minutes beside other work,
with detailed routing at 2 hours 16 minutes (16 hours 17 minutes of
processor time) for the same markers.
