Stray sector at the edge of its slot's descriptor
=================================================

A sector for an idle slot, handshaken at the same edge as that slot's
descriptor, must be dropped and counted in ``ERROR_SECTOR_IDLE`` (the
interface, section Requests that meet). Releases 1.0 and 1.1 do that only
when the sector moves on at once. When it has to wait a cycle in the accept
register, behind a two-phase sector that holds the lookup, it is taken into
the new load.

Cause
-----

The slot table registers a descriptor at its handshake and writes the
entry at the next edge. The lookup judges a sector by its entry when the
sector leaves the accept register. A sector that waited leaves two edges
after its handshake, so it meets the entry of the load whose descriptor
came with it, and passes as that load's sector 0. The real sector 0 is then
a duplicate.

An entry is only ever written while it is idle, so any write to the
waiting sector's slot after the sector's handshake means the slot was idle
at the handshake. The accept register now carries a stale bit, set at an
edge where the sector stays in the register and its slot's entry is
written, and cleared by the next handshake. The lookup counts a stale
sector as one for an idle slot and never lets it pass. The bit is one flop
with a synchronous reset, and it adds one gate to the entry check, so the
latency (last phase by edge 9) and the throughput do not change.

Test
----

The ``errors`` run of the testbench now ends with the race itself: an R8
load in slot 3 at edge H-2, its sector 0 at H-1, an R16 load in slot 11 and
a stray sector for slot 11 (data 0xFFFF in every element) at H, then slot
11's real sectors. The test checks its own preconditions (the handshake
edges and ``l1_ready`` low at H+1), reads ``ERROR_SECTOR_IDLE`` at edge H+4,
reads all three sector counters after the loads, and lets the scoreboard
check every write of both loads and their count. It runs with the stray
sector at index 0 and at index 9, which an R16 load never expects, and
then at index 0 with the stray sector in each of the 16 slots (the load
ahead in slot + 8, modulo 16), 18 races in all, with the counters cleared
before each. It was folded into an existing run because the sign-off's
design check allows at most 12 bench runs (a thirteenth failed it).
``+test=stray_sector`` runs it alone. The ``errors`` run grew from about
67,600 to 70,900 edges.

The bench was built with Verilator for each RTL and run with ``+test=errors``.

.. list-table:: The errors run with the race
   :header-rows: 1
   :widths: 30 14 56

   * - RTL
     - result
     - first race (slot 11, index 0)
   * - release 1.0 (3f68c13)
     - BENCH FAIL, 15 failures
     - ``sector_duplicate reads 1, expected 0``. Slot 11's first write
       carries the stray data, and the scoreboard waits for the load until
       ``no handshake for 4000 cycles``.
   * - release 1.1 (3f68c13 with the SLVERR patch)
     - BENCH FAIL, 15 failures
     - the same lines, and ``sector_idle reads 0 at edge 67389, expected 1``
   * - release 1.1.1
     - BENCH PASS
     - ``sector_idle reads 1``, ``sector_unexpected reads 0`` and
       ``sector_duplicate reads 0``, in all 18 races

On releases 1.0 and 1.1 the run stops in the first race, so the later
races are not reached there. Run alone on a copy of the bench, the index 9
race on release 1.1 read ``sector_idle 0``, ``sector_unexpected 1``,
``sector_duplicate 0``. On the mended RTL the other eleven runs pass, and
so does the four-state reset run (``FOURSTATE PASS 152 clk and 76 axi_clk
edges``).

Mutants
-------

With the slot 11 races alone, the sign-off's mutant run left a survivor in
the mend beside the two known ones in the slot table's status gate enable:
``accept_stale`` stuck at 0 in the entry check of slot 9 only. The check is
replicated in every entry, and the races used slot 11. That is why the race
now runs in every slot. A copy of the RTL without the stale term in slot
9's entry fails the new run (``stray sector 0 of slot 9: sector_duplicate
reads 1, expected 0``, 11 failures) and passes the old one.

.. list-table:: Sign-off function groups (``--only design,bench,coverage,mutants``)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slot 11 races (63f2001)
     - every slot
   * - survivors
     - 17, 98, 102
     - 17, 102 (status gate enable)
   * - mutants caught, all
     - not kept
     - 29 of 30 (1 proved equivalent)
   * - mutants caught, control
     - not kept
     - 19 of 20 (2 proved equivalent)
   * - lines, branches
     - not kept
     - 100%, 99.6% (228 of 229)

The first run's folder was emptied by the second, so only its survivor
notes were kept.
