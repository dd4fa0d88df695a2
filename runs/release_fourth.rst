Release build rel4
==================

rel4 is a fresh clone of c5847ea, built with an empty build folder on 8
threads: ``make route``, then ``make signoff SIGNOFF_FLAGS=--record`` once
the clone had moved on to e4a53f4, whose changes lie in the ECO stage
only. Every stage before the ECO therefore ran with the inputs of the later
commits too (their content stamps are equal), and make ran the ECO and the
stages after it only.

rel4b is the same routed database taken on to 009bd6a: the clone with its
build folder was copied, less the ECO and later stages, and ``make signoff
SIGNOFF_FLAGS=--record`` ran there. Make reran the ECO, since its script
had changed, and every stage after it. No stage before the ECO ran again.

Synthesis to global routing
---------------------------

Synthesis to the clock stage took 18 minutes and global routing 22 minutes.
Both gave the same figures as rel3, since the inputs and the thread count
were the same::

    24 port clock buffers
    clk late: registers 324.3 to 398.1 ps, mean 374.6 ps, 957 port registers, worst -28.6 ps from the mean, 0 beyond 30 ps
    after repair ss: setup -1.7 ps, TNS -1.7 ps, hold 9.8 ps
    second round ss: setup -1.7 ps, TNS -1.7 ps, hold 10.4 ps
    second round ff: setup 226.4 ps, TNS 0.0 ps, hold 10.0 ps

Global routing used 56.2% of M2 (167,338 of 297,557 tracks) with no
overflow.

Detailed route
--------------

The router converged in 2 hours 45 minutes of elapsed time (19 hours 58
minutes of processor time, peak 19.8 GB), with the same markers after each
pass as in rel3, which shows that the route repeats at the pinned thread
count::

    13692, 1843, 1291, 81, 6, 7, 5, 0

The target of 5,000 markers after the first pass and one hour of routing
was missed, as in rel2 and rel3.

ECO in rel4 (e4a53f4)
---------------------

The ECO took 21 minutes. On its extraction of the routed database, setup at
SS was -5.7 ps and the worst clock pin at TT read 66.0 ps, the same pin
and figure that rel3's sign-off read (65.96 ps). The new step sized the
driver of that leaf net up twice, and the largest buffer still left
62.6 ps, because its nine registers lie 26 to 33 um from it::

    clock slew round 1: worst 66.0 ps at TT, 1 drivers above 54.0 ps
    clock slew: clkbuf_4_7__f_clk_regs BUFx12_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L (66.0 ps)
    clock slew round 2: worst 63.9 ps at TT, 1 drivers above 54.0 ps
    clock slew: clkbuf_4_7__f_clk_regs BUFx16f_ASAP7_75t_L -> BUFx24_ASAP7_75t_L (63.9 ps)
    clock slew round 3: worst 62.6 ps at TT, 1 drivers above 54.0 ps
    func repaired ss: setup 12.1 ps, TNS 0.0 ps, hold 19.9 ps
    eco: 0 cells added, 147 nets to route again
    eco route: 147 nets routed in 2 groups, 0 violations, 56464 held nets unchanged
    eco routed ss: setup 11.6 ps, TNS 0.0 ps, hold 19.9 ps
    eco routed ff: setup 239.1 ps, TNS 0.0 ps, hold 2.7 ps
    eco routed clock pins: worst slew 59.7 ps at TT (limit 60.0 ps)

Once its nets were routed again the pin read 59.7 ps, 0.3 ps under the
limit, too close to count on. 009bd6a therefore splits a clock net that the
largest driver cannot bring under the target, with a buffer at the centre
of its loads. Tried on rel4's routed database before the new nets were
routed, the worst clock pin then read 42.9 ps.

Sign-off of rel4
----------------

rel4 ran sign-off with rel3's pending rows still in place::

    SIGNOFF FAIL genzano_lfc (not signed off): 24 passed; failed: lvs, clocks; open: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

LVS and clocks failed only because their rows had nothing left to cover:
the GDS now holds every shape of the database, and the clock pin slew read
59.733 ps at TT, as the ECO's own extraction had. Routing and drc were
open under rel3's rows, but on new markers: 18 router markers in 7 rules
and 2 of M4.S.2 in the deck, listed under rel4b below. rel3's 20,786
markers from the rewritten wires are gone. The pending list was then
emptied (3e711d3) before rel4b's sign-off began.

ECO in rel4b (009bd6a)
----------------------

