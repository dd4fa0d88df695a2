First routing of the full block
===============================

These runs took the clock stage's database (see "First clock trees and repair at both corners")
through ``flow/route.tcl`` on 8 threads: pin access, global routing on M2
to M7 with the platform's 25% layer adjustment, repair on the global
routes, detailed routing, fill and supply connection.

Global route
------------

Global routing converged without overflow after 10 extra iterations, in
2 minutes 16 seconds. Pin access took another 4 minutes. From the usage
table kept in ``congestion.rpt``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              448008        183681           41.00%             0 /  0 /  0
    M3              609216        208726           34.26%             0 /  0 /  0
    M4              470294        131989           28.07%             0 /  0 /  0
    M5              472191         67398           14.27%             0 /  0 /  0
    M6              325184         64847           19.94%             0 /  0 /  0
    M7              359056          3304            0.92%             0 /  0 /  0
    Total          2683949        659945           24.59%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 471567 um

The pin channels and the notch edges did not overflow, and M7 is almost
unused, so the block has routing room to spare.

On the global routes the slow corner lost about 100 ps against the
placement estimates of the clock stage, on 44 endpoints in the conversion
lanes (``converter[9].u_lane.decode_shift[0]``). A repair there resized 53
cells (37 of them Vt swaps) and added one buffer, and hold needed 4 more
buffers on ``QN`` to ``SI`` paths.

.. list-table:: Slack on the global routes (ps)
   :header-rows: 1

   * - corner
     - before repair
     - after repair
   * - SS setup
     - -93.7 (TNS -439.4)
     - +5.4
   * - SS hold
     - +21.1
     - +21.1
   * - FF setup
     - +222.2
     - +227.5
   * - FF hold
     - +8.8
     - +10.3

The first attempt stopped at the detailed router::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The router now takes its layers from ``set_routing_layers``, as the global
router does.

Port pins off their tracks
--------------------------

