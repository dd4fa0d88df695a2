Runs
====

Each run that decided something, newest last. WNS and TNS are setup at SS
(0.63 V, 100 C) with 5% OCV and 27 ps of uncertainty. Up to run5, hold is at
SS before hold repair, with ideal clocks and placement parasitics, and
overflow is global placement's final density overflow. From the clock
stage on, hold is at FF after repair, and overflow is global routing's.
The rows of the sign-off run give the sign-off's own figures, with
extracted parasitics. Area is the placed cells, taps and macros.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - synth-trial
     - Trial synthesis of the full RTL
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,938 (47,645 cells)
   * - floorplan-first
     - First floorplan, macros and grid
     - power grid
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-bare
     - First placed timing
     - legalization, failed in reports
     - 
     - 
     - 
     - 0.10
     - 
     - 
   * - place-slices
     - First placed timing
     - legalization
     - +43.0
     - 0
     - -18.7
     - 0.10
     - 
     - 8,590
   * - run1
     - First placed timing
     - legalization
     - +56.2
     - 0
     - -55.7
     - 0.10
     - 
     - 8,579
   * - run3
     - First placed timing
     - legalization
     - +59.1
     - 0
     - -55.7
     - 0.10
     - 
     - 8,557
   * - run4
     - First placed timing
     - legalization
     - +49.9
     - 0
     - -58.1
     - 0.10
     - 
     - 8,549
   * - backend-clock
     - Clock trees and hold repair (backend_clock)
     - clock tree, repaired
     - +10.2
     - 0
     - +14.8 (FF)
     - 
     - 
     - 9,375
   * - backend-route
     - First routing of the full block (backend_route)
     - global route; detailed route stopped in its second pass
     - +5.7
     - 0
     - +10.7 (FF)
     - 0
     - 14,011 router markers at 50% of the second pass
     - 9,375
   * - run5
     - Pins put on their tracks (backend_route)
     - legalization
     - +45.5
     - 0
     - -58.1
     - 0.10
     - 
     - 
   * - run5-cts
     - Clock trees and hold repair (backend_clock), by ``make cts`` from a clean checkout
     - clock tree, repaired
     - +13.4
     - 0
     - +14.8 (FF)
     - 
     - 
     -
   * - release-route1
     - First whole sign-off run (signoff_first)
     - detailed route converged (0 markers); stopped at the fill, no database written
     - +5.5 (global routes)
     - 0
     - +10.1 (FF)
     - 0
     - 0 router markers
     - 9,354
   * - quick-route1
     - First whole sign-off run (signoff_first), router stopped after one pass
     - sign-off, SIGNOFF FAIL
     - -53.8 (capture), +13.1 (func)
     - -344.2 (capture)
     - -6.3 (FF)
     - 0
     - 8,983 router markers, 308 deck markers
     - 9,252

   * - release-route2
     - Converged route and the first ECO (converged_route), first floorplan at 41f0a8e, 8 threads
     - detailed route converged in 2 h 34 min; routing, drc and lvs passed
     - 
     - 
     - 
     - 0
     - 0 router markers, 0 deck markers
     - 9,354
   * - eco-old1
     - Converged route and the first ECO (converged_route), on release-route2's routed database, 4 threads
     - ECO repair on extracted parasitics; its detailed route stopped unfinished
     - +11.9 (extracted)
     - 0
     - -5.7 to +5.1 (FF), capture -2.0 to +5.1
     - 
     - 
     - 
   * - v55
     - Placement spread and routing time (place_spread), density 0.55, 4 threads
     - global route, repaired
     - +7.1 (global routes)
     - 0
     - +3.9 (FF)
     - 0
     - 
     - 
   * - v50
     - Placement spread and routing time (place_spread), density 0.50, 4 threads
     - global route, repaired
     - +5.1 (global routes)
     - 0
     - +0.5 (FF)
     - 0
     - 
     - 
   * - rel2
     - Release build of the second floorplan (release_second), clean checkout of bac8797, 8 threads
     - sign-off without the ECO stage, SIGNOFF FAIL (name clash of the scan enable tiles, one port register)
     - +6.3 (extracted)
     - 0
     - +7.7 (FF)
     - 0
     - 0 router markers, 0 deck markers (14,125 after the first pass)
     - 
   * - rel2-renamed
     - Release build of the second floorplan (release_second), rel2's final database with the 74 tile buffers renamed
     - rtl, structure, crossings, equiv, gatesim, power, ir and parasitics passed; IR 1.33% VDD, 1.52% VSS
     - 
     - 
     - 
     - 
     - 
     - 
   * - ecoroute-test
     - ECO route of the changed nets (eco_route), rel2's routed database with 3 hold buffers, 4 threads
     - ECO route only
     - 
     - 
     - 
     - 
     - 0 router markers on 218 rerouted nets, 55,325 held nets unchanged
     - 
   * - rel3
     - Release build rel3 (release_third), fresh clone at 61577ad moved to 69923dd and ae5e2d5 before the stages they changed, 8 threads
     - full sign-off, SIGNOFF FAIL (routing, drc, lvs and clock slew on the ECO database, whose wires the extraction rewrote)
     - +12.3 (extracted)
     - 0
     - +2.7 (FF)
     - 0
     - 0 router markers after routing (13,692 after the first pass); 20,786 on the ECO database
     - 7,218 (sign-off cell area, macros excluded)
   * - rel4
     - Release build rel4 (release_fourth), fresh clone at c5847ea routed, then the ECO and sign-off at e4a53f4, 8 threads
     - full sign-off, SIGNOFF FAIL (lvs and clocks on stale pending rows; routing and drc open on 18 router and 2 deck markers at ECO-routed nets)
     - +11.6 (extracted)
     - 0
     - +2.7 (FF)
     - 0
     - 0 router markers after routing (13,692 after the first pass, 2 h 45 min); 18 on the ECO database
     - 7,218 (sign-off cell area, macros excluded)
   * - rel4b
     - Release build rel4 (release_fourth), rel4's routed database, the ECO (clock net split) and sign-off at 009bd6a and 3e711d3, 8 threads
     - full sign-off, SIGNOFF FAIL (routing and drc: 18 router and 2 deck markers at ECO-routed nets); 26 checks passed, clock pin slew 42.9 ps
     - +11.6 (extracted)
     - 0
     - +2.7 (FF)
     - 0
     - 18 router markers on the ECO database
     - 7,218 (sign-off cell area, macros excluded)
   * - rel6
     - Release build rel5 (release_fifth), rel4's routed database (c5847ea) through the ECO with the router check at 4d8f966, sign-off at 45559c9, 8 threads
     - full sign-off, SIGNOFF PASS (28 passed); at 4d8f966 it failed only on the two stale pending rows
     - +11.6 (extracted)
     - 0
     - +2.7 (FF)
     - 0
     - 18 router markers after the ECO's scratch routes, 0 after its second round; 0 at sign-off, 0 deck markers
     - 7,218 (sign-off cell area, macros excluded)
   * - rel5
     - Release build rel5 (release_fifth), fresh clone of 845198c routed, then the ECO, sign-off and hand-off at 3f68c13 (release 1.0), 8 threads
     - full sign-off, SIGNOFF PASS (28 passed), own checks passed; hand-off views built and checked
     - +11.6 (extracted)
     - 0
     - +2.7 (FF)
     - 0
     - 0 router markers after routing (13,692 after the first pass, 3 h 1 min); 18 after the ECO's scratch routes, 0 after its second round; 0 at sign-off, 0 deck markers
     - 7,218 (sign-off cell area, macros excluded)
   * - slverr-trial
     - ECO slverr (eco_slverr), trial on rel5's final database (release 1.0), 4 threads
     - ECO to sign-off; SIGNOFF FAIL only on the missing record row (29 passed); frozen passed: 44 cells added, 0 removed or moved, 517 nets rerouted
     - +11.8 (extracted)
     - 0
     - +2.7 (FF), after 2 hold buffers (-4.9 on the new outputs before)
     - 0
     - 8 router markers after the scratch routes, 0 after the second round; 0 at sign-off, 0 deck markers
     - 7,222 (sign-off cell area, macros excluded)
   * - rel7
     - Release build rel7 (release_seventh), fresh clone of c00dfd1 to release 1.0's final database, then sign-off of both releases, the ECO slverr and hand-off at efdaee8 (release 1.1), 8 threads
     - full sign-off of both levels: SIGNOFF PASS for genzano_lfc (27 passed, lock not applicable, passed alone) and for genzano_lfc_slverr (29 passed), own checks passed on both; release 1.1 hand-off built and checked
     - +11.8 (1.1), +11.6 (1.0), extracted
     - 0
     - +2.7 (FF)
     - 0
     - 13,692 markers after the first pass, 0 after routing (2 h 16 min); ECO slverr 8 markers, then 0; 0 at sign-off, 0 deck markers
     - 7,222 (1.1), 7,218 (1.0), sign-off cell area, macros excluded
   * - rel8
     - Release build rel8 (release_eighth), one make signoff of both releases from a fresh clone, moved from e6f0f53 to 0746f48 during synthesis, then the hand-off of both releases, 8 threads, alone
     - full sign-off of both levels: SIGNOFF PASS for genzano_lfc (28 passed) and for genzano_lfc_slverr (29 passed; 30 with --release), own checks passed on both; both hand-offs built and checked, models without driving cells
     - +11.8 (1.1), +11.6 (1.0), extracted
     - 0
     - +2.7 (FF)
     - 0
     - 13,692 markers after the first pass, 0 after routing (50 min); ECO slverr 8 markers, then 0; 0 at sign-off, 0 deck markers
     - 7,222 (1.1), 7,218 (1.0), sign-off cell area, macros excluded
   * - rel9
     - Release build rel9 (release_ninth), one make signoff of release 1.1.1 from a fresh clone, moved from 18cd96f to 7dd74d4 during the clock stage, 8 threads, beside other runs; then make signoff again at 89bf039 on the built stages
     - full sign-off: SIGNOFF PASS for genzano_lfc (28 passed), own checks passed
     - +18.7, extracted
     - 0
     - +3.9 (FF)
     - 0
     - 14,696 markers after the first pass, 0 after routing (1 h 2 min); ECO 6 markers, then 0; 0 at sign-off, 0 deck markers
     - 7,129, sign-off cell area, macros excluded
