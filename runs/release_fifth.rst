Release build rel5
==================

Two runs follow the ECO's router check (run record "ECO route of the
changed nets", section Router check after the scratch routes):

- rel6 takes rel4's routed database (a fresh clone of c5847ea routed on 8
  threads, run record "Release build rel4") through the new ECO. A clone of
  4d8f966 got a copy of rel4's build folder less the ECO and the stages
  after it, and ``make signoff`` ran there. Make ran the ECO and every
  stage after it; no stage before the ECO ran again, since their inputs
  have the same content at both commits.
- rel5 is a fresh clone with an empty build folder, built on 8 threads from
  synthesis on (see below).

rel6: ECO at 4d8f966
--------------------

The ECO ran as in rel4b up to the scratch routes, with the same figures:
setup at SS -5.7 ps on the routed database, the clock net
``clkbuf_4_7__f_clk_regs`` sized up twice and split (66.0 to 42.9 ps at
TT), one buffer added, and 157 nets routed again in two groups with no
violation. The router check then ran::

    eco check: 8 boxes, 18 markers between a rerouted net and another, 0 of a rerouted net alone (not counted)
    eco check round 1: 18 router markers on 157 rerouted nets
    eco route: 20 nets to route in 1 groups, 56592 held
    eco route: 20 nets routed in 1 groups, 0 violations, 56592 held nets unchanged
    eco check: 7 boxes, 0 markers between a rerouted net and another, 0 of a rerouted net alone (not counted)
    eco check round 2: 0 router markers on 20 rerouted nets
    eco check: 0 router markers left after the last round
    eco routed ss: setup 11.6 ps, TNS 0.0 ps, hold 19.5 ps
    eco routed ff: setup 239.1 ps, TNS 0.0 ps, hold 2.7 ps
    eco routed tt: setup 171.2 ps, TNS 0.0 ps, hold 11.3 ps
    eco routed clock pins: worst slew 42.9 ps at TT (limit 60.0 ps)

The 18 markers of round 1 are the ones that rel4b's sign-off read, at the
same places. The ECO took 35 minutes 41 seconds beside rel5's detailed
route: the first check 6 minutes, the second route 8 and the second check
3.

rel6: sign-off
--------------

