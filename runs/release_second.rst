Release build of the second floorplan
=====================================

rel2 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
bac8797 (later fast-forwarded to 064379a, which changed only the ECO stage
and documents) on 8 threads: the 10.8 um mesh with M6 at 2.7 um, placement
density 0.50, scan enable tiles, and slew and capture-mode hold repair at
global route. Synthesis to global routing took 33 minutes. The detailed
router converged in 2 hours 46 minutes::

    [INFO DRT-0199]   Number of violations = 14125.
    [INFO DRT-0199]   Number of violations = 1821.
    [INFO DRT-0199]   Number of violations = 1252.
    [INFO DRT-0199]   Number of violations = 39.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 19:50:14, elapsed time = 02:46:27, memory = 16857.93 (MB), peak = 20035.52 (MB)

The ECO stage was stopped as it began, since its detailed route does not
finish (run record "Converged route and the first ECO"). The final stage
ran on the routed database itself, and the sign-off command then ran every
check on it with a copy of the configuration that names these files. The
verdict was::

    SIGNOFF FAIL genzano_lfc (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure, crossings, routing, power, ir, drc, lvs, parasitics, slack, clocks, electrical; open: record

Routing, drc, lvs, slack and electrical failed only because their pending
rows no longer had anything to cover. Without the ECO, the route passed
hold at every corner and mode, the capture mode, and slew:

.. list-table:: rel2, extracted, worst of each check
   :header-rows: 1

   * - check
     - SS
     - FF
   * - setup, func
     - +6.3 ps
     - +241.0 ps
   * - hold, func
     - +27.7 ps (scan_in[7] to an SI pin)
     - +7.7 ps
   * - setup, capture
     - +816 ps
     - +852 ps
   * - hold, capture
     - +27.7 ps
     - +7.7 ps
   * - slew
     - 301.7 ps (limit 320)
     - 282.5 ps

What failed
-----------

Each scan enable tile buffer had the name of its own net,
``scan_enable_tile_N``. The written netlist then declares a wire and a cell
of one name, and Yosys stops on it::

    ERROR: Cannot add cell `\scan_enable_tile_0' because a signal with the same name was already created

That stopped rtl, structure, crossings, equiv, gatesim, power and ir, and
left those 74 nets without parasitics. The buffers are now named
``scan_enable_buffer_N`` (0b41f2c). On a copy of rel2's final database with
only those 74 cells renamed (rel2-renamed), the same checks passed:

.. code-block:: text

    PASS  structure    7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  rtl          6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  power        4 of 4 items passed

The IR check of rel2-renamed read 1.33% on VDD (9.32 mV at 77.6 mW),
where the grid study estimated 10.0 mV, and 1.52% on VSS (10.6 mV, estimated 12.5 mV).

One port register of ``clk`` is 48.9 ps early at SS in func
(``u_drain.read_bank[1]``, 293.1 ps against the mean of 342.0 ps), over the
44.45 ps bar. It passed at TT (35.0 ps) and FF (27.2 ps).

Our own checks on rel2's final database: the floorplan check with
``--routed`` passed (SLVT 223 of 55,257 logic cells, the L at 51.1%), and
the slice registers were all on their sites (worst 0.000 um). The scan
shift stopped on the same name clash in Icarus, and passed on rel2-renamed
(16 chains of 461 to 462, one lockup latch, 558 shift cycles).

Not done: runs/signoff.csv was not written (the run was not one the flow
makes unpatched), and ``make handoff`` was not run.

Worst paths
-----------

From the sign-off's timing reports of rel2 (func, extracted, ns):

.. code-block:: text

    setup, SS
    Startpoint: u_write_path.u_slot_table.lookup_phase$_DFF_P_
    Endpoint: u_write_path.u_shuffle.lane_select[4].operand_held[7]$_DFF_P_
                                  0.8890    0.8890   clock clk (rise edge)
                                 -0.0270    1.1516   clock uncertainty
                                 -0.0432    1.1085   library setup time
                                            1.1085   data required time
                                           -1.1022   data arrival time
                                            0.0063   slack (MET)

    hold, FF
    Startpoint: u_write_path.u_sector_input.accept_data[65]$_DFF_P_
    Endpoint: u_write_path.u_sector_input.lookup_data[65]$_DFF_P_
                                  0.0080    0.2429   clock uncertainty
                                  0.0023    0.2347   library hold time
                                            0.2347   data required time
                                           -0.2423   data arrival time
                                            0.0077   slack (MET)
