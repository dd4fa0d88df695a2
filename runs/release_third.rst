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

Sign-off
--------

The sign-off command ran every check on the final database and wrote
runs/signoff.csv. The run took 24 minutes 46 seconds from the views on.
The verdict::

    SIGNOFF FAIL genzano_lfc (not signed off): 23 passed; failed: routing, drc, lvs, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare, since the clone had no limits
folder beside it (CI compares it on every landing). Our own checks passed:
the shift through all 16 chains, the four-state reset run, the routed
floorplan check (SLVT 250 of 56,328 cells, utilization 51.5%) and the
slice registers (worst 0.000 um).

.. list-table:: rel3, extracted, worst of each check
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, func
     - +12.3 ps
     - +170.0 ps
     - +239.1 ps
   * - hold, func
     - +19.9 ps
     - +11.3 ps
     - +2.7 ps (an SI pin in the slot table)
   * - hold, capture
     - +19.9 ps
     - +11.3 ps
     - +2.7 ps
   * - port registers against the mean (limit 44.45 ps)
     - 38.5 ps
     - 34.4 ps
     - 32.2 ps
   * - static IR drop (limit 3%)
     - 
     - 1.31% VDD, 1.52% VSS
     - 

Power was 77.8 mW on the RGBA8 workload. gatesim passed 22 of 22 runs on
both netlists, and rtl, structure, crossings, equiv and parasitics passed,
so the name clash of rel2 is gone. The worst port register is now a late
one (``entry[9].state[0]``, 38.5 ps after the mean at SS), and none of the
buffered early ones.

What failed
-----------

Routing, drc and lvs failed on wires that the ECO never routed. The
router's checker found 20,786 markers (16,036 minimum area, 4,733 corner
spacing, and end-of-line keep-outs) and the deck 14,307 V1.M2.EN.2, 883
M3.S.6 and 142 M2.S.6 among others, all over the block. The DEF of the
routed database and of the ECO database differ on such a net::

    route.odb, _00013_:
      + ROUTED M2 ( 128529 4779 ) ( 128763 * )
      NEW M3 ( 128529 4779 ) ( * 5013 )
      ...
      NEW M3 ( 128241 5013 ) RECT ( -9 -23 9 -14 )
      NEW M2 ( 122193 5445 ) RECT ( -23 -9 0 9 )  ;
    eco.odb, _00013_:
      + ROUTED M1 ( 122193 5445 ) VIA12 VIA23 ( * 5319 ) VIA23 ( 123561 * ) VIA23
     ( * 5196 ) VIA34 ( 128241 * ) VIA34 ( * 5013 ) VIA23 ( 128529 * ) VIA23
     ( * 4779 ) VIA23 ( 128763 * ) VIA12 ;

``extract_parasitics`` rewrites each net's wire in the session's database as
one ordered path, and the router's patches (the ``RECT`` shapes) are lost.
The ECO extracted first and wrote its database from the same session, so
every net came out rewritten. The ECO route's check that held wires stay
unchanged compared them after that extraction, so it saw nothing. The four
shapes that lvs finds missing from the GDS are of the same kind: a
rewritten path that ends in a zero extension, which the DEF reader draws
shorter than the database's own shapes.

The ECO stage now extracts in a session of its own, writes its database
before its last extraction, and copies the routed database when its repair
changes nothing. That version has not yet been through a sign-off run.

The clock-pin slew at TT read 65.96 ps on 3 of 7,387 pins against 60 ps
(58.4 ps on the same pin in rel2). It was read on the rewritten wires, and
whether it stands on a clean ECO database is not known.

The routing-time target (5,000 markers after the first pass and one hour)
was missed again, and the hand-off views were not built from rel3, since it
is not a release.