``make signoff`` at 4d8f966, with the two rows of rel4b still in
``signoff/pending``, ended SIGNOFF FAIL with 27 checks passed. The only
failing items were the two rows themselves::

    FAIL  routing      6 of 7 items passed, 1193 s
            fail pending/*: nothing fails under the pending row genzano_lfc:routing:*: remove the row
    FAIL  drc          3 of 4 items passed, 1198 s
            fail pending/rule/M4.S.2: nothing fails under the pending row genzano_lfc:drc:rule/M4.S.2: remove the row

With the rows removed (45559c9), ``make signoff SIGNOFF_FLAGS=--record``
ran the sign-off again on the same database (make had nothing else to
redo), in 25 minutes::

    SIGNOFF PASS genzano_lfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and our own checks after it passed (``check_scan: PASS``, ``FOURSTATE
PASS``, the slice check ``PASS``), with exit 0. Its figures, from the
run's report.json:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - rel6
   * - setup, func, SS / TT / FF
     - +11.6 / +170.1 / +239.1 ps
   * - hold, func, FF / TT / SS
     - +2.7 / +11.3 / +19.5 ps (the same in capture and shift)
   * - setup, capture, SS
     - +815.2 ps
   * - router markers, deck markers
     - 0 and 0 (35,762 markers in the 16 rules that stock blocks break too,
       not judged)
   * - clock pin slew at TT
     - 42.87 ps (limit 60)
   * - port registers against the mean arrival
     - 38.2 ps at SS (limit 44.45)
   * - static IR drop
     - 10.68 mV, 1.53% (worst rail)
   * - power at the RGBA8 workload, TT
     - 77.80 mW (macros 49.57 mW by Liberty)
   * - cells placed (taps and fill excluded)
     - 56,329
   * - wire length
     - 440,996 um, 579,929 vias

``signoff run signoff/genzano_lfc.toml --release`` (the release bars,
with nothing allowed open) then ran on the same database at f008149, with
its own output folder, in 25 minutes::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS genzano_lfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed against runs/signoff.csv as committed from rel6.

rel6 is not the release: its route was built at c5847ea and its ECO at
4d8f966, so it was not one ``make signoff`` from a clean checkout.

rel5: synthesis to detailed route
---------------------------------

rel5 is a fresh clone of 845198c with an empty build folder and the
locked limits beside it, read-only. ``make route`` ran there on 8
threads from 19:39 UTC. Synthesis to the clock stage took 19.5 minutes and
global routing 23, with the same figures as rel3 and rel4 (the netlist is
byte-identical to rel4's)::

    global route ss: setup -177.6 ps, TNS -1296.3 ps, hold -20.7 ps
    second round ss: setup -1.7 ps, TNS -1.7 ps, hold 10.4 ps
    second round ff: setup 226.4 ps, TNS 0.0 ps, hold 10.0 ps

The detailed router left the same markers after each pass as rel3 and
rel4, which shows again that the route repeats at the pinned thread count::

    13692, 1843, 1291, 81, 6, 7, 5, 0

It took 3 hours 1 minute of elapsed time beside rel6's ECO and sign-off
runs and a CI run (19 hours 59 minutes of processor time, against 19 hours
58 minutes in rel4; peak 20.1 GB). The target of 5,000 markers after the
first pass and one hour of routing was missed, as before.

When the route ended, the clone moved on to the release commit, 3f68c13,
and ``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff`` ran
there. Every stage before the ECO has the same inputs at 845198c and
3f68c13 (the commits between them change the ECO's two scripts, the Makefile's
line that prints the ECO's log, the pending list, documents and records
only), so make found their content stamps unchanged and ran the ECO
and every stage after it. rel5 is therefore not strictly one ``make
signoff`` from a clean checkout of 3f68c13, but every file that make built
was built from inputs equal to that commit's.


rel5: ECO and sign-off (release 1.0)
------------------------------------

The ECO took 32 minutes 49 seconds and gave rel6's figures at every step:
the clock net ``clkbuf_4_7__f_clk_regs`` sized up twice and split (66.0 to
42.9 ps at TT), one buffer added, 157 nets routed again in two groups, and
then the router check::

    eco check round 1: 18 router markers on 157 rerouted nets
    eco route: 20 nets routed in 1 groups, 0 violations, 56592 held nets unchanged
    eco check round 2: 0 router markers on 20 rerouted nets
    eco check: 0 router markers left after the last round
    eco routed ss: setup 11.6 ps, TNS 0.0 ps, hold 19.5 ps
    eco routed ff: setup 239.1 ps, TNS 0.0 ps, hold 2.7 ps
    eco routed clock pins: worst slew 42.9 ps at TT (limit 60.0 ps)

The router check (from the end of the second scratch group to the end of
the second check) took 15 minutes of it. ``make signoff
SIGNOFF_FLAGS=--record`` took 57 minutes 24 seconds from the start of the
ECO, of which the sign-off run itself took 22 minutes, and ended::

    SIGNOFF PASS genzano_lfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

followed by our own checks (``check_scan: PASS``, ``FOURSTATE PASS 70
clk and 35 axi_clk edges``, the slice check ``PASS``), exit 0.
``--record`` left runs/signoff.csv unchanged, and every figure of the
run's report.json equals rel6's but the RTL simulation time, so the table
of rel6 above gives rel5's figures too. ``make picture-final`` on rel5's
final database wrote a picture byte-identical to the committed one.

``make handoff`` then ran in the same build folder (run record "Hand-off
views and their checks", section rel5), and ``signoff run
signoff/genzano_lfc.toml --release`` ran on the same database at 3f68c13,
with its own output folder, in 18 minutes beside a CI run::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS genzano_lfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
