Placement spread and routing time
=================================

The first full route (release-route1) took 2 hours 38 minutes on 8 threads,
and its first detailed pass left 13,606 markers, two thirds of them on M2 at
pin access (4,512 end-of-line keep-outs, 2,300 rechecks, 821 shorts). The
placer ran at a target density of 0.62 on a design that fills 46% of the L,
so the logic packed into the west arm and much of the south arm's east half
stayed empty. Binned at 10 um, the markers of that pass followed the cell
density, 60 to 170 in each dense bin and up to 306 beside the macro pin
channels, with none where no cells were.

Lower density
-------------

Two placements were judged at global route (runs v50 and v55, 4 threads,
the new power grid and scan enable tiles, from the same synthesis):

.. list-table:: Placement and global route
   :header-rows: 1

   * - density
     - placed setup (ps)
     - 10 um bins: max / 90th percentile / median cell area
     - bins over 55%
     - M2 demand at global route
     - wire length (um)
     - setup after repair (ps)
   * - 0.62 (release-route1)
     - +45.5
     - 60.4% / 54.5% / 38.7%
     - 14
     - 143,895 (48.4%)
     - 491,127
     - +5.5
   * - 0.55 (v55)
     - +51.7
     - 57.7% / 50.7% / 36.3%
     - 1
     - 155,431 (52.2%)
     - 512,933
     - +7.1
   * - 0.50 (v50)
     - +44.0
     - 55.9% / 47.6% / 34.1%
     - 1
     - 164,986 (55.5%)
     - 535,965
     - +5.1

At 0.50 the cells cover the whole L (doc/images/placed.png), with no bin
over 56%. We took 0.50 for the release build (rel2), since the target was
to spread the logic and both were equal in timing.

Result
------

The first detailed pass of rel2 did not improve::

    [INFO DRT-0199]   Number of violations = 14125.

against 13,606 at 0.62, and the pass took 44 minutes 53 seconds on 8
threads while other runs shared the machine. Spreading lowered the local
cell density but added 9% of wire, and M2 demand rose by the same 15% as
the markers fell short of falling. Most markers are between pins of
neighbouring cells and the wires that reach them, which the one-site
padding already spaced, so the density of whole bins was not their cause.
The router then converged in seven passes (1,821, 1,252, 39, 4, 4 and 0
markers) in 2 hours 46 minutes, against 2 hours 34 minutes at 0.62 (run
record "Release build of the second floorplan"). The target of under 5,000
markers after the first pass and under an hour of detailed routing was not
met. The next attempt should take demand off M2
(a larger global-route adjustment there, or two sites of padding on the
cells with the most pins) rather than spread further.
