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

Router check after the scratch routes
-------------------------------------

rel4b's ECO database failed sign-off's routing check with 18 router markers
in 7 rules (corner spacing on M2 to M5, end-of-line keep-out and spacing on
M4 and M5). Each lay between a net that the ECO had routed again and a
neighbour that the scratch session held as special wiring, though every
scratch route had ended with no violation (run record "Release build
rel4"). Sign-off's DRC read 2 markers of M4.S.2 at one of those places.

The ECO stage therefore checks the merged wires with the router
(``repair_route_markers`` in ``flow/eco_route.tcl``, called by
``flow/eco.tcl``):

- ``drt::check_drc`` runs on windows over the wires of the rerouted nets:
  20 um tiles within 1 um of a wire, each row's run of tiles one box.
- A marker counts when one of its sources is a rerouted net and it has two
  sources or more. Markers of one net alone are left out. The same check on
  rel4's routed database before the ECO, whose last pass the router had
  ended with no violation, reads such markers too (same-net spacing and
  end-of-line of ``_06437_`` on M2 at (91.79, 39.87) um, a net that the ECO
  did not touch). A scratch router has already held each rerouted net to
  its own rules.
- The signal nets of every counted marker lose their wires and are routed
  again together in a scratch session, which then holds neither of a pair
  as special wiring. The next round checks only the nets just routed, since
  every other wire was held. Up to three rounds run; the markers left are
  printed, and sign-off judges them.

The router keeps the block that it read at its first check for the rest of
the session. In the first trial, the check after the second round read the
same 18 markers at the same places, though the wires of those nets had
changed. Each check now reads the block afresh in an OpenROAD session of its
own, written out for it.

Trial on rel4b's ECO database (6 threads, outside the flow, ``eco.odb`` of
rel4b with the 157 nets of its two scratch groups as the rerouted nets):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - check, round 1
     - 8 boxes; 18 markers between a rerouted net and another, the same 18
       (nets, rules and places) that sign-off's routing check of rel4b read;
       none of a rerouted net alone
   * - route, round 2
     - 20 nets (both nets of each marker) in one group: 1,015 of 6,072 tiles
       kept, 41 violations after the first pass, 0 after the fifth
   * - check, round 2
     - 7 boxes over the 20 nets; 0 markers
   * - time
     - 21 minutes 17 seconds, of which each check took about 8 minutes

The trial did not run sign-off on its result; the release builds that
follow it do.
