#!/bin/bash
# Four-state reset simulation of the whole RTL under Icarus
# Usage: flow/check_fourstate.sh BUILD_FOLDER

set -u

if [ $# -ne 1 ]; then
  echo "usage: $0 BUILD_FOLDER" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(mkdir -p "$1" && cd "$1" && pwd) || exit 1
cd "$root" || exit 1

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
  echo "FOURSTATE FAIL design.json could not be read"
  exit 1
}

# Compile
# Icarus prints a "sorry" for every bit select in an always_comb, and only
# widens the sensitivity list for it. Any other "sorry" is an unsupported
# construct, which would leave us simulating something else than the RTL.
iverilog -g2012 -Wall -Wno-timescale -o "$build/fourstate.vvp" -s genzano_lfc_fourstate_tb \
  $rtl_files tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_L.v tb/fourstate_tb.sv \
  > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "constant selects in always_\* processes" "$build/compile.log" | tail -n 20
  echo "FOURSTATE FAIL iverilog exited with $status, log in $build/compile.log"
  exit 1
fi
if grep "sorry:" "$build/compile.log" | grep -q -v "constant selects in always_\* processes"; then
  grep "sorry:" "$build/compile.log" | grep -v "constant selects in always_\* processes" | head -n 20
  echo "FOURSTATE FAIL iverilog does not support part of the RTL, log in $build/compile.log"
  exit 1
fi

# Simulate
vvp -n "$build/fourstate.vvp" > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"
if [ $status -ne 0 ]; then
  echo "FOURSTATE FAIL vvp exited with $status, log in $build/run.log"
  exit 1
fi
if grep -q "^FOURSTATE FAIL" "$build/run.log"; then
  exit 1
fi
if ! grep -q "^FOURSTATE PASS" "$build/run.log"; then
  echo "FOURSTATE FAIL the run ended without a verdict, log in $build/run.log"
  exit 1
fi
