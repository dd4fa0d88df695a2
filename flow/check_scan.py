#!/usr/bin/env python3
# Scan shift simulation through every chain of a stitched database
# Run as: python3 flow/check_scan.py STITCHED.odb BUILD_FOLDER [--chains CHAINS.json]

import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys

CHAIN_COUNT = 16
SHIFT_PERIOD_NS = 5.0
CLOCKS = ("clk", "axi_clk")

parser = argparse.ArgumentParser()
parser.add_argument("database", help="stitched .odb")
parser.add_argument("build", help="folder for the netlist, models and bench")
parser.add_argument("--chains", help="chain list written by the stitch script")
parser.add_argument("--top", default="genzano_lfc")
arguments = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
build = os.path.abspath(arguments.build)
os.makedirs(build, exist_ok=True)


def fail(message):
    print(f"check_scan: FAIL {message}")
    sys.exit(1)


def run(command, log_name):
    with open(os.path.join(build, log_name), "w") as log:
        try:
            result = subprocess.run(command, cwd=build, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        fail(f"{command[0]} stopped with code {result.returncode}, see {log_name}")


# Netlist from the database
netlist_path = os.path.join(build, "scan_netlist.v")
script_path = os.path.join(build, "write_netlist.tcl")
with open(script_path, "w") as script:
    script.write(f"read_db {os.path.abspath(arguments.database)}\nwrite_verilog {netlist_path}\n")
run(["openroad", "-no_init", "-exit", script_path], "write_netlist.log")
with open(netlist_path) as netlist_file:
    netlist = netlist_file.read()

# Cell models from Liberty
# Yosys builds every cell with a ff, latch or function group. It skips the
# clock gates, whose statetable it cannot read, so their model is written here.
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
library_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
libraries = sorted(
    path for flavour in ("LVT", "SLVT", "RVT") for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
    for path in glob.glob(os.path.join(library_folder, f"asap7sc7p5t_{group}_{flavour}_SS_*")))
if len(libraries) != 15:
    fail(f"found {len(libraries)} of the 15 Liberty files in {library_folder}")
models_path = os.path.join(build, "cell_models.v")
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libraries)}; "
     f"write_verilog -noattr {models_path}"], "cell_models.log")
with open(models_path) as models_file:
    modelled = set(re.findall(r"^module (\w+)\(", models_file.read(), re.M))

used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist, re.M))
empty = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(\s*\)\s*;", netlist, re.M))
gates = sorted(name for name in used if name.startswith("ICG"))
extra_path = os.path.join(build, "extra_models.v")
with open(extra_path, "w") as extra:
    for name in gates:
        extra.write(f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                    "  reg open;\n"
                    "  always @(CLK or ENA or SE)\n"
                    "    if (!CLK)\n"
                    "      open = ENA | SE;\n"
                    "  assign GCLK = CLK & open;\n"
                    "endmodule\n\n")

    # Taps and fill have no signal pins, so an empty module stands for them
    for name in sorted(used - modelled - set(gates)):
        if name not in empty or re.search(rf"^\s*{name}\s+\S+\s*\(\s*\.", netlist, re.M):
            fail(f"no model for {name}")
        extra.write(f"module {name} ();\nendmodule\n\n")

# Ports of the top
header = re.search(rf"^module {arguments.top}\b.*?^endmodule", netlist, re.M | re.S)
if header is None:
    fail(f"no module {arguments.top} in the netlist")
inputs = re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", header.group(0), re.M)
input_names = {name for _, _, name in inputs}
for name in ("scan_en", "scan_in") + CLOCKS:
    if name not in input_names:
        fail(f"the top has no input {name}")
flop_count = len(re.findall(r"^\s*SDFHx\d_ASAP7_75t_\w+\s", header.group(0), re.M))
lockup_count = len(re.findall(r"^\s*DLLx\d_ASAP7_75t_\w+\s", header.group(0), re.M))

# Expected lengths
listed = None
if arguments.chains:
    with open(arguments.chains) as chain_file:
        listed = [record["length"] for record in json.load(chain_file)["chains"]]
    if len(listed) != CHAIN_COUNT:
        fail(f"the chain list holds {len(listed)} chains")
