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
