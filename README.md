# Genzano-LFC

Genzano-LFC is the load format-conversion return unit of a GPU shader core.
It takes the 32-byte sectors of typed buffer and image loads from the L1 data
cache, converts every element (UNORM, SNORM, integer, FP16, R11G11B10 and
RGB9E5 among 42 formats) to 32-bit registers bit-exactly, parks them in slot
SRAM, and drains whole registers of 16 threads to the register file with the
load's swizzle and default fill. A small AXI4-Lite register set holds the
format enables, slot status and error counters. The block is hardened flat on
ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C) with about 47,000 cells and
eight `fakeregfile_128x64` macros, on an L-shaped outline whose north-east
notch holds the neighbouring register-file bank.

![Final layout](doc/images/final.png)

The picture is the final database of rel5, the build of release 1.0
(made by `flow/layout_picture.py`, as `make picture-final` does): macros
dark grey with their pin edge in yellow, registers coloured by unit (sector
input cyan, shuffle blue, conversion lanes orange, merge green, slot table
purple, drain red, register set brown), other cells grey, pins black, the
notch light grey. Fill and wires are not drawn.

**The block is signed off. Release 1.0 is commit 3f68c13, tagged `v1.0`:
rel5 ended SIGNOFF PASS with our own checks passing and an empty
`signoff/pending`, and `make handoff` built and checked the hand-off views
from it.** rel5 (run record "Release build rel5") is a fresh clone routed
on 8 threads from 845198c, which then moved to 3f68c13 for `make signoff
SIGNOFF_FLAGS=--record` and `make handoff`. Every stage before the ECO has
the same inputs at both commits, so make ran only the ECO and what follows
it; every file it built comes from inputs equal to 3f68c13's. All 28
checks that had something to judge passed: setup, hold and capture-mode
hold at every corner (func SS +11.6 ps, FF hold +2.7 ps), clock pin slew
(42.9 ps at TT against 60), the port registers against the mean arrival
(38.2 ps against 44.45), the static IR drop (1.31% on VDD and 1.53% on VSS
against 3%), power, gatesim (22 of 22), equiv, lvs, routing and drc (no
marker), rtl, structure, crossings, parasitics, electrical and the goals.
`signoff run --release` (the release bars, nothing open) on the same
database then ended SIGNOFF PASS too, with 29 checks passed and the record
within 2%.

The ECO is needed: without it, setup at SS was -5.7 ps and one clock pin
read 66.0 ps at TT on the routed database. Its scratch routes left 18
router markers between rerouted and held nets, which its router check then
found and routed again (run record "ECO route of the changed nets").

runs/signoff.csv holds rel5's figures, written by `--record` (the same as
rel6's, the routed database of rel4 taken through the same ECO). The
integration notes (doc/integration.rst) give rel5's figures.

The RTL is frozen (the plan, section RTL freeze). The outline at 46%
utilization of the L is a bounding box of 183.6 by 131.76 um less a
north-east notch of 73.44 by 58.32 um (inner corner at (110.16, 73.44)),
19,908 um2 of die and 18,564 um2 of core, for 8,539 um2 of placed cells,
taps and macros (macros 2,247 um2). The die area is a goal of the limits
(at most 24,192 um2, the bounding box). A later RTL change needs a reason
from a report, a review finding or a failing test, given in its commit.

## Targets and results

