ECO slverr
==========

Release 1.1 answers SLVERR to an access at an offset that names no register
and to a write of ``SLOT_STATUS`` (the interface, section Register set).
Release 1.0 answered OKAY to both. The change is made as an ECO on release
1.0's final database, so that the frozen RTL and scripts still rebuild and
sign off release 1.0.

The patch
---------

``eco/slverr/rtl.patch`` changes one module, ``genzano_lfc_regs`` (15 lines
added, 2 removed). Each response bit 1 is the held address decoded against
the map and ANDed with its valid flop. The held address cannot change while
the response is valid, because AWREADY and ARREADY stay low until the
response is taken, so no register is added. Bit 0 of both responses stays 0.

``eco/slverr/bench.patch`` (675 lines) changes the testbench where the
specification changed. These 1.0 checks changed:

- The B and R handshakes required OKAY. They now compare the response with
  the bench's register model, which knows the 1.1 map, and an erroring read
  must return 0.
- The register model compared all 12 address bits, so a nonzero byte offset
  would have read as an unmapped word. It now decodes bits 11:2, and a
  write that answers SLVERR changes nothing in it.
- The four-state bench judged a port closed while its reset pin was low. It
  now takes the pin as low from the third edge that samples it low, because
  it also resets one domain alone in mid-run.

Added: every ``axi_clk`` cycle checks that both responses are known and
OKAY while their valid is low, and the run ``test=register_errors`` reads
and writes every word from 0x000 to 0x0FC and far words up to 0xFFC (each
far word differs from a mapped one in one of address bits 8 to 11), with
the write address before, with and after its data, nonzero byte offsets
and zero strobes, while RGBA8 loads keep the lanes busy. It also makes the
first accesses in the first ``axi_clk`` cycle after ``axi_rst_n`` and after
``rst_n`` alone, writes ``SLOT_STATUS`` with slots busy and ready, and makes
mapped accesses right after erroring ones. The four-state run sees SLVERR
on a read and a write, then resets each domain alone while an erroring
response is held.

