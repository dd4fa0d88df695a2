Scan stitch and scan ports ahead of the clock tree
==================================================

This run took the placed database of the current netlist (46,848 cells at
synthesis, worst placed slack +49.9 ps) through ``flow/scan_stitch.py`` and
``flow/check_scan.py``, and then into the first clock tree run. It found two
faults between placement and the tree, one in the stitched netlist and one
in the scan ports.

Stitched netlist
----------------

The stitch itself was clean::

    scan_stitch: domain clk: 7087 flops
    scan_stitch: domain axi_clk: 299 flops
    scan_stitch: 7386 flops in 16 chains of 461 to 462, 1 lockup latches, chain wire 14344 um

The shift simulation then failed on chain 0 alone::

    check_scan: FAIL axi_clk late: chain 0 shows no shifted pattern (last scan_out bits x0x000x0xx000xxx)

The RTL ties ``scan_out`` low, and synthesis gave every tied output one
constant net named ``scan_out[0]``, driven by a ``TIELOx1``, which also drives
``axi_bresp[1:0]`` and ``axi_rresp[1:0]``. The stitch moves port
``scan_out[0]`` onto the last flop of chain 0, but the constant net keeps
its loads and its name. ``write_verilog`` then prints port and net under the
same name, so the netlist reads ``assign scan_out[0] = _01212_;`` next to the
tie cell driving ``scan_out[0]``, and the port has two drivers. The
database itself is connected correctly.

Renaming the constant net (to ``scan_out_0_const``) in a scratch copy of the
stitched database was enough for the simulation to pass::

    check_scan: 7386 scan flops and 1 lockup latches in the netlist, 558 shift cycles at 5 ns
    check_scan: PASS

The lasting fix belongs in the stitch script, which should rename a constant
net that keeps other loads when it takes a port off it. Until then
``flow/clock.tcl`` stops on any net that carries a port's name without being
on that port. On the unchanged stitched database it printed::

    Error: nets named after ports they are not on: {scan_out[0]}

Scan ports
----------

The first tree run then found 6,971 endpoints failing setup at the slow
corner, all on ``SE`` pins, with a worst slack of -1,314 ps. ``scan_en`` drove
7,552 pins on one unbuffered net. Placement holds ``scan_en`` at 0 by the
functional SDC's case analysis, and ``buffer_ports`` and ``repair_design``
both pass over a constant input. The stitch also joined ``scan_in`` and
``scan_out`` straight to their flops, so none of the 33 scan ports had the
port buffer that sign-off asks for on a switching port.

The clock stage now frees ``scan_en`` for its own session and buffers the scan
ports before the tree. ``buffer_ports -inputs`` added 17 buffers (``scan_en``
and the 16 ``scan_in``) and left the buffered inputs alone. For outputs it is
no use, since in a trial it buffered all 599 outputs again, 583 of them
already buffered, so each ``scan_out`` gets its own ``BUFx2`` from the
script. ``repair_design`` then built the ``scan_en`` tree (147 buffers on 8
nets, 8 slew and 1 capacitance violations repaired).

Setup from ``scan_en`` is dropped in the flow's sessions only. In the
functional mode it has no meaning, since sign-off holds the pin low, and in
shift it has a 2 ns input delay in a 5 ns period. Hold stays timed, so the
``scan_en`` tree and the ``QN`` to ``SI`` paths get hold repair with the
functional ones. With that, setup repair started from 64 failing endpoints
at -96.6 ps instead of 6,971.

.. list-table::
   :header-rows: 1

   * - figure
     - first tree run
     - with the scan ports buffered
   * - scan port buffers
     - 0 of 33
     - 33
   * - ``scan_en`` net fanout
     - 7,552
     - buffered by ``repair_design``
   * - setup endpoints failing before repair (SS)
     - 6,971
     - 64
   * - worst setup slack before repair (SS)
     - -1,314 ps
     - -96.6 ps

Not checked: shift-mode setup on the ``scan_en`` tree, which only the
sign-off run times (5 ns period), and the shift simulation on the routed
netlist.


Fix in the stitch
-----------------

``flow/scan_stitch.py`` now renames a constant net that keeps other loads
when it takes a ``scan_out`` port off it (``scan_out_0_constant``). On the
placed database of the pin fix, the stitch and the shift simulation gave::

    scan_stitch: 7386 flops in 16 chains of 461 to 462, 1 lockup latches, chain wire 14757 um
    check_scan: 7386 scan flops and 1 lockup latches in the netlist, 558 shift cycles at 5 ns
    check_scan: PASS
