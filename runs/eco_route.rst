ECO route of the changed nets
=============================

The ECO stage's detailed route did not finish on a routed database (run
record "Converged route and the first ECO"). The router's first pass
re-routes the whole block, however few nets lost their wires, so it costs
as much as a full route. ``flow/eco_route.tcl`` now routes only the stale
nets, and ``flow/eco.tcl`` calls it in place of ``detailed_route``.

How it works
------------

The stale nets are split into groups of at most 6,000 um2 of kept area,
from west to east, and each group is routed in a scratch OpenROAD session
on a copy of the database. In that session every other net's wire becomes
special wiring with its guides cleared, so the router treats it as an
obstacle. Cells, wires and supply shapes more than 3 um from the group's
guides and pins are removed, because the router's memory follows the area
it covers. All pin access points are cleared before routing, since with
the full route's points left in, the router crashed with signal 11 in
``dbITerm::setAccessPoint`` while writing its result back. The new wires are
dumped as decoded wire operations, rebuilt in the main database and decoded
again for an exact comparison. Later groups hold the wires of the earlier
ones.

The stage stops with an error if a scratch session fails, if the router's
last marker count is missing or not zero, if its DRC report lists a marker,
if a rebuilt wire differs from its dump, if a stale net is left unrouted or
in more than one piece, or if any held net's wire data changed. Each of
these was seen to fire on a replay of saved scratch outputs with one fault
planted in each (a failed session, a marker in the report, a missing marker
count, a missing stale net, a stale net moved off its pins, and a held
net's wire destroyed).

Test on rel2's routed database
------------------------------

Three hold buffers were added to a copy of rel2's ``route.odb`` through odb
(``insert_buffer -load_pins`` crashed there with signal 11), legalized with
every other cell locked, and the stale nets taken with the ECO stage's own
rule. The group area was set to 3,000 um2 so that the grouping ran. Four
threads::

    eco route: 218 nets to route in 3 groups, 55325 held
    eco route: 218 nets routed in 3 groups, 0 violations, 55325 held nets unchanged

.. list-table::
   :header-rows: 1

   * - group
     - nets
     - markers by pass
     - router time
     - peak memory
   * - 1
     - 70
     - 85, 8, 2, 0
     - 7 min 40 s
     - 4.1 GB
   * - 2
     - 90
     - 83, 1, 1, 0
     - 5 min 14 s
     - 3.2 GB
   * - 3
     - 58
     - 52, 2, 1, 0
     - 3 min 14 s
     - 2.4 GB

The whole call took 18 minutes 25 seconds. A DEF written before and after
had all 55,327 other NETS entries, the COMPONENTS and the SPECIALNETS
identical, and no net with two or more pins was left without wires.
``check_antennas`` found nothing, but the ASAP7 LEF has no antenna rules.

What is not done
----------------

A larger ECO is slow. The ECO stage's rule takes the wires off the nets of
every cell within a micron of a changed one, about 70 nets for each added
cell including whole clock leaf nets. With 26 added buffers (1,375 stale
nets, 6 groups), the first group's first pass took 6 minutes and 5.6 GB,
and the run was stopped for time. With 6 buffers (361 nets), the first
group converged in 13 minutes and then hit the access-point crash, which
the clearing above fixed on the three-buffer run. Narrowing the
neighbour rule is the larger saving and has not been tried.

The router does not report held wires against newly placed cells, since
both are fixed to it. The sign-off's DRC is what finds such a clash. The
access points of the scratch session are not copied back.

In rel3 the ECO's own session had extracted parasitics before the repair,
and ``extract_parasitics`` had already rewritten every net's wire there. The
comparison of held wires before and after the route ran on those rewritten
wires, so it could not see that change (run record "Release build rel3").
The extraction now runs in a session of its own.