longest = max(listed) if listed else -(-flop_count // CHAIN_COUNT)
cycles = longest + 96

# Shift pattern
generator = random.Random(1)
pattern = [generator.getrandbits(CHAIN_COUNT) for _ in range(cycles)]
pattern_path = os.path.join(build, "scan_pattern.hex")
with open(pattern_path, "w") as pattern_file:
    pattern_file.write("".join(f"{word:04x}\n" for word in pattern))

# Bench
# Both clocks run at the shift rate with scan_en high, one of them a tenth of
# the period behind the other. Each order is simulated, because a crossing
# without a lockup latch loses a bit in one of the two. scan_in changes after
# the falling edges and scan_out is sampled before the rising edges, so a chain
# of n flops shows the bit given n edges earlier, inverted when n is odd.
connections = []
for _, _, name in inputs:
    if name in CLOCKS:
        connections.append(f"    .{name}({name}_pin)")
    elif name == "scan_en":
        connections.append(f"    .{name}(1'b1)")
    elif name == "scan_in":
        connections.append(f"    .{name}(scan_in)")
    else:
        connections.append(f"    .{name}('0)")
connections.append("    .scan_out(scan_out)")
port_list = ",\n".join(connections)
main_clock, register_clock = CLOCKS
skew = SHIFT_PERIOD_NS / 10
bench_path = os.path.join(build, "scan_bench.v")
with open(bench_path, "w") as bench:
    bench.write(f"""`timescale 1ns/1ps
module scan_bench;
  reg early_clock = 1'b0;
  reg late_clock = 1'b0;
  reg register_late;
  wire {main_clock}_pin = register_late ? early_clock : late_clock;
  wire {register_clock}_pin = register_late ? late_clock : early_clock;
  reg [{CHAIN_COUNT - 1}:0] scan_in = 0;
  wire [{CHAIN_COUNT - 1}:0] scan_out;
  reg [{CHAIN_COUNT - 1}:0] pattern [0:{cycles - 1}];
  reg [1023:0] trace_path;
  integer cycle;
  integer trace;

  {arguments.top} dut (
{port_list}
  );

  initial begin
    if (!$value$plusargs("register_late=%d", register_late) || !$value$plusargs("trace=%s", trace_path))
      $fatal(1, "register_late and trace are needed");
    $readmemh("{pattern_path}", pattern);
    trace = $fopen(trace_path, "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #{skew:g} scan_in = pattern[cycle];
      #{2 * skew:g} $fwrite(trace, "%b %b\\n", scan_in, scan_out);
      #{skew:g} early_clock = 1'b1;
      #{skew:g} late_clock = 1'b1;
      #{SHIFT_PERIOD_NS / 2 - skew:g} early_clock = 1'b0;
      #{skew:g} late_clock = 1'b0;
    end
    $fclose(trace);
    $finish;
  end
endmodule
""")

# Simulation
ram_model = os.path.join(root, "tb", "models", "fakeregfile_128x64.sv")
run(["iverilog", "-g2012", "-o", "scan_bench.vvp", "-s", "scan_bench", bench_path, netlist_path,
     models_path, extra_path, ram_model], "iverilog.log")
simulations = []
for tag, register_late in (("late", 1), ("early", 0)):
    label = f"{register_clock} {tag}"
    log = open(os.path.join(build, f"vvp_{tag}.log"), "w")
    command = ["vvp", "-n", "scan_bench.vvp", f"+register_late={register_late}",
               f"+trace={os.path.join(build, f'scan_trace_{tag}.txt')}"]
    simulations.append((label, tag, log, subprocess.Popen(command, cwd=build, stdout=log, stderr=subprocess.STDOUT)))
for label, tag, log, process in simulations:
    if process.wait() != 0:
        fail(f"vvp stopped with code {process.returncode} for {label}, see vvp_{tag}.log")
    log.close()


# Length of each chain
# Bits are numbered from the right in the trace.
def bit(word, index):
    return word[len(word) - 1 - index]


def matches(trace, index, length):
    for cycle in range(length, cycles):
        expected = int(bit(trace[cycle - length][0], index)) ^ (length & 1)
        if bit(trace[cycle][1], index) != str(expected):
            return False
    return True


failures = []
table = {}
for label, tag, _, _ in simulations:
    with open(os.path.join(build, f"scan_trace_{tag}.txt")) as trace_file:
        trace = [line.split() for line in trace_file if line.strip()]
    if len(trace) != cycles:
        fail(f"the trace for {label} holds {len(trace)} of {cycles} cycles")
    lengths = []
    for index in range(CHAIN_COUNT):
        if listed and matches(trace, index, listed[index]):
            lengths.append(listed[index])
            continue
        found = [length for length in range(1, cycles - 64) if matches(trace, index, length)]
        lengths.append(found[0] if found else None)
        tail = "".join(bit(trace[cycle][1], index) for cycle in range(cycles - 16, cycles))
        if not found:
            failures.append(f"{label}: chain {index} shows no shifted pattern (last scan_out bits {tail})")
        elif listed:
            failures.append(f"{label}: chain {index} shifts through {found[0]} flops, the list says {listed[index]}")
    if None not in lengths and sum(lengths) != flop_count:
        failures.append(f"{label}: chains hold {sum(lengths)} flops of {flop_count}")
    if None not in lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"{label}: chains range from {min(lengths)} to {max(lengths)} flops")
    table[label] = lengths

labels = list(table)
print(f"{'chain':>5} " + " ".join(f"{label:>15}" for label in labels))
for index in range(CHAIN_COUNT):
    print(f"{index:>5} " + " ".join(f"{str(table[label][index] or 'broken'):>15}" for label in labels))
print(f"check_scan: {flop_count} scan flops and {lockup_count} lockup latches in the netlist, "
      f"{cycles} shift cycles at {SHIFT_PERIOD_NS:g} ns")
if failures:
    fail("; ".join(failures))
print("check_scan: PASS")