The unchanged 1.0 bench fails on the patched RTL (``test=registers``: "BRESP
2 for address 0x00c"). The new bench failed on two wrong RTL edits in a
scratch copy: a write of ``SLOT_STATUS`` answered OKAY ("BRESP OKAY for the
write of 0x00a, expected SLVERR") and a read response not qualified by
RVALID ("RRESP SLVERR while RVALID is low", and in the four-state run
"axi_rresp not OKAY with its valid low at axi_clk edge 29"). 18 more
hand-made faults of the decode (a live address in place of the held one,
range bounds off by one, address bit 11 ignored, DECERR, rdata not 0) all
failed ``test=register_errors``.

How the layout is changed
-------------------------

``make eco-slverr`` applies both patches to a copy in
``build/genzano_lfc_slverr/source``, synthesizes the copy with release
1.0's synthesis script, and then runs ``eco/slverr/eco.tcl`` on release
1.0's final database:

1. Fill out. ``flow/eco_cones.py`` walks back from ``axi_bresp[1]`` and
   ``axi_rresp[1]`` in the new netlist to register outputs: 42 cells, 22
   leaves (``axi_bvalid``, ``axi_rvalid`` and the 20 held address bits).
2. The 42 cells are created under the prefix ``eco_slverr``, with their
   leaves on the nets that the same register pins have in the database, and
   the two ports leave the tie cell's net for the cones' outputs.
3. Each new cell starts at the centre of what it connects to and is
   legalized with every release 1.0 cell locked.
4. The nets whose pins changed and those of every cell within a micron of a
   new one lose their wires and are routed in scratch sessions that hold
   every other wire, then the router's check runs over them (the release
   1.0 ECO stage's procedures, run record "ECO route of the changed nets").
5. Parasitics are extracted, and the new cells alone are repaired at SS,
   FF and TT in ``func`` and in ``capture``, with every release 1.0 cell
   dont_touch. Cells that the repair adds are legalized and routed as in
   steps 3 and 4.
6. Release 1.0's final stage places the fill again and writes the GDS.

Trial on rel5's database
------------------------

The ECO first ran on rel5's final database (release 1.0 at 3f68c13), on 4
threads beside a detailed route, in 41 minutes. Its log::

    eco: 42 cells added, 0 removed
    eco: 656 nets to route again
    eco route: 656 nets routed in 1 groups, 0 violations, 55998 held nets unchanged
    eco check round 1: 8 router markers on 656 rerouted nets
    eco route: 16 nets routed in 1 groups, 0 violations, 56638 held nets unchanged
    eco check round 2: 0 router markers on 16 rerouted nets
    eco routed ss: setup 11.8 ps, TNS 0.0 ps, hold 19.5 ps
    eco routed ff: setup 239.7 ps, TNS 0.0 ps, hold -4.9 ps
    eco routed tt: setup 170.3 ps, TNS 0.0 ps, hold 11.3 ps
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco check round 1: 4 router markers on 162 rerouted nets
    eco check round 2: 0 router markers on 8 rerouted nets
    eco done ss: setup 11.8 ps, TNS 0.0 ps, hold 19.5 ps
    eco done ff: setup 239.7 ps, TNS 0.0 ps, hold 2.7 ps
    eco done tt: setup 170.3 ps, TNS 0.0 ps, hold 11.3 ps

The one new miss was hold at FF on the outputs (-4.9 ps on
``axi_rresp[1]``): in release 1.0 both bits came from a tie cell and had no
path. The two hold buffers mended it. The first try stopped in the repair's
scratch route (``ODB-0362 Attempt to destroy dont_touch instance``),
because the scratch session removes cells far from the nets and the
dont_touch of the repair went with the database. The ECO now clears it
before routing.

The goals in ``signoff/genzano_lfc_slverr.toml`` were set from this trial's
estimate before it was routed: 42 cells from the cones and 656 nets to
route, so at most 60 cells added, none removed or moved, and at most 800
nets rerouted.

``signoff run signoff/genzano_lfc_slverr.toml`` on the trial's database
ended SIGNOFF FAIL with 29 checks passed, and only ``record`` failed,
because ``runs/signoff.csv`` had no row for the new configuration yet. The
``frozen`` check passed every kept item (ports, pins, pin order, outline,
placement, clock tree) with::

    figures: cells_added=44 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=517

A second run of the same check that also kept ``logic`` and ``netlist``
(not part of the configuration) found only the intended changes: the logic
of ``axi_bresp[1]`` and ``axi_rresp[1]`` and the two hold buffers. Our own
checks on the trial's database passed: the shift through all 16 chains
(``check_scan: PASS``), slice registers at 0.000 um, and the floorplan check
with ``--routed`` (utilization 51.6%, SLVT 250 of 56,373 cells).

Release build rel7
------------------

In rel7 (run record "Release build rel7") ``make signoff`` ran the ECO on
rel7's own release 1.0 database, at efdaee8 on 8 threads. The patched
copy's synthesis gave the same cones (42 cells, 22 leaves), and every
line of the ECO's log equals the trial's: 656 nets routed again, 8 router
markers then 0, hold at FF -4.9 ps on the new outputs before repair, the
same two hold buffers (now ``eco_slverr_repair_1`` and ``_2``), 162 nets
routed again after the repair, 4 markers then 0. The ECO took 26 minutes
and the final stage 2 more.

.. list-table:: Timing of the ECO's own analysis, extracted, ``func``
   :header-rows: 1

   * - corner
     - release 1.0 (rel7)
     - after the new routes
     - after repair
   * - SS setup
     - +12.1 ps
     - +11.8 ps
     - +11.8 ps
   * - FF hold
     - +2.7 ps
     - -4.9 ps (``axi_rresp[1]``)
     - +2.7 ps
   * - TT hold
     - +11.3 ps
     - +11.3 ps
     - +11.3 ps

The outputs' own setup slack at SS is +514.9 ps on ``axi_bresp[1]`` and
+443.4 ps on ``axi_rresp[1]``, against the half-period budget of 889 ps.

The ECO rerouted the clock leaf nets of cells within a micron of a new
cell, as it does every neighbour's nets. The tree's cells, places and sinks
are unchanged (``frozen``), but the mean arrival at the port registers
moved from 348.8 to 350.0 ps at SS and the port skew from 38.15 to 38.16
ps.

Sign-off in rel7::

    SIGNOFF PASS genzano_lfc_slverr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: cells_added=44 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=517

.. list-table:: The ECO's goals and figures, rel7
   :header-rows: 1

   * - figure
     - goal
     - rel7
   * - cells added
     - at most 60
     - 44 (42 from the cones, 2 hold buffers)
   * - cells removed
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 800
     - 517

.. list-table:: Release 1.0 against release 1.1, rel7 sign-off
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, func, SS
     - +11.6 ps
     - +11.8 ps
   * - hold, func, FF
     - +2.7 ps
     - +2.7 ps
   * - clock pin slew, TT
     - 42.87 ps
     - 42.87 ps
   * - port skew, clk, SS
     - 38.15 ps
     - 38.16 ps
   * - IR drop VDD, VSS
     - 1.31%, 1.53%
     - 1.31%, 1.53%
   * - power (test=workload, TT)
     - 77.80 mW
     - 77.80 mW
   * - cell area (sign-off)
     - 7,218 um2
     - 7,222 um2
   * - router and deck markers
     - 0 and 0
     - 0 and 0
   * - coverage, lines and branches
     - 100%, 99.5%
     - 100%, 99.6%
   * - mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - gate-level runs
     - 22 of 22
     - 24 of 24

The lock check ran in this sign-off (the locked limits were beside the
clone by then). Our own checks on the ECO database passed: ``check_scan:
PASS`` through all 16 chains, ``FOURSTATE PASS`` on the patched copy
(152 ``clk`` and 76 ``axi_clk`` edges, both resets alone included), the
floorplan check with ``--routed`` (utilization 51.6%, SLVT 250 of 56,373)
and slice registers at 0.000 um. The run's ``--record`` added the 14
figures of ``genzano_lfc_slverr`` to ``runs/signoff.csv``.

Not run: ``signoff run --release`` on release 1.1, and a top-level router
against the pin pockets.

Release build rel8
------------------

In rel8 (run record "Release build rel8") ``make signoff`` ran the ECO at
0746f48, whose ECO inputs equal efdaee8's, on rel8's own release 1.0
database, alone on the machine at 8 threads. The log gave rel7's lines
again: 42 cells from the two cones, 656 nets routed again, 8 router
markers then 0, hold at FF -4.9 ps before repair, the same two hold
buffers, 4 markers then 0 after the repair's routes, and at the end SS
setup +11.8 ps, FF hold +2.7 ps and TT hold +11.3 ps. The ECO and its final
stage took 11 minutes. Sign-off::

    SIGNOFF PASS genzano_lfc_slverr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the ``frozen`` figures of rel7 (44 cells added, 0 removed, 0 resized,
0 moved, 517 nets rerouted) and every goal met. ``signoff run
signoff/genzano_lfc_slverr.toml --release`` on the same database passed
too (30 passed, the record check on 16 figures among them).
