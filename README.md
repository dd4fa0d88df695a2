# Genzano-LFC

Genzano-LFC is the load format-conversion return unit of a GPU shader core.
It takes the 32-byte sectors of typed buffer and image loads from the L1 data
cache, converts every element (UNORM, SNORM, integer, FP16, R11G11B10 and
RGB9E5 among 42 formats) to 32-bit registers bit-exactly, parks them in slot
SRAM, and drains whole registers of 16 threads to the register file with the
load's swizzle and default fill. A small AXI4-Lite register set holds the
format enables, slot status and error counters, and from release 1.1 it
answers SLVERR to an access outside its map. The block is hardened flat on
ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C) with about 47,000 cells and
eight `fakeregfile_128x64` macros, on an L-shaped outline whose north-east
notch holds the neighbouring register-file bank.

![Final layout](doc/images/final.png)

The picture is release 1.1's final database from rel8 (made by
`flow/layout_picture.py`, as `make picture-slverr` does; equal byte for
byte to rel7's): macros dark grey
with their pin edge in yellow, registers coloured by unit (sector input
cyan, shuffle blue, conversion lanes orange, merge green, slot table
purple, drain red, register set brown), other cells grey, pins black, the
notch light grey. Fill and wires are not drawn.

## Releases

Each release is named by its commit. Tags are not used, because they do not
come through a landing.

| release | commit | what it is | sign-off configuration | verdict |
|---|---|---|---|---|
| 1.0 | 3f68c13 | the frozen design | `signoff/genzano_lfc.toml` | SIGNOFF PASS in rel5 at 3f68c13, and again in rel7 at efdaee8 and in rel8 at 0746f48 |
| 1.1 | 0746f48 | release 1.0 with the ECO `slverr` (SLVERR responses) | `signoff/genzano_lfc_slverr.toml` | SIGNOFF PASS in rel8 at 0746f48 (and in rel7 at efdaee8, with the earlier timing models) |

**Both releases are signed off.** rel8 (run record "Release build rel8")
is one `make signoff SIGNOFF_FLAGS=--record` from a fresh clone, alone on
the machine at 8 threads, followed by `make handoff` and `make handoff
RELEASE=1.0`. The clone was made at e6f0f53 and moved to 0746f48, the
release 1.1 commit, 43 seconds into synthesis; the two commits differ only
in the timing model script and a comment of the model comparison, which
the run read an hour and 21 minutes later, so every file it built comes
from 0746f48's inputs. The verdicts were SIGNOFF PASS for `genzano_lfc`
(28 checks passed) and for `genzano_lfc_slverr` (29 checks passed), with
our own checks passing on both databases, and both hand-offs built and
passed their checks. Nothing is open in `signoff/pending`.

The frozen RTL and scripts still build release 1.0 exactly: rel7's and
rel8's release 1.0 figures equal rel5's (the same router markers after
every pass, and `runs/signoff.csv` written again equal byte for byte). Release 1.1 keeps release 1.0's
ports, pins, pin order, outline, placement and clock tree (the sign-off's
`frozen` check) and adds 44 cells, with 517 nets rerouted.

## Targets and results

Every figure comes from rel8, release 1.1 at 0746f48; rel7 gave the same
figures. Where release 1.0 reads differently, its figure (rel8, at the
same commit) follows in brackets.

