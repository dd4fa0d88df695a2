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

![Placed floorplan](doc/images/placed.png)

The picture is the placed database of run5 (made by `make picture` with
`flow/layout_picture.py`): macros dark grey with their pin edge in yellow,
registers coloured by unit (sector input cyan, shuffle blue, conversion lanes
orange, merge green, slot table purple, drain red, register set brown), other
cells grey, pins black, the notch light grey.

**The design is not signed off.** The flow in CI reaches placement and
legalization. Scan stitching, the clock trees and global routing have run
(run records "First clock trees and repair at both corners" and "First
routing of the full block": +10.2 ps after the clock
stage and +5.7 ps on the global routes at SS, no overflow), but detailed
routing has not yet converged, so there is no GDS and no full `signoff` run
yet.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| clock at SS with 5% OCV, 27 ps uncertainty, scan flops | 889 ps | WNS +45.5 ps, TNS 0 after placement, ideal clocks | run5 ("First routing of the full block"; run4 gave +49.9 before the pins moved onto tracks) |
| cells | about 50,000 (limit 100,000) | 46,848 synthesized, 7,386 flip-flops | run4 ("Trial synthesis of the full RTL") |
| utilization of the L | 46% at start | 45.7% at floorplan, 46.0% placed | run5 |
| SLVT share | at most 28% of cells | 0% placed, 0.2% after the clock stage | run5, backend-clock |
| slice registers at their sites | within 1 um | 2,810 registers, worst 0.000 um after legalization and after the clock stage | run5, backend-clock |
| sector to slot SRAM | within 10 cycles | 9 at worst by construction; the RTL assertion held in every bench run | "First bench, coverage and mutant runs" |
| RGBA8 throughput | at most 8.4 cycles a warp | 8.000 | bench run test=workload ("First bench, coverage and mutant runs") |
| line and branch coverage | 90% each | 100% and 99.5% | "First bench, coverage and mutant runs" |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (3 survivors listed) | "First bench, coverage and mutant runs" |
| hold at FF, IR drop, DRC, LVS | sign-off | not run yet | |

Run records are in runs/, each under its title, with the run table in
runs/table.rst. Figures at placement use the platform's per-layer wire estimates. The SRAM
has only a typical timing view, so every figure that involves its pins is an
estimate.

## Building and testing

The project needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD, Yosys with its slang front end, Verilator, Icarus
Verilog, KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, GNU
make and Python 3.11 (standard library only). `build/` may be a link to a
cache folder; every stage reruns when the content of its inputs changes.

The test command, which `.ci/run` calls on every landing:

    make ci

It runs the reference model's self-check, verifies the committed test
cases and runs the four-state reset simulation (`make check-fourstate`), then `signoff run signoff/genzano_lfc.toml --only
lock,design,bench,coverage,mutants`, then the flow through placement with
its own checks (`make place check-floorplan`) and `signoff run --early` on
the placed database. A clean clone took 12 minutes 44 seconds on this 15-core machine.

Other targets: `make synth`, `make floorplan`, `make place`, `make
check-floorplan`, `make check-fourstate`, `make signoff-early` and `make
picture`. The back end continues with `make cts` (scan stitch, clock trees,
repair), `make route`, `make final` (final database, netlist, DEF and GDS),
`make check-scan` and `make signoff`, which runs every check of the `signoff`
command and then our own; these take hours and run outside CI.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, with the package `genzano_lfc_pkg` |
| tb/ | top-level testbench and its scoreboard package; `tb/models/` holds our behavioural model of `fakeregfile_128x64` (the kit's has other ports) and a clock-gate model for unit simulations |
| model/ | bit-exact Python reference model and the generator of `tests/cases/` |
| tests/cases/ | conversion vectors and the slot-memory mapping table, made by `model/generate_cases.py` |
| doc/ | the plan (specification, floorplan and clocking), the interface, integration notes and the design review table |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | our Tcl flow (setup, synthesis, floorplan, macros and pins, power grid, placement, clock trees, routing, final views), the scan swap and stitch scripts, slice placement, the floorplan, slice, scan and four-state checks, and the picture script |
| signoff/ | sign-off configuration and the specification's limits |
| runs/ | the run table and a record of each run that decided something |

## Own checks

The `signoff` command makes every sign-off check. Our own scripts cover what
it does not measure: `flow/check_floorplan.py` (utilization of the L, the
notch kept free and blocked, pin sides, macro orientation and channels,
routing layers, and the flow's `check_setup`, SDC, placement and power-grid
checks), `flow/check_slices.py` (slice registers within 1 um of their
sites), `flow/check_scan.py` (shift through every chain),
`flow/check_fourstate.sh` (no control output unknown after reset, Icarus)
and the model's `--check`. Each was seen to fail once on a bad input
(run records "Flow checks on bad inputs" and "Capture-mode hold between
clk and axi_clk"). The scan shift simulation,
the skew check at port registers and the SLVT share check are not yet part
of `make`; they join it with the clock tree and routing.

Besides `func` and `shift`, the sign-off configuration times a `capture`
mode (scan enable low, both clocks from the tester without the divider's
delay), because hold between the two clocks differs there
(run record "Capture-mode hold between clk and axi_clk").
