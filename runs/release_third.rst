Release build rel3
==================

rel3 is ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads in a fresh
clone with an empty build folder. It started at 61577ad, which carries the
two fixes for rel2's misses: the scan enable tile buffers are named apart
from their nets, and the port registers that the tree clocks early get a
buffer on their leaf net. The clone then moved forward twice while the run
went on, each time before make reached the stage that changed:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - stages run with it
   * - 61577ad
     - the release commit as started
     - synthesis to the clock stage (19 minutes)
   * - 69923dd
     - a second hold round at global route
     - global route (23 minutes), detailed route (2 hours 54 minutes)
   * - ae5e2d5
     - the ECO stage routes only the changed nets
     - ECO (20 minutes), final, views and sign-off

The first global route at 61577ad left FF hold at -12.3 ps once its 1,353
hold buffers had been legalized (up to 12.6 um of displacement), so that
route was stopped six minutes in and global route ran again at 69923dd.
Its second round added 10 buffers and ended at +10.0 ps::

    after repair ss: setup -1.7 ps, TNS -1.7 ps, hold 9.8 ps
    after repair ff: setup 226.4 ps, TNS 0.0 ps, hold -12.3 ps
    second round ss: setup -1.7 ps, TNS -1.7 ps, hold 10.4 ps
    second round ff: setup 226.4 ps, TNS 0.0 ps, hold 10.0 ps

Global routing used 56.2% of M2 (167,338 of 297,557 tracks after the
adjustment) and 46.0% of M3, with 539,961 um of wire and no overflow.

Port registers
--------------

The clock stage put 255 port registers behind 24 buffers, one on each leaf
net that held a register more than 25 ps ahead of the mean arrival at SS:
one behind the drain's read-item gate, the rest on 23 of the sector
input's accept leaves. On placement estimates the earliest port register
then stood 28.6 ps ahead of the mean::

    24 port clock buffers
    clk late: registers 324.3 to 398.1 ps, mean 374.6 ps, 957 port registers, worst -28.6 ps from the mean, 0 beyond 30 ps
    clk early: registers 168.5 to 204.7 ps, mean 193.0 ps, 957 port registers, worst -12.4 ps from the mean, 0 beyond 30 ps

Detailed route and ECO
----------------------

The router converged in 2 hours 53 minutes, with a peak of 19.6 GB::

    [INFO DRT-0199]   Number of violations = 13692.
    [INFO DRT-0199]   Number of violations = 1843.
    [INFO DRT-0199]   Number of violations = 1291.
    [INFO DRT-0199]   Number of violations = 81.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 21:05:24, elapsed time = 02:52:56, memory = 16741.33 (MB), peak = 19641.92 (MB)

The first pass left 13,692 markers (rel2 14,125), so the routing-time
target of 5,000 markers and one hour stays missed.

On extracted parasitics the routed block missed setup at SS by 5.7 ps. The
ECO stage resized three cells (one up, two to a faster threshold voltage),
took the wires off 104 nets and routed them in two scratch sessions, 96
nets in 7 minutes 37 seconds and 8 nets in 2 minutes 10 seconds, with no
marker left and every other net's wire unchanged::

    routed ss: setup -5.7 ps, TNS -7.3 ps, hold 19.9 ps
    routed ff: setup 239.1 ps, TNS 0.0 ps, hold 2.7 ps
    eco: 0 cells added, 104 nets to route again
    eco route: 104 nets routed in 2 groups, 0 violations, 56507 held nets unchanged
    eco routed ss: setup 12.3 ps, TNS 0.0 ps, hold 19.9 ps
    eco routed ff: setup 239.1 ps, TNS 0.0 ps, hold 2.7 ps

When make went on to the views, it read the Makefile of ae5e2d5, whose ECO
stamp also lists ``flow/eco_route.tcl``, and started the ECO again. That
second ECO was stopped during its extraction. The ECO database had been
made from exactly the files that the new stamp lists, so its date was set
after the stamp's and make resumed at the views. The log of the first ECO
was overwritten by the stopped one, and the lines above were copied from it
while it ran.