| target | limit | result |
|---|---|---|
| clock at SS with 5% OCV, 27 ps uncertainty, scan flops | 889 ps | func: WNS +11.8 ps at SS, extracted (+11.6 ps) |
| hold at FF and every corner | 0 ps | +2.7 ps at FF, +11.3 ps at TT, +19.5 ps at SS |
| capture mode at 200 MHz | 0 ps | hold +2.7 ps at FF, setup +815 ps or more |
| clock pin slew | 60 ps at TT | 42.87 ps |
| cells | about 50,000 (limit 100,000) | 46,740 synthesized (46,840), 56,373 at the end (56,329), taps and fill excluded |
| utilization of the L | 46% at start | 46.2% placed, 51.6% at the end (51.5%) |
| SLVT share | at most 28% of cells | 0.4% (250 of 56,373) |
| slice registers at their sites | within 1 um | 2,810 registers, worst 0.000 um at the end |
| port registers against the mean arrival | 5% of the period (44.45 ps) | 38.16 ps at SS (38.15), 34.2 ps at TT, 32.0 ps at FF |
| scan | 16 chains within one flip-flop | 16 chains of 461 to 462 with one lockup latch, shift simulation passed on both databases |
| sector to slot SRAM | within 10 cycles | 9 at worst, measured at the macro write port on RTL and on both netlists (run record "Bench checks at the slot memory write port", 07b07be) |
| RGBA8 throughput | at most 8.4 cycles a warp | 8.000 (bench run test=workload) |
| line and branch coverage | 90% each | 100% and 99.6% (100% and 99.5%) |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (2 survivors, both in the slot table's status gate enable) |
| static IR drop | 3% per rail | 1.31% on VDD (9.1 mV), 1.53% on VSS (10.7 mV) at 77.8 mW |
| DRC, LVS, router markers | none | none: LVS passed, 0 router markers and 0 deck markers |
| ECO: cells added, removed, moved, nets rerouted | at most 60, 0, 0, 800 (the ECO's goals) | 44, 0, 0, 517 |
| detailed routing time | under an hour on 8 threads | 50 min alone on the machine in rel8 (6 h 7 min of processor time); 2 h 16 min in rel7 beside other runs; 13,692 markers after the first pass in both |

## Release 1.0

- Commit 3f68c13. Signed off in rel5 (run record "Release build rel5") and
  again in rel7 at efdaee8 and in rel8 at 0746f48, whose release 1.0
  stages have the same inputs (in rel8 with 28 checks passed, lock
  among them).
- Verdict: SIGNOFF PASS, 28 checks passed, not applicable: frozen, antenna
  (the kit has no antenna rules), rebuilt, levels and faults. Our own
  checks passed. `signoff run --release` on rel5's database: SIGNOFF PASS,
  29 passed.
- Detailed routing met the aim of one hour only when alone on the machine
  (50 minutes in rel8); beside other runs it took over two hours (see Run
  times).
- Hand-off: `make handoff RELEASE=1.0` builds release 1.0's views into
  `build/genzano_lfc/handoff/` (in rel8, with the timing models of
  0746f48).

## Release 1.1

- Commit 0746f48. The ECO `slverr` (run record "ECO slverr"): the RTL and
  testbench changes are patches in `eco/slverr/`, applied to a copy under
  `build/genzano_lfc_slverr/source`, and `eco/slverr/eco.tcl` copies the
  two changed cones from a synthesis of the copy into release 1.0's final
  database, legalizes them with every other cell locked, routes only the
  changed nets, repairs the new cells on extracted parasitics and hands the
  result to release 1.0's final stage.
- Verdict in rel8: SIGNOFF PASS, 29 checks passed (frozen and goals
  among them), not applicable: antenna, rebuilt, levels, faults and
  record (the run wrote the record). Our own checks passed on the ECO
  database. `signoff run signoff/genzano_lfc_slverr.toml --release` on
  rel8's database: SIGNOFF PASS, 30 passed. rel7 at efdaee8 gave the
  same verdict and figures.
- Hand-off: `make handoff` builds release 1.1's views into
  `build/genzano_lfc_slverr/handoff/`: the GDS with fill, the abstract LEF
  of the L, the final netlist and one without physical cells, one SPEF
  (ASAP7 has one set of extraction rules, and the timing corners differ by
  library only), the SDC of `func`, `shift` and `capture`, and Liberty
  models at SS, TT and FF, each written in its own session and without
  driving cells on the inputs. The abstract is checked against the GDS,
  and sampled arcs of each model against the block's own timing. The
  integration notes (doc/integration.rst) give rel8's release 1.1 figures,
  and the hold margins that the top adds with the models (54, 35 and 26 ps
  at SS, TT and FF).

Run records are in runs/, each under its title, with the run table in
runs/table.rst. Figures at placement use the platform's per-layer wire
estimates. The SRAM has only a typical timing view, so every figure that
involves its pins is an estimate.

## Building and testing

The project needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD, Yosys with its slang front end, Verilator, Icarus
Verilog, KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, GNU
make, patch and Python 3.11 (standard library only). `build/` may be a link
to a cache folder; every stage reruns when the content of its inputs
changes.

The test command, which `.ci/run` calls on every landing:

    make ci

It runs the reference model's self-check, verifies the committed test
cases and runs the four-state reset simulation (`make check-fourstate`),
then `signoff run signoff/genzano_lfc.toml --only
lock,design,bench,coverage,mutants`, the same groups of
`signoff/genzano_lfc_slverr.toml` on the patched copy (`make ci-slverr`),
then the flow through placement with its own checks (`make place
check-floorplan`) and `signoff run --early` on the placed database. A clean clone of 0746f48
(release 1.1) took 8 minutes 26 seconds on a 15-core machine, with the
locked limits beside it and an empty HOME, at low priority beside rel8's
synthesis and placement; a clean clone of 481f181 took 19 minutes 34
seconds on another machine of the same size, beside a detailed route and
an ECO run.

Other targets: `make synth`, `make floorplan`, `make place`, `make
check-floorplan`, `make check-fourstate`, `make signoff-early` and `make
picture`. The back end continues with `make cts` (scan stitch, scan enable
tiles, clock trees, repair), `make grt` (placement padding, global routing,
repair of slew, setup, hold and capture-mode hold), `make route` (detailed
routing), `make eco` (repair on the routed database with extracted
parasitics, then a detailed route of the changed nets only), `make final`
(fill, final database, netlist, DEF and GDS), `make views` (SPEF, abstract
LEF, both netlists, constraints and a Liberty model for each corner) and
`make check-scan`. `make eco-slverr` builds release 1.1's final database,
and `make views-slverr` its views. `make signoff` runs every check of the
`signoff` command and then our own, first on release 1.0 (`make
signoff-1.0`) and then on release 1.1 (`make signoff-slverr`), and fails if
either fails. `make handoff` gathers release 1.1's hand-off views in one
folder after checking the abstract against the GDS and the Liberty models
against the block's own timing, and `make handoff RELEASE=1.0` does the
same for release 1.0.

### Run times

Every stage runs on 8 threads, pinned in the Makefile, because the detailed
router repeats a result exactly only at a fixed thread count (rel3, rel4,
rel5, rel7 and rel8 gave the same markers after every pass). Run times vary with
the machine and what else runs on it, so each is given with its processor
time, and the number of markers after the router's first pass (13,692) is
the stable figure of routability.

| run | step | wall time | processor time |
|---|---|---|---|
| rel8 | `make signoff` (both releases from a fresh clone, alone) | 1 h 53 min | 11 h 8 min |
| rel8 | of which detailed routing | 50 min | 6 h 7 min |
| rel8 | `make handoff` (release 1.1) | 1 min 19 s | 2 min 6 s |
| rel7 | `make final` (release 1.0 from a fresh clone) | 3 h 28 min | 20 h 12 min |
| rel7 | of which detailed routing | 2 h 16 min | 16 h 17 min |
| rel7 | `make signoff` (both releases, the ECO `slverr` included) | 1 h 16 min | 8 h 25 min |
| rel7 | `make handoff` (release 1.1) | 2 min 26 s | 4 min |
| rel5 | detailed routing, beside a second route | 3 h 1 min | 19 h 59 min |

rel8 ran alone but for a CI run in its first 8 minutes (run record
"Release build rel8"); each rel7 step ran beside other work (run record
"Release build rel7"). The machines of rel7 and rel8 were of the same
size but not the same machine.

`ROUTE_LAST_PASS=0` stops the router after its first pass, and
`SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of release 1.0, one module per file, with the package `genzano_lfc_pkg` |
| tb/ | top-level testbench and its scoreboard package; `tb/models/` holds our behavioural model of `fakeregfile_128x64` (the kit's has other ports) and a clock-gate model for unit simulations |
| eco/ | ECOs after release 1.0: `eco/slverr/` holds the RTL and bench patches, the ECO script and its make rules |
| model/ | bit-exact Python reference model and the generator of `tests/cases/` |
| tests/cases/ | conversion vectors and the slot-memory mapping table, made by `model/generate_cases.py` |
| doc/ | the plan (specification, floorplan and clocking), the interface, integration notes and the design review table |
| constraints/ | SDC for the `func`, `shift` and `capture` modes |
| flow/ | our Tcl flow (setup, synthesis, floorplan, macros and pins, power grid, placement, clock trees, routing, final views, and the steps of a functional ECO), the scan swap and stitch scripts, slice placement, the floorplan, slice, scan and four-state checks, the picture script, and the hand-off views and timing models |
| signoff/ | sign-off configurations of both releases, the specification's limits and the pending list |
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
signoff` runs all of them on both final databases (for release 1.1, the
four-state run is the patched copy's, which also checks the response
outputs). Each was seen to fail once on a bad input (run records "Flow
checks on bad inputs" and "Capture-mode hold between clk and axi_clk").
Skew and insertion delay at the port registers are measured by the
`signoff` command's clocks check, so we keep no script of our own for them.

Besides `func` and `shift`, the sign-off configurations time a `capture`
mode: scan enable low, both clocks from the tester at 200 MHz without the
divider's delay, and every port at the shift budget. It exists for hold
between the two clocks, which differs there (run record "Capture-mode hold
between clk and axi_clk"), and the flow repairs that hold at global route
and in both ECOs.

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