The second attempt stopped 17 minutes into the detailed router's first
pass, at 20% of the block with no violations yet::

    Failed to find a path between pin  and source aps:
    ( 577 485 6 ) (Idx) / ( 162943 73156 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net wr_data[376] in worker of routeBox ( 159600 71820 ) ( 163590 75810 ).

All nine failing nets (``wr_index[5]`` and eight ``wr_data`` bits) end on M7
pins on the horizontal edge of the notch. ``flow/macros.tcl`` spreads the
pins evenly along each edge, so their centres fall anywhere between tracks:
``wr_data[344]`` spans x = 155.019 to 155.051 um, and the nearest M7 track
is at 155.024 um. The kit's M2 to M7 carry ``RIGHTWAYONGRIDONLY`` and
``RECTONLY``, so a preferred-direction wire must run on a track and its
union with the pin must be a rectangle. A pin centred off its track can
then only be reached through a via, and on M7, the top signal layer, the
router found no legal one. 1,025 of the 1,032 port pins were off their
tracks.

For this run the pins of a scratch copy of the clock stage's database were
moved onto their nearest tracks (at most 36 nm, along the edge). The
lasting fix belongs in the pin placement, which should put each pin's
centre on a track of its layer. ``flow/route.tcl`` now stops before
routing on any port pin off its tracks. The check was added after the
routing runs and run on its own on both databases. On the unchanged one it
printed::

    Error: 1025 port pins off their layer's tracks, first axi_araddr[0]

Detailed route
--------------

With the pins on their tracks, global routing again had no overflow, and
the repair on the global routes took the slow corner from -98.8 ps to
+5.7 ps and hold at FF from +9.0 ps to +10.7 ps. The detailed router then
passed the notch edge. Its first pass took 33 minutes and 18.9 GB::

    [INFO DRT-0199]   Number of violations = 17985.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    196      0     78      0     12      0      9      0
    EOL                  0   1201      0    177      0    103      0      8      0      0      0      1
    Metal Spacing       93    418      0   1071      0    294      0     55      0      6      0      1
    Recheck             14   2395      0   1337      0    330      0     69      0     27      0      2
    Short                0   1645     50    452      8    251     11     60      6     41      4      4
    eolKeepOut           0   6399      0    661      0    458      0     31      0      3      0      3

Almost two thirds of the markers are on M2 and a quarter on M3, most of
them end-of-line keep-outs and shorts at pin access, with 162,500 vias from
M1 pins. The second pass ran at about 5 minutes for each 10% of the block
and was at 14,011 markers at 50%, after 22 minutes. At that rate the route
would have needed well over an hour more, so the run was stopped there and
no routed database exists yet.

The likely cause is local pin density rather than global congestion. M2
was 41% used overall at global routing, but the slice columns hold their
registers at scripted sites, and the clock stage added 1,905 hold buffers
and 1,450 clock buffers and dummy loads around them. Where the markers sit
was not measured, since the router writes its marker file only every fifth
pass, so this is still to be confirmed.
The next attempts, each to be judged after the first pass, are a higher
global-route adjustment on M2 and M3 (0.5 and 0.4 in place of 0.25), and
placement padding of one site around the cells added by the clock stage.

.. list-table::
   :header-rows: 1

   * - figure
     - second attempt (pins off track)
     - third attempt (pins on track)
   * - overflow after global routing
     - 0
     - 0
   * - slow-corner setup on the global routes, after repair
     - +5.4 ps
     - +5.7 ps
   * - FF hold on the global routes, after repair
     - +10.3 ps
     - +10.7 ps
   * - detailed routing
     - stopped by DRT-0255 at 20% of the first pass
     - 17,985 markers after the first pass, stopped in the second
   * - run time to the stop
     - 17.5 min
     - 70 min

Not run: antenna check (the kit has no rules), fill, supply connection and
``route.odb``, all of which follow the detailed router in the script.


Pins put on their tracks
------------------------

``flow/macros.tcl`` now rounds each port pin's centre to the nearest track
of its layer (M4 and M5 at 48 nm from 12 nm, M6 and M7 at 64 nm from 16
nm). The pin check of ``flow/route.tcl`` skips the supply pins, which the
signal router does not reach. On the placed database that ``make place``
then gave, the check found every signal pin on its track::

    all port pins on track

Placed slow-corner slack moved from +49.9 to +45.5 ps with the pins, and the
floorplan and slice checks still passed. Routing has not been run again.


Padding and a higher adjustment on M2 and M3
--------------------------------------------

Most markers of the first detailed route were end-of-line keep-outs,
shorts and spacing on M2 and M3 where abutting cells' pins are reached.
``flow/global_route.tcl`` now gives every movable cell one free site on
each side (``set_placement_padding -instances``) and legalizes again before
global routing. The slice registers are fixed at their scripted sites and
are not padded; padding them too failed the legality check on 214 of them,
since a site's neighbour may be a tap. The global router also keeps half of
M2 and 40% of M3 back, in place of the platform's quarter, so that fewer
wires take the tracks that pin access needs. The router stages were split,
so that ``grt.odb`` (with its guides) is kept between them.

Legalizing with the padding moved cells by 0.2 um on average and 10.4 um at
most, and lengthened the placed wires by 3%. The clock stage's database of
run5 then routed globally without overflow, with M2 demand down by a fifth::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              297537        143895           48.36%             0 /  0 /  0
    M3              466410        189530           40.64%             0 /  0 /  0
    M4              470294        167121           35.54%             0 /  0 /  0
    M5              472191         94023           19.91%             0 /  0 /  0
    M6              325184         80873           24.87%             0 /  0 /  0
    M7              359056         10435            2.91%             0 /  0 /  0

The first detailed-routing pass of a trial run with these settings (one
session from the clock stage's database to the router, 8 threads) ended
with 13,763 markers, against 17,985 before, in the same 33 minutes::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    183      0    142      0     14      0      4      0
    EOL                  0    679      0     78      0     80      0     11      0      1      0      0
    Metal Spacing      118    280      0    731      0    355      0     95      0     13      0      0
    Recheck             17   2329      0   1316      0    374      0     75      0     21      0      2
    Short                0    857     25    223     15    271     21     89      4     62      3      6
    eolKeepOut           0   4527      0    298      0    390      0     48      0      6      0      0

.. list-table:: Global route and first detailed pass, clock stage database of run5
   :header-rows: 1

   * - figure
     - no padding, 0.25 on every layer
     - padding, 0.5 on M2 and 0.4 on M3
   * - M2 demand at global routing
     - 183,681
     - 143,895
   * - overflow
     - 0
     - 0
   * - SS setup on the global routes, before and after repair
     - -98.8 and +5.7 ps
     - -91.4 and +5.5 ps
   * - FF hold on the global routes, after repair
     - +10.7 ps
     - +10.1 ps
   * - markers after the first detailed pass
     - 17,985
     - 13,763
   * - time of the first detailed pass
     - 33 min
     - 33 min

The trial was stopped in its second pass once the release build reached the
same stage, since both start from the same database (``make cts`` from a
clean checkout gave a byte-identical ``cts.odb``).
