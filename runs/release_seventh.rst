Release build rel7
==================

rel7 builds releases 1.0 and 1.1 from a fresh clone. The clone of c00dfd1
ran ``make final`` on 8 threads with an empty build folder, which builds
release 1.0's final database. It then moved to efdaee8, the release 1.1
commit, for ``make signoff SIGNOFF_FLAGS=--record`` and ``make handoff``.
No input of a stage up to release 1.0's final database differs between
the two commits. They differ in the ECO's patches and scripts, its
sign-off configuration, the hand-off rules and the model comparison's SPEF
name, the make rules of ``signoff``, ``ci`` and ``clean``, the CI script,
the integration tables' script and documents. So make ran release
1.0's sign-off on the database already built, then the ECO and its
sign-off. rel7 is therefore not one ``make signoff`` from a clean checkout
of efdaee8, but every file it built comes from inputs equal to efdaee8's.

Release 1.0 again
-----------------

The router gave the same markers after every pass as rel3, rel4 and rel5::

    [INFO DRT-0199]   Number of violations = 13692.
    [INFO DRT-0199]   Number of violations = 1843.
    [INFO DRT-0199]   Number of violations = 1291.
    [INFO DRT-0199]   Number of violations = 81.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 16:17:01, elapsed time = 02:16:29, memory = 17395.57 (MB), peak = 20262.95 (MB)

Release 1.0's ECO stage gave rel5's lines too (setup at SS -5.7 ps on the
routed database, the clock net ``clkbuf_4_7__f_clk_regs`` sized up twice
and split, 157 nets routed again, 18 router markers, 0 after the second
round). Its sign-off::

    SIGNOFF PASS genzano_lfc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` was not applicable because the clone had no copy of the locked
limits beside it when the run started. ``signoff run --only lock`` with
the copy in place passed (2 of 2 items). The run's ``--record`` wrote
``runs/signoff.csv`` with release 1.0's 14 figures, and the file came out
equal to rel5's byte for byte. Our own checks passed (``check_scan:
PASS``, ``FOURSTATE PASS``, the floorplan check with ``--routed`` and the
slice check).

Run times
---------

``make final`` took 3 hours 28 minutes on the wall and 20 hours 12 minutes
of processor time (user and system, 72,749 s), with a peak of 20.7 GB:
synthesis to global routing 37 minutes, detailed routing 2 hours 17
minutes (16 hours 17 minutes of processor time), release 1.0's ECO 30
minutes and the final stage 2 minutes. Other work ran beside it all along:
a CI run of the same code, two trials of the ECO on 4 threads, a sign-off
run of the first trial, and bench and mutant runs. rel5's detailed route,
beside a second route, took 3 hours 1 minute (19 hours 59 minutes of
processor time) for the same markers, so the wall time follows the
machine's load much more than the design.

``make signoff SIGNOFF_FLAGS=--record`` at efdaee8 then took 1 hour 16
minutes (8 hours 25 minutes of processor time), release 1.0's sign-off
and own checks first, then the ECO (26 minutes), its final stage, views and
sign-off, and our own checks on its database. Both levels ended SIGNOFF
PASS and the target exited 0. ``make handoff`` took 2 minutes 26 seconds
more. The ECO is in run record "ECO slverr" and the hand-off in "Hand-off
views and their checks", section rel7.
