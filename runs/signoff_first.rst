First whole sign-off run
========================

Two builds from clean checkouts went through every stage to ``make
signoff``. The release build (release-route1) left the router to converge,
and the router reached no violations after seven passes and 2 hours 38
minutes on 8 threads::

    [INFO DRT-0199]   Number of violations = 13606.
    [INFO DRT-0199]   Number of violations = 2021.
    [INFO DRT-0199]   Number of violations = 1500.
    [INFO DRT-0199]   Number of violations = 52.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

The same session then stopped at the fill, before it wrote the routed
database::

    [ERROR DPL-0050] No fillers found for RVTN.

Only LVT fillers were named, and timing repair had left RVT cells in the
rows. ``flow/route.tcl`` now writes ``route.odb`` straight after the router,
and the final stage places LVT, RVT and SLVT fillers (tried on the global
route database: 304,568 fillers, legal). The release build was started
again from its global route and had not finished when this record was
written.

The quick build (quick-route1) ran the same flow with ``ROUTE_LAST_PASS=0``
and 7 threads, so its router stopped after the first pass, and then made
the final views and ran ``make signoff`` in 73 minutes from the route
stage. Its stages up to global routing were those of the release build, for
the same content (the stamps matched). The sign-off verdict was::

    SIGNOFF FAIL genzano_lfc (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks in ``make signoff`` all passed: the shift through all 16
chains (461 to 462 flip-flops each, one lockup latch), the four-state reset
run, the floorplan check on the final database with ``--routed`` (SLVT 173
of 53,685 logic cells, 0.3%; the L at 50.4%) and the slice registers
(2,810, worst 0.000 um from their sites).

What each class of miss is
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - check
     - figure
     - cause
   * - routing, drc, lvs
     - 8,983 router markers and 1,198 shorts; 308 deck markers in 13 rules;
       675 traced shorts
     - the route stopped after its first pass on purpose. The converged
       route of the release build has yet to be judged.
   * - slack, hold
     - -6.3 ps at FF, -2.0 ps at SS, on ``scan_in[3]`` and ``scan_in[5]``
       into SI pins (1 to 3 endpoints)
     - a scan input is timed against the mean clock arrival, so its path
       needs about 330 ps of hold buffers. The flow's margin at estimated
       parasitics fell a few picoseconds short after extraction.
   * - slack, setup in capture
     - -53.8 ps, ``wr_ready`` into the slot table status gates, 12
       endpoints
     - the capture mode gives every port 445 ps outside, where ``func``
       gives ``wr_ready`` 355 ps, and the flow repairs setup in ``func``
       only
   * - electrical
     - 362 ps of slew against 320 ps at SS on 18 pins, and 326 to 332 ps on
       the SE pin of the sector input's lookup clock gate at TT and FF
     - long routed nets that repair did not see at placement estimates, and
       the scan enable tree's leaf at the clock gate
   * - ir
     - 9.35% on VDD and 8.98% on VSS against 3%, worst at
       ``sram_clock_buffer_4`` beside the even macro group
     - 69.5 of the 97.0 mW are the macros. The sign-off adds the limits'
       2.5 mW per macro to the 6.2 mW that the macro's Liberty gives,
       while the specification takes 2.5 mW per macro in all. The grid
       near the macros also needs more feed.
   * - record
     - no row in ``runs/signoff.csv``
     - not recorded yet, since this route is unfinished

Everything else passed, among them setup in ``func`` at every corner
(+13.1 ps at SS), clocks (port register skew 42.3 ps against the
greater of 5% of the period and 30 ps), crossings, equivalence with the
synthesized netlist and with the RTL, gate-level simulation of every bench
run, power and the grid.

.. list-table:: Figures of quick-route1
   :header-rows: 1

   * - figure
     - value
   * - setup, func at SS, TT, FF
     - +13.1, +169.7, +242.6 ps
   * - hold, func at SS, TT, FF
     - -2.0, -0.8, -6.3 ps
   * - setup, capture at SS
     - -53.8 ps
   * - clock latency and skew (clk, SS)
     - 330 ps, 94 ps; port registers within 42.3 ps of the mean
   * - power (bench workload)
     - 97.0 mW, of which macros 69.5 mW and clock 8.9 mW
   * - cells placed, cell area
     - 53,685, 7,005 um2 with 2,247 um2 of macros besides
   * - wire length, vias
     - 395,430 um, 572,397
   * - IR drop
     - 9.35% (65.4 mV)

Not run here: an ECO stage on the routed database (for the hold and slew
misses), and hold repair against the capture constraints.
