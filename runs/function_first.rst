First bench, coverage and mutant runs
=====================================

These were the first sign-off runs of the function group on the complete
RTL and the top-level testbench: ``signoff run signoff/genzano_lfc.toml
--only lock,design,bench``, then ``--only coverage`` and ``--only mutants``
in folders of their own, on 8, 2 and 6 cores.

Bench
-----

All eleven runs passed. The sustained RGBA8 run printed::

    FIGURE rgba8_cycles_per_warp 8.000

which the goal of the specification bounds at 8.4. The runs together took
3.1 s of simulation, and Verilator's build of the bench about 70 s. The
first version of the bench took 41 minutes to build, because Verilator
inlined its large tasks into one 42 MB C++ function. Marking the heavy
scoreboard functions ``no_inline_task`` brought the largest file to 1.9 MB.
The bench was also seen to fail on each of 13 faults put between it and
the design in a scratch build (data, index, mask and bank of a write,
sector data and index, descriptor fields, a withdrawn stalled write,
``l1_ready`` and ``desc_ready`` dropped, wrong or late read data).

Coverage
--------

::

    PASS  coverage     3 of 3 items passed, 98 s

Lines 100%, branches 99.5%. The one branch not reached is the hold arm of
the format enable register in the register set (``else if (enable_write)``
with no write). That register's clock gate opens only for a write or a
reset, so the arm is never reached by any input.

Mutants
-------

::

    PASS  mutants      2 of 2 items passed, 175 s

The draw of 30 over all modules caught 29, with one replaced as
equivalent, and the 20 in control logic caught 18 with two replaced as
equivalent. Three survivors remain, all on clock-gate enables:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run shows it
   * - 17
     - slot table entry 5, status gate enable stuck at 1
     - every register behind the gate has its own load condition, so a
       gate that is always open changes no value
   * - 93
     - merge, macro 3 even word gate enable stuck at 1
     - the word register then loads every cycle, but the macro's write
       enable is a separate flop, so only idle SRAM pins change
   * - 101
     - slot table entry 11, write hit term of the status gate stuck at 1
     - as mutant 17

We found no input sequence that shows these three, and they stay listed
here as survivors. A proof that they change no output was not completed by
the command within its time, and we have not written one.

CI now runs lock, design, bench, coverage and mutants on every landing.
