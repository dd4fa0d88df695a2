Bench checks at the slot memory write port
==========================================

The specification asks that a sector's results reach slot SRAM within 10
cycles of the sector handshake when there is no contention. Until now only an
assertion in the write path checked this, and assertions are gone from a
netlist. Three mutants on clock-gate enables also survived the bench. We moved
the latency check to the macro pins and added two rules on the write port,
so that RTL, mutant and gate-level runs all check them.

What was added
--------------

The model of ``fakeregfile_128x64`` now copies the write pins it samples at
each clock edge into a package, ``fakeregfile_128x64_probe``, one entry per
macro. The same model stands in the RTL, in the mutated design and in both
netlists, and it finds its bank number from its instance name
(``bank[N].u_ram``). The testbench reads the package at every falling edge
and checks the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - sector latency
     - every word of a sector that passed the lookup is written within 10
       edges of the handshake (``l1_valid`` and ``l1_ready``). Words are
       matched to sectors by slot, thread and component, with thread pair p
       of component c in macro p XOR g(c). A disabled format is not timed.
   * - no empty write
     - a macro is written only with some mask bit set
   * - data pins hold
     - the data pins of a 32-bit word change only at an edge that writes
       that word, except on the edge after each reset edge
   * - probe alive
     - each of the eight models has seen as many edges as the bench

Every run prints one line that is easy to grep, for example::

    sector latency: worst 9, limit 10 edges, 640 sectors, 0 late, 0 never written, 20480 slot memory words

The clk reset test also gained the shortest reset the interface allows,
``rst_n`` low for three edges, while RGBA8 loads keep every lane busy. A
failing run now ends with ``$fatal``, so the bench exits with status 1
instead of 0.

Mutants
-------

Run with ``--only design,bench,coverage,mutants`` on a copy of the
configuration whose synthesis netlist is the release build's::

    PASS  bench        15 of 15 items passed, 209 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  mutants      2 of 2 items passed, 419 s

Coverage stays at 100% of lines and 99.5% of branches. The draw over all
modules catches 29 of 30 as before, and the control draw now catches 19 of 20
(95%, was 90%).

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - mutant
     - verdict
     - notes
   * - 93
     - caught by ``test=reset_clk,seed=3``
     - The mutant is on the write enable of macro 3, not on a word gate:
       ``result_valid[6]`` stuck at 1 in the term that sets ``enable``. Macro
       3 is then written in every phase, with an all-zero mask when lanes 6
       and 7 have no result. The new rule reports ``slot memory bank 3:
       written with every mask bit low`` at cycle 109.
   * - 17
     - survives
     - slot table entry 5, status gate always open
   * - 101
     - survives
     - slot table entry 11, status gate always open

For 17 and 101 we found no test that signoff accepts. The only effect is extra
clock edges on the entry's status flops. We found no cycle without a slot
event in which their next state differs from the present one, so no port and
no macro pin changes. A check on the gate itself has to name the slot table from the
bench. We tried a hierarchical reference to
``dut.u_write_path.u_slot_table.entry[5].status_load`` in a scratch copy of
the bench:

* The design check fails: ``bench/inside: 1 places where the bench reaches
  inside the design``.
* The mutated design is flattened into one module, so the build fails with
  ``Can't find definition of 'u_write_path' in dotted scope/variable``.

A netlist has no such hierarchy either, and no define tells the bench which
form of the design it is built around. We did not compile that case.

Sector latency
--------------

.. list-table::
   :header-rows: 1

   * - design
     - run
     - worst latency (edges)
   * - RTL
     - bench check, all 11 runs
     - 9
   * - synthesis netlist
     - gatesim, 11 runs from 4 starts each
     - 9
   * - final netlist
     - gatesim, 11 runs from 4 starts each
     - 9

The gate-level runs used ``--only gatesim`` on a copy of the configuration
that points at the synthesis netlist, final database and GDS of an earlier
build of the same RTL. All 88 runs passed (``PASS gatesim 22 of 22 items
passed, 308 s``). The worst case, 9, is a two-phase sector that waited one
cycle behind another sector's second phase, as the plan describes.

Bad inputs
----------

Each check was seen to fail once, in scratch builds outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - result
   * - model copy whose write port acts 2 edges late, ``test=workload``
     - exit status 1, ``sector latency: sector 1 of load 0 ... has 16 words
       not in slot memory at edge 31 (limit 10 edges)``, then ``sector
       latency: worst 11``
   * - model copy 1 edge late, ``test=workload``
     - passes with ``worst 10``, the limit
   * - merge copy with every word gate enable tied high,
       ``test=reset_clk,seed=3``
     - ``slot memory bank 0: data pins of word 0 changed with no write of
       that word`` at cycle 518, the short reset. ``test=workload`` passes,
       since the gate makes no difference away from a reset.
   * - mutant 93
     - ``written with every mask bit low``, above

Not run
-------

The full sign-off was not run, nor ``make check-scan``, which also simulates
the macro model. ``flow/check_fourstate.sh`` passed with the new model. The
data-pin rule counts on the reset acting two edges after ``rst_n``, as the
two-flop synchronizer does. A change there would make the rule fail on good
RTL. The bank number comes from the instance name, so a netlist that renamed
the macros would fail the probe check.
