First floorplan, macros and grid
================================

These runs took the first full netlist through ``flow/floorplan.tcl``,
``flow/macros.tcl`` and ``flow/pdn.tcl``. Three problems stopped them, and
each one changed the scripts.

Scan flops
----------

The floorplan swaps every ``DFFHQN`` for its ``SDFH`` twin, so that placed
timing sees the scan flop's clock-to-output. ``swapMaster`` refused::

    [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L u_axi_reset_sync.held$_DFF_P_

The scan flop has two more pins, and OpenDB only swaps masters with the same
pins. The script now destroys each flop and creates the scan flop under the
same name with the same connections. With the swap done, ``check_setup``
listed 7,259 unconstrained endpoints, one for each floating ``SI`` pin::

    unconstrained endpoint u_write_path.u_slot_table.lookup_valid$_DFF_P_/SI

Until the chains are stitched, each ``SI`` took its own flop's ``QN``,
which kept the pin timed. The swap has since moved out of the floorplan into
its own stage, ``flow/scan_swap.py``, between the grid and the slice
placement. It ties each ``SI`` to the flop's own ``D`` and stops on any
register without a scan twin. The floorplan still sizes the core with every
flip-flop counted at its scan twin's area, so the die did not change.

Reset synchronizers
-------------------

``check_setup`` also listed the first stage of both reset synchronizers::

    Warning: There are 2 unconstrained endpoints.
      u_axi_reset_sync.meta$_DFF_P_/D
      u_reset_sync.meta$_DFF_P_/D

The reset pins have no input delay, only the ``set_max_delay`` bound, and
check_setup does not count that bound. The early sign-off run on the
netlist passed ``constrained`` with the same SDC and noted ``timed by
set_max_delay alone, with no port budget: axi_rst_n, rst_n``. Our own check
now accepts an endpoint that check_setup lists only when a bounded path
reaches it (slack 862.5 ps on both), and fails on any other.

Power grid
----------

The first grid joined M6 straight to the M8 mesh, through via stacks with no
M7 straps. pdngen stopped::

    [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (181.8720, 78.4170) on M6 for nets: VDD, VSS
    [WARNING PDN-0178] Remaining channel (2.1600, 78.4170) - (110.5200, 129.6090) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

With the grid ending at M6 the same script built cleanly, so the fault was in
the connection upward: M6 and M8 both run horizontally and never cross, so
there was nothing for the via stack to land on. The grid now has M7 straps
(0.544 um every 21.6 um, under the mesh), connected to M6 with a cut pitch of
0.078 um and M8 to M9 with 0.114 um. Since M7 is the top signal layer, the
script then cuts each strap back to 7 um pieces around the M8 straps of its
net, half an M6 pitch past them on each side, and removes the V6 vias left
outside::

    VDD: 9 M7 straps cut to 46 pieces
    VSS: 9 M7 straps cut to 46 pieces
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The pieces take under 2% of the M7 tracks. pdngen keeps the grid out of the
notch because of the obstructions there (the M8 straps north of the notch's
lower edge stop at x = 93.76 um), and the floorplan check finds no supply
wire inside it.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 184.032 x 131.760 um, notch 73.440 um wide at x = 110.592, 58.320 um high at y = 73.440
   * - utilization of the L at the start
     - 45.7% (6,267 um2 of cells and 2,247 um2 of macros in 18,619 um2)
   * - macros
     - even banks 0, 2, 4, 6 at y = 95.04 um, x = 40.2 to 98.6 um; odd banks 1, 3, 5, 7 at y = 25.92 um, x = 116.2 to 174.7 um
   * - pin channels
     - 12.38 um, one for each facing pair
   * - taps
     - 948 tap cells and 1,736 end caps
   * - grid run time
     - 60 s, most of it in check_power_grid

Not checked yet: IR drop, DRC of the grid's vias, and global routing at the
channel mouths. The cut pitches follow the values known to pass the ASAP7
deck, but no deck has run on this grid.