The ECO took 28 minutes, beside rel4's sign-off. After the same two sizing
steps it split the leaf net, and the worst clock pin read 42.9 ps at TT
both before and after the new nets were routed::

    clock slew: clkbuf_4_7__f_clk_regs split, 9 loads behind clock_slew_buffer_0_ at (74.6, 123.0) um (62.6 ps)
    clock slew after 1 splits: worst 42.9 ps at TT
    func repaired ss: setup 12.1 ps, TNS 0.0 ps, hold 19.9 ps
    eco: 1 cells added, 157 nets to route again
    eco route: 157 nets routed in 2 groups, 0 violations, 56455 held nets unchanged
    eco routed ss: setup 11.6 ps, TNS 0.0 ps, hold 19.5 ps
    eco routed ff: setup 239.1 ps, TNS 0.0 ps, hold 2.7 ps
    eco routed clock pins: worst slew 42.9 ps at TT (limit 60.0 ps)

Sign-off of rel4b
-----------------

Sign-off took 26 minutes from the views::

    SIGNOFF FAIL genzano_lfc (not signed off): 26 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - rel4b
     - limit
   * - setup, func, SS (extracted)
     - +11.6 ps
     - 0
   * - hold, func, FF / TT / SS
     - +2.7 / +11.3 / +19.5 ps
     - 0
   * - hold, capture, FF
     - +2.7 ps
     - 0
   * - clock pin slew at TT
     - 42.9 ps
     - 60 ps
   * - port registers from the mean arrival (SS / TT / FF)
     - 38.2 / 34.2 / 32.0 ps
     - 44.45 ps
   * - static IR drop, VDD / VSS
     - 1.31% / 1.53%
     - 3%
   * - power at the RGBA8 workload (TT)
     - 77.80 mW
     - (judged by the limits' power bound)
   * - router markers on the ECO database
     - 18
     - 0
   * - deck markers judged
     - 2 (M4.S.2)
     - 0

Our own checks passed on the final database: check_scan (16 chains, shift
simulation), the four-state reset run (70 clk and 35 axi_clk edges), the
routed floorplan check (utilization of the L 51.5%, SLVT 250 of 56,329)
and the slice registers (2,810, worst 0.000 um).

Worst paths
-----------

Short excerpts of sign-off's reports on rel4b (timing/func/SS/setup.rpt
and timing/func/FF/hold.rpt of its sign-off folder), in ns. Worst setup at
SS, from the drain's head pointer to the slot table's offered descriptor::

    Startpoint: u_drain.head[2]$_DFF_P_
    Endpoint: u_write_path.u_slot_table.drain_offer_desc[42]$_DFF_P_
    Path Type: max
                                  0.0000    0.0000   clock clk (rise edge)
                                            1.1438   data arrival time
                                  0.8890    0.8890   clock clk (rise edge)
                                 -0.0270    1.1829   clock uncertainty
                                  0.0000    1.1829   clock reconvergence pessimism
                                 -0.0275    1.1554   library setup time
                                           -1.1438   data arrival time
                                            0.0116   slack (MET)

Worst hold at FF, between two slot table registers::

    Startpoint: u_write_path.u_slot_table.drain_offer_desc[55]$_DFF_P_
    Endpoint: u_write_path.u_slot_table.entry[4].desc[33]$_DFF_P_
    Path Type: min
                                  0.0000    0.0000   clock clk (rise edge)
                                            0.2629   data arrival time
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0080    0.2611   clock uncertainty
                                 -0.0079    0.2532   clock reconvergence pessimism
                                  0.0070    0.2602   library hold time
                                           -0.2629   data arrival time
                                            0.0027   slack (MET)

What failed, and why
--------------------

Every router marker lies between a net that the ECO routed again and a
neighbour that the scratch session held as special wiring: each of the 18
pairs in sign-off's list names a net of the scratch sessions' net lists
(157 nets), read by a short script over both files. The scratch router ended each group with no violation, so it does
not hold new wires to those rules (corner spacing on M2 to M5, end-of-line
keep-out and spacing on M4 and M5) against special wiring. The 2 deck
markers (M4.S.2 at 62.67, 78.78 um) lie where the router reports the
end-of-line markers between ``_04592_`` (rerouted) and ``_04604_`` (held).
The routed database before the ECO had no marker.

A repair was tried and not adopted: the router's own check
(``drt::check_drc``) on rel4's ECO database over 30 um tiles around the
rerouted nets, to route the nets of each marker again together. On the
database it read 426 markers around the 147 rerouted nets, many naming a
single net, where sign-off's routing check read 18 on the same wires; the
cause of the difference was not found in the time, and the loop was stopped
in its second round. The script is not in the flow.

Not done: a route of the ECO's nets that the scratch router holds to every
rule against the held wires (for example with the held neighbours inside
the kept area as regular wires that the router may not move), and a new
sign-off run of it.

The two pending rows were then tried on rel4b's database with ``signoff run
--only routing,drc`` at f184947: both read OPEN under their rows (routing 5
of 12 items passed, drc 3 of 4), so with them the whole run would end
SIGNOFF OPEN, not PASS.