| target | limit | result | run (commit) |
|---|---|---|---|
| clock at SS with 5% OCV, 27 ps uncertainty, scan flops | 889 ps | func: WNS +11.6 ps at SS, extracted (after the ECO; -5.7 ps on the routed database) | rel5 (845198c routed, 3f68c13 from the ECO on) |
| hold at FF and every corner | 0 ps | +2.7 ps at FF, +19.5 ps at SS, +11.3 ps at TT | rel5 |
| capture mode at 200 MHz | 0 ps | hold +2.7 ps at FF, setup +815 ps at SS | rel5 |
| clock pin slew | 60 ps at TT | 42.9 ps (66.0 ps on the routed database, 65.96 ps at rel3's sign-off) | rel5 |
| cells | about 50,000 (limit 100,000) | 46,840 synthesized, 56,329 at the end (taps and fill excluded) | rel5 |
| utilization of the L | 46% at start | 46.2% placed, 51.5% at the end | rel5 |
| SLVT share | at most 28% of cells | 0.4% (250 of 56,329) | rel5 |
| slice registers at their sites | within 1 um | 2,810 registers, worst 0.000 um at the end | rel5 |
| port registers against the mean arrival | 5% of the period (44.45 ps) | 38.2 ps at SS, 34.2 ps at TT, 32.0 ps at FF (48.9 ps at SS in rel2, before the early registers got their buffers) | rel5 |
| scan | 16 chains within one flip-flop | 16 chains of 461 to 462 with one lockup latch, shift simulation passed | rel5 |
| sector to slot SRAM | within 10 cycles | 9 at worst, measured at the macro write port on RTL and on both netlists | run record "Bench checks at the slot memory write port" (07b07be) |
| RGBA8 throughput | at most 8.4 cycles a warp | 8.000 | rel5 (bench run test=workload) |
| line and branch coverage | 90% each | 100% and 99.5% | rel5 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (2 survivors listed) | rel5 |
| static IR drop | 3% per rail | 1.31% on VDD (9.1 mV), 1.53% on VSS (10.7 mV) at 77.8 mW | rel5 |
| DRC, LVS, router markers | none | none: LVS passed, 0 router markers and 0 deck markers on the ECO database (18 router markers after the ECO's scratch routes, 0 after its router check) | rel5 |
| detailed routing time | under an hour on 8 threads | not met: 3 h 1 min beside other runs (2 h 45 min in rel4), 13,692 markers after the first pass (14,125 in rel2, 13,606 before the spread placement) | rel5 |

## Release 1.0

- Commit: 3f68c13, tagged `v1.0`. Built as rel5 on 8 threads (run record
  "Release build rel5"): `make route` in a fresh clone of 845198c, whose
  inputs to every stage before the ECO equal 3f68c13's, then `make signoff
  SIGNOFF_FLAGS=--record` and `make handoff` at 3f68c13.
- Verdict: SIGNOFF PASS, 28 checks passed, not applicable: frozen, antenna
  (the kit has no antenna rules), rebuilt, levels, faults and record (the
  run wrote the record). Our own checks passed. `signoff run --release` on
  the same database at 3f68c13: SIGNOFF PASS, 29 passed.
- Open rows of `signoff/pending`: none.
- Misses that are not sign-off checks: detailed routing took 3 hours 1
  minute against the aim of one hour, with 13,692 markers after the first
  pass against 5,000.
- Hand-off (`make handoff`, into `build/genzano_lfc/handoff/`): the GDS with
  fill, the abstract LEF of the L, the final netlist and one without
  physical cells, SPEF at SS, TT and FF (one extraction with the rules that sign-off uses), the SDC
  of `func`, `shift` and `capture`, and Liberty models at SS, TT and FF,
  each written in its own session. The abstract was checked against the
  GDS, and sampled arcs of each model against the block's own timing (run
  record "Hand-off views and their checks", section rel5). The integration
  notes (doc/integration.rst) give the figures that the chip needs, from
  rel5.

Run records are in runs/, each under its title, with the run table in
runs/table.rst. Figures at placement use the platform's per-layer wire
estimates. The SRAM has only a typical timing view, so every figure that
involves its pins is an estimate.

## Building and testing

The project needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD, Yosys with its slang front end, Verilator, Icarus
Verilog, KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, GNU
make and Python 3.11 (standard library only). `build/` may be a link to a
cache folder; every stage reruns when the content of its inputs changes.

The test command, which `.ci/run` calls on every landing:

    make ci

It runs the reference model's self-check, verifies the committed test
cases and runs the four-state reset simulation (`make check-fourstate`),
then `signoff run signoff/genzano_lfc.toml --only
lock,design,bench,coverage,mutants`, then the flow through placement with
its own checks (`make place check-floorplan`) and `signoff run --early` on
the placed database. A clean clone of 5b45ff1 took 13 minutes 27 seconds on
this 15-core machine, with an empty HOME and a sign-off run beside it.

Other targets: `make synth`, `make floorplan`, `make place`, `make
check-floorplan`, `make check-fourstate`, `make signoff-early` and `make
picture`. The back end continues with `make cts` (scan stitch, scan enable
tiles, clock trees, repair), `make grt` (placement padding, global routing,
repair of slew, setup, hold and capture-mode hold), `make route` (detailed
routing), `make eco` (repair on the routed database with extracted
parasitics, then a detailed route of the changed nets only), `make final` (fill, final
database, netlist, DEF and GDS), `make views` (SPEF, abstract LEF, both
netlists, constraints and a Liberty model for each corner), `make
check-scan`, `make picture-final` and `make signoff`, which runs every check
of the `signoff` command and then our own. `make handoff` gathers the
hand-off views in one folder after checking the abstract against the GDS
and the Liberty models against the block's own timing.

Every stage runs on 8 threads, pinned in the Makefile, because the detailed
router repeats a result exactly only at a fixed thread count (rel3, rel4
and rel5 gave the same markers after every pass). Run times of release 1.0
(rel5) on this machine, from a fresh clone: synthesis to global routing 43
minutes, detailed routing 3 hours 1 minute (2 hours 45 minutes in rel4,
which ran alone), so `make route` about 3 hours 45 minutes; then `make
signoff` 57 minutes (the ECO 33, fill, views and models 3, the `signoff`
run 22 and our own checks 2), and `make handoff` about 4 minutes more. A
whole release is therefore about 4 hours 45 minutes. The ECO stage keeps the routed
database when its repair changes no cell. Otherwise it routes only the
changed nets, in scratch sessions that hold every other wire, then checks
the merged wires with the router and routes the nets of each marker again
together, up to three rounds (run record "ECO route of the changed nets").
These run outside CI.
`ROUTE_LAST_PASS=0` stops the router after its first pass, and
`SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, with the package `genzano_lfc_pkg` |
| tb/ | top-level testbench and its scoreboard package; `tb/models/` holds our behavioural model of `fakeregfile_128x64` (the kit's has other ports) and a clock-gate model for unit simulations |
| model/ | bit-exact Python reference model and the generator of `tests/cases/` |
| tests/cases/ | conversion vectors and the slot-memory mapping table, made by `model/generate_cases.py` |
| doc/ | the plan (specification, floorplan and clocking), the interface, integration notes and the design review table |
| constraints/ | SDC for the `func`, `shift` and `capture` modes |
| flow/ | our Tcl flow (setup, synthesis, floorplan, macros and pins, power grid, placement, clock trees, routing, final views), the scan swap and stitch scripts, slice placement, the floorplan, slice, scan and four-state checks, the picture script, and the hand-off views and timing models |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| runs/ | the run table and a record of each run that decided something |

## Own checks

The `signoff` command makes every sign-off check. Our own scripts cover what
it does not measure: `flow/check_floorplan.py` (utilization of the L, the
notch kept free and blocked, pin sides, macro orientation and channels,
routing layers and signal wires above M7, the SLVT share, and with
`--routed` that every signal net has wires), `flow/check_slices.py` (slice
registers within 1 um of their sites), `flow/check_scan.py` (chain count and
balance, and a shift through every chain), `flow/check_fourstate.sh` (no
control output unknown after reset, Icarus) and the model's `--check`. `make
signoff` runs all of them on the final database. Each was seen to fail once
on a bad input (run records "Flow checks on bad inputs" and "Capture-mode
hold between clk and axi_clk"). Skew and insertion delay at the port
registers are measured by the `signoff` command's clocks check, so we keep
no script of our own for them.

Besides `func` and `shift`, the sign-off configuration times a `capture`
mode: scan enable low, both clocks from the tester at 200 MHz without the
divider's delay, and every port at the shift budget. It exists for hold
between the two clocks, which differs there (run record "Capture-mode hold
between clk and axi_clk"), and the flow repairs that hold at global route
and in the ECO stage.

`flow/check_abstract.py` (the abstract against the GDS: pins, sides,
layers and the L) and `flow/compare_model.tcl` (sampled arcs of each
Liberty model against the block's own timing) run in `make handoff`, and
each was seen to fail on bad inputs (run record "Hand-off views and their checks").
`flow/ir_estimate.tcl` estimates the static drop of a placed database to
design the grid, and `flow/integration_figures.py` writes the generated
tables of the integration notes from a build's sign-off run.
