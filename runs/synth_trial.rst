Trial synthesis of the full RTL
===============================

This was the first synthesis of the whole block, once the write path, drain
and register set had landed. It answers the question the plan left open on
lane count: whether 16 lanes fit the 50,000-cell budget.

We ran ``make synth`` (Yosys 0.69 with the slang front end, flat, registers
named after their RTL signals, LVT cells, ABC mapped for delay against the
889 ps clock, ``DFFHQx4`` barred). Yosys reported::

       47645 7.94E+03 cells
        7287 2.12E+03   DFFHQNx1_ASAP7_75t_L
           8  2.2E+03   fakeregfile_128x64
      Chip area for module '\genzano_lfc': 7937.582180

The netlist holds 166 ``ICGx1`` clock gates, all of them from the RTL's
wrapper. The first synthesis, of the RTL as it stood about twenty minutes
before, gave 48,060 cells and 7,259 flip-flops, and the one after the next
drain change (run3) gave 46,848 cells and 7,386 flip-flops, so the count is
settling.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - synthesis
   * - cells, macros included
     - 50,000 after repair
     - 47,645 (3,333 of them buffers that placement removes)
   * - flip-flops
     - 7,600
     - 7,287
   * - standard cell area
     - 7,700 um2 with scan flops
     - 5,690 um2, 6,267 um2 after the swap to scan flops
   * - macro area
     - 2,250 um2
     - 2,247 um2

The cell count is under the planned 50,000, so ``LANES`` stays at 16. The
floorplan is sized from the area after the scan swap (6,267 um2 of cells and
2,247 um2 of macros at 46%), which gives a die of 184.0 by 131.8 um with the
inner corner of the notch at (110.6, 73.4). That is a little smaller than the
plan's 192 by 137 um, because the plan sized for 50,000 cells.

Not checked here: equivalence of the netlist with the RTL, and gate-level
simulation. Both belong to the sign-off run.
