First clock trees and repair at both corners
============================================

These runs took the stitched database (see "Scan stitch and scan ports ahead of the clock tree") through
``flow/clock.tcl``. Three corners were loaded in one session (SS for setup,
FF for hold, TT for the clock slew), with the functional SDC read before
the tree and again after it, so that port delays count from the mean
arrival of the built tree. Parasitics are placement estimates, with clock
wires taken as M5.

Trees
-----

The tree builder used a ``BUFx12`` root and ``BUFx4``, ``BUFx8`` and
``BUFx12`` below it, all LVT. It balanced the 166 gated branches against
the free ones with 36 delay buffers on ``clk`` and 5 on ``axi_clk``, and
added 653 dummy loads. The SRAM clock pins were taken off ``clk`` before the
tree was built.

Each macro then got its own ``BUFx12`` (its ``wclk`` and ``rclk`` load about
50 fF together; a ``BUFx4`` in the trial before gave 77 ps of slew and 50 ps
of delay at FF, which cancelled the early branch). The buffer is fed beside
the nearest tree buffer whose input switches 75 to 120 ps before the mean
register arrival at FF::

    114 tree buffers, 37 with inputs 75 to 120 ps ahead of the FF mean of 198.5 ps
    u_slot_ram.bank\[2\].u_ram/wclk: arrival 120.5 ps at FF (mean 198.5), 231.3 ps at SS (mean 342.7)
    u_slot_ram.bank\[0\].u_ram/wclk: arrival 151.9 ps at FF (mean 198.5), 285.8 ps at SS (mean 342.7)

So the macros are clocked 47 to 78 ps ahead of the registers at FF. The
read data still holds by about 200 ps, because the SRAM's clock-to-output is
218 ps.

.. list-table:: Mean register arrival (ps), source latency of ``axi_clk`` included
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 342.7
     - 252.4
     - 201.4
   * - ``axi_clk``
     - 220.7
     - 177.6
     - 153.1

The port registers were measured against the mean of their own clock, the
latest arrival at SS and the earliest at FF::

    clk late: 959 port registers, worst 39.5 ps from the mean of 366.5 ps, 18 beyond 30 ps
    clk early: 959 port registers, worst 17.4 ps from the mean of 188.0 ps, 0 beyond 30 ps
    axi_clk late: 98 port registers, worst 6.2 ps from the mean of 267.1 ps, 0 beyond 30 ps

Every port register is within 5% of the period (44 ps), and 18 of them are
more than 30 ps late at SS. No clock pin was over 60 ps of slew at TT.

Repair
------

Setup repair at SS (10 ps margin) started from 64 failing endpoints, all on
slot table clock gate enables, and ended at +10.7 ps by resizing 47 cells
(34 of them Vt swaps). Hold repair at FF (15 ps margin) started from 3,841
endpoints at -137.9 ps, the worst an ``axi_clk`` to ``clk`` crossing, and
inserted 1,905 buffers (+4.8% of cell area). The slice registers did not
move (``check_slices.py``: 2,810 registers, worst distance 0.000 um), and
``check_floorplan.py`` passed with the L at 50.5%.

The ``axi_clk`` tree (299 sinks) came out about 180 ps shorter than the
``clk`` tree at SS. A second run put 7 ``BUFx4`` at its root to bring its
network latency to 329.6 ps against 337.3 ps for ``clk``, to save hold
buffers on the crossings. It saved nothing, so it was dropped. The worst
hold endpoint moved to the AXI4-Lite input registers
(``u_regs.write_strobe[3]``), which lose hold to the 5% derates of a longer
tree, and more endpoints failed before repair than without the delay.

.. list-table::
   :header-rows: 1

   * - figure
     - as built
     - ``axi_clk`` delayed at its root
   * - hold endpoints failing before repair
     - 3,841, worst -137.9 ps
     - 3,974, worst -109.7 ps
   * - cells after repair, taps and macros excluded
     - 53,990
     - 54,901
   * - setup at SS
     - +10.2 ps
     - +1.0 ps
   * - hold at FF
     - +14.8 ps
     - +14.8 ps
   * - run time
     - 8.5 min
     - 14.3 min

.. list-table:: After repair, placement parasitics
   :header-rows: 1

   * - corner
     - setup (ps)
     - TNS (ps)
     - hold (ps)
   * - SS
     - +10.2
     - 0
     - +22.3
   * - FF
     - +220.9
     - 0
     - +14.8
   * - TT
     - +160.6
     - 0
     - +21.7

SLVT is 91 of 53,990 cells (0.2%). The design area is 9,375 um2, macros
and taps included.

The database routed next is the one of the first column. The script was
then changed only in the wording of its port register line, and was not
run again.

Not checked here: skew and slack with extracted parasitics, which the
sign-off run gives, and whether the 18 port registers more than 30 ps late
pass sign-off's rule.


From a clean checkout
---------------------

``make cts`` on the placed database of run5 (pins on tracks, the stitch's
net rename) ran the stitch, ``flow/clock.tcl`` and the slice check in 9
minutes 50 seconds on 6 threads::

    ss: setup 13.4 ps, TNS 0.0 ps, hold 20.0 ps, clk mean arrival 344.8 ps, axi_clk 221.0 ps
    ff: setup 228.3 ps, TNS 0.0 ps, hold 14.8 ps, clk mean arrival 203.1 ps, axi_clk 153.2 ps
    tt: setup 152.5 ps, TNS 0.0 ps, hold 18.3 ps, clk mean arrival 254.3 ps, axi_clk 177.7 ps
    clk late: registers 316.1 to 407.7 ps, mean 368.6 ps, 960 port registers, worst +37.6 ps from the mean, 98 beyond 30 ps
    slice registers: 2810, scripted sites: 2810, worst distance 0.000 um, limit 1.0 um

The 98 port registers between 30 and 44 ps from the mean meet 5% of the
period but not 30 ps. Which of the two binds is for the sign-off run to
show; no full run has been made yet.
