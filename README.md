# Genzano-LFC

Genzano-LFC is the load format-conversion return unit of a GPU shader core.
It takes the 32-byte sectors of typed buffer and image loads from the L1 data
cache, converts every element (UNORM, SNORM, integer, FP16, R11G11B10 and
RGB9E5 among 42 formats) to 32-bit registers bit-exactly, parks them in slot
SRAM, and drains whole registers of 16 threads to the register file with the
load's swizzle and default fill. A small AXI4-Lite register set holds the
format enables, slot status and error counters, and answers SLVERR to an
access outside its map. The block is hardened flat on ASAP7 at 1.125 GHz
(889 ps at SS, 0.63 V, 100 C) with about 47,000 cells and eight
`fakeregfile_128x64` macros, on an L-shaped outline of 183.6 by 131.76 um
whose north-east notch (73.44 by 60.48 um) holds the neighbouring
register-file bank.

![Final layout](doc/images/final.png)

The picture is release 1.1.1's final database from rel9 (made by
`flow/layout_picture.py`, as `make picture-final` does): macros dark grey
with their pin edge in yellow, registers coloured by unit (sector input
cyan, shuffle blue, conversion lanes orange, merge green, slot table
purple, drain red, register set brown), other cells grey, pins black, the
notch light grey. Fill and wires are not drawn.

## Releases

Each release is named by its commit. Tags are not used, because they do not
come through a landing.

| release | commit | what it is | verdict |
|---|---|---|---|
| 1.0 | 3f68c13 | the first layout | SIGNOFF PASS in rel5, rel7 and rel8 |
| 1.1 | 0746f48 | release 1.0 with the ECO `slverr` (SLVERR responses) | SIGNOFF PASS in rel7 and rel8 |
| 1.1.1 | 89bf039 | a new layout of the RTL with SLVERR, with three repairs | SIGNOFF PASS in rel9 |

Releases 1.0 and 1.1 have three faults that release 1.1.1 repairs:

- A sector for an idle slot, handshaken at the edge of that slot's
  descriptor, is taken into the new load when it has to wait a cycle in the
  accept register (behind a two-phase sector). The load then writes the
  stray data, its real sector is dropped as a duplicate, and
  `ERROR_SECTOR_IDLE` does not count (run record "Stray sector at the edge
  of its slot's descriptor").
- The notch is 73.44 by 58.32 um, 44.3% of the height where 45% is
  required, so a bank planned to 45% overlaps the block by 0.97 um along
  the notch's horizontal edge.
- No sign-off mode timed `scan_en`, which every mode held by case analysis.

Release 1.1.1 has the ports and the register set of release 1.1, but a
different outline (the notch is 2.16 um taller) and a different layout, so
its abstract is not interchangeable with release 1.1's.

The ECO `slverr` that made release 1.1 (its patches, scripts, make rules and
sign-off configuration in `eco/slverr/`, with `flow/eco_functional.tcl`,
`flow/eco_cones.py` and `flow/eco_design.py`) is not part of the build or of
CI any more. It runs at commit 0746f48, where `make signoff` builds and signs
off releases 1.0 and 1.1.

## Targets and results

Every figure comes from rel9, release 1.1.1 (run record "Release build
rel9").

| target | limit | result |
|---|---|---|
| outline | 1.4:1 L, notch at least 40% of the width and 45% of the height | 183.6 by 131.76 um, notch 73.44 by 60.48 um (40.0% by 45.9%) |
| clock at SS with 5% OCV, 27 ps uncertainty, scan flops | 889 ps | func: WNS +18.7 ps at SS, extracted |
| hold at FF and every corner | 0 ps | +3.9 ps at FF, +10.5 ps at TT, +12.7 ps at SS |
| capture mode at 200 MHz, `scan_en` timed | 0 ps | hold +3.9 ps at FF, setup +811 ps or more; `scan_en` alone +23.1 ps hold at FF and +2,266 ps setup at SS |
| clock pin slew | 60 ps at TT | 45.52 ps |
| cells | about 50,000 (limit 100,000) | 46,837 synthesized, 55,136 at the end, taps and fill excluded |
| utilization of the L | 46% at start | 46.6% placed, 51.5% at the end |
| SLVT share | at most 28% of cells | 0.3% (173 of 55,136) |
| slice registers at their sites | within 1 um | 2,810 registers, worst 0.000 um at the end |
| port registers against the mean arrival | 5% of the period (44.45 ps) | 39.66 ps at SS, 28.5 ps at TT, 23.0 ps at FF |
| scan | 16 chains within one flip-flop | 16 chains of 461 to 462 with one lockup latch, shift simulation passed |
| sector to slot SRAM | within 10 cycles | 9 at worst, measured at the macro write port on RTL and on both netlists |
| RGBA8 throughput | at most 8.4 cycles a warp | 8.000 (bench run test=workload) |
| line and branch coverage | 90% each | 100% and 99.6% |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (2 survivors, both in the slot table's status gate enable) |
| static IR drop | 3% per rail | 1.37% on VDD (9.61 mV), 1.52% on VSS (10.7 mV) at 77.7 mW |
| DRC, LVS, router markers | none | none: LVS passed, 0 router markers and 0 deck markers |
| detailed routing time | under an hour on 8 threads | missed: 1 h 2 min (7 h 13 min of processor time) beside other runs; 14,696 markers after the first pass |

## Release 1.1.1

- Commit 89bf039. rel9 built it with one `make signoff
  SIGNOFF_FLAGS=--record` from a fresh clone, and signed it off again with
  `make signoff SIGNOFF_FLAGS=--record` at 89bf039, whose inputs to every
  layout stage are the first run's (run record "Release build rel9").
- Verdict: SIGNOFF PASS in both runs, 28 checks passed, not applicable:
  frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults
  and record (the run wrote the record). Our own checks passed. `signoff
  run --release` on the same database: SIGNOFF PASS, 29 passed, its
  record check passing on the 16 recorded figures. Nothing is open in
  `signoff/pending`.
- Hand-off: `make handoff` builds the views into
  `build/genzano_lfc/handoff/`: the GDS with fill, the abstract LEF of the
  L, the final netlist and one without physical cells, one SPEF (ASAP7 has
  one set of extraction rules, and the timing corners differ by library
  only), the SDC of `func`, `shift` and `capture`, and Liberty models at SS,
  TT and FF, each written in its own session and without driving cells on
  the inputs. The abstract is checked against the GDS, and sampled arcs of
  each model against the block's own timing. The integration notes
  (doc/integration.rst) give rel9's figures and the margins that the top
  adds with the models.
- Detailed routing missed the aim of one hour, as it ran beside other work.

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
the placed database. A clean clone of dc2b089 took 7 minutes 17 seconds on
a 15-core machine, with the locked limits beside it and an empty HOME, and
one of 89bf039 took 10 minutes 8 seconds at low priority beside the second
sign-off of rel9.

Other targets: `make synth`, `make floorplan`, `make place`, `make
check-floorplan`, `make check-fourstate`, `make signoff-early` and `make
picture`. The back end continues with `make cts` (scan stitch, scan enable
tiles, clock trees, repair), `make grt` (placement padding, global routing,
repair of slew, setup, hold and capture-mode hold), `make route` (detailed
routing), `make eco` (repair on the routed database with extracted
parasitics, then a detailed route of the changed nets only), `make final`
(fill, final database, netlist, DEF and GDS), `make views` (SPEF, abstract
LEF, both netlists, constraints and a Liberty model for each corner),
`make check-scan` and `make picture-final`. `make signoff` runs every
check of the `signoff` command and then our own, and fails if any fails.
`make handoff` gathers the hand-off views in one folder after checking the
abstract against the GDS and the Liberty models against the block's own
timing.

### Run times

Every stage runs on 8 threads, pinned in the Makefile, because the detailed
router repeats a result exactly only at a fixed thread count (rel3, rel4,
rel5, rel7 and rel8 gave the same markers after every pass for release
1.0). Run times vary with the machine and what else runs on it, so each is
given with its processor time where it was measured, and the number of
markers after the router's first pass is the stable figure of
routability.

| run | step | wall time | processor time |
|---|---|---|---|
| rel9 | `make signoff` (release 1.1.1 from a fresh clone, beside other runs) | 1 h 36 min | not measured |
| rel9 | of which detailed routing | 1 h 2 min | 7 h 13 min |
| rel9 | `make signoff` again, on the built stages | 11 min | not measured |
| rel9 | `make handoff` | 1 min 25 s | not measured |
| rel8 | `make signoff` (releases 1.0 and 1.1 from a fresh clone, alone) | 1 h 53 min | 11 h 8 min |
| rel8 | of which detailed routing | 50 min | 6 h 7 min |

`ROUTE_LAST_PASS=0` stops the router after its first pass, and
`SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of release 1.1.1, one module per file, with the package `genzano_lfc_pkg` |
| tb/ | top-level testbench and its scoreboard package; `tb/models/` holds our behavioural model of `fakeregfile_128x64` (the kit's has other ports) and a clock-gate model for unit simulations |
| eco/ | the ECO `slverr` that made release 1.1, which runs at commit 0746f48: RTL and bench patches, the ECO script, its make rules and its sign-off configuration |
| model/ | bit-exact Python reference model and the generator of `tests/cases/` |
| tests/cases/ | conversion vectors and the slot-memory mapping table, made by `model/generate_cases.py` |
| doc/ | the plan (specification, floorplan and clocking), the interface, integration notes and the design review table |
| constraints/ | SDC for the `func`, `shift` and `capture` modes |
| flow/ | our Tcl flow (setup, synthesis, floorplan, macros and pins, power grid, placement, clock trees, routing, final views, and the steps of the ECO `slverr`, which run at 0746f48), the scan swap and stitch scripts, slice placement, the floorplan, slice, scan and four-state checks, the picture script, and the hand-off views and timing models |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| runs/ | the run table and a record of each run that decided something |

## Own checks

The `signoff` command makes every sign-off check. Our own scripts cover what
it does not measure: `flow/check_floorplan.py` (utilization of the L, the
notch kept free and blocked, pin sides, macro orientation and channels,
routing layers and signal wires above M7, the SLVT share, and with
`--routed` that every signal net has wires), `flow/check_slices.py` (slice
registers within 1 um of their sites), `flow/check_scan.py` (chain count and
balance, and a shift through every chain), `flow/check_fourstate.sh` (no
control output unknown after reset, Icarus, the response outputs
included) and the model's `--check`. `make signoff` runs all of them on
the final database. Each was seen to fail once on a bad input (run records
"Flow checks on bad inputs" and "Capture-mode hold between clk and
axi_clk"), and the one-sided notch check of the floorplan check again on
a placed database whose notch starts one row higher (run record "Release
build rel9").
Skew and insertion delay at the port registers are measured by the
`signoff` command's clocks check, so we keep no script of our own for them.

Besides `func` and `shift`, the sign-off configuration times a `capture`
mode: both clocks from the tester at 200 MHz without the divider's delay,
every port at the shift budget, and `scan_en` free, so that its tree to
every scan flop and clock gate is timed against the tester's edges. It
exists for hold between the two clocks, which differs there (run record
"Capture-mode hold between clk and axi_clk"), and for `scan_en`, which
`func` holds at 0 and `shift` at 1. The flow repairs that hold at global
route and in the ECO stage.

`flow/check_abstract.py` (the abstract against the GDS: pins, sides,
layers and the L) and `flow/compare_model.tcl` (sampled arcs of each
Liberty model against the block's own timing) run in `make handoff`, and
each was seen to fail on bad inputs (run record "Hand-off views and their checks").
`flow/timing_model.tcl` fails when an input of the block is still driven
while its model is written, and was seen to fail on three bad inputs (the
same record, section rel8).
`flow/ir_estimate.tcl` estimates the static drop of a placed database to
design the grid, and `flow/integration_figures.py` writes the generated
tables of the integration notes from a build's sign-off run.
