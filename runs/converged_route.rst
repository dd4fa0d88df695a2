Converged route and the first ECO
=================================

release-route2 is the release build of the first floorplan (commit 41f0a8e,
placement density 0.62, the 21.6 um mesh) left to converge. Its stages up
to global routing were those of release-route1, and the router repeated
that run's passes exactly on 8 threads::

    [INFO DRT-0199]   Number of violations = 13606.
    [INFO DRT-0199]   Number of violations = 2021.
    [INFO DRT-0199]   Number of violations = 1500.
    ...
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 18:50:58, elapsed time = 02:34:33, memory = 17559.02 (MB), peak = 19612.80 (MB)

Routing, DRC and LVS
--------------------

``make final`` then filled it and wrote the GDS, and the sign-off command
ran its routing, drc and lvs checks on that database (``--only
routing,drc,lvs``, with a copy of the configuration that names this
build's files). All three passed::

    PASS  lvs          7 of 7 items passed, 205 s
    PASS  drc          3 of 3 items passed, 714 s
    PASS  routing      6 of 6 items passed, 734 s

No signal net is open or shorted (53,969 nets), the router left no
violation, the deck found no marker in a rule that stock blocks keep, and
the GDS traced to the database with no short or open. The deck ran on 54 of
the die's 266 windows, and 23,875 markers lie in 16 rules that stock blocks
break too, which are not judged. The markers of quick-route1 (M4.AUX.3,
M4.S.1, M4.S.2 and V4 spacing among them) were those of a route stopped
after its first pass, and none is left once the router converges. Routed
wire is 394,017 um with 560,511 vias.

ECO on the converged route
--------------------------

The new ECO stage (``flow/eco.tcl``) ran on this routed database (run
eco-old1, 4 threads). Its extraction agrees with quick-route1's sign-off
figures: setup +11.9 ps at SS, hold -5.7 ps at FF (on the scan input of
``u_write_path.u_slot_table.desc_ready``), and the same 18 slew misses. The
repair then gave:

.. list-table::
   :header-rows: 1

   * - step
     - setup SS (ps)
     - hold FF (ps)
     - slew misses
   * - routed, extracted
     - +11.9
     - -5.7
     - 18
   * - func repaired
     - +11.9
     - +5.1
     - 0
   * - capture (no source latency on ``axi_clk``)
     - +11.9
     - -2.0
     - 0
   * - capture repaired
     - +11.9
     - +5.1
     - 0

It added 25 cells and took the wires off 1,352 nets. Its incremental
detailed route did not finish. After 25 minutes the first pass stood at
30% with 609,705 markers and 21.7 GB of memory, and we stopped it, as the
release build was routing beside it on 19 GB. A plain ``detailed_route`` on
the unchanged routed database (4 threads) was at 10% of its first pass
after 15 minutes, so the router's first pass over a routed database is the
cost, and not the edit. The ECO stage therefore has no routed result yet.
What to try next is to route only the changed nets, for example by
detailed routing in a session that holds every other net as special wiring,
or to move the extracted-parasitic repair ahead of the last full detailed
route.
