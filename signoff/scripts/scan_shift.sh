#!/bin/bash
# Scan shift simulation of every chain on a database's netlist, in Icarus
# Usage: ODB=build/flow/final/bowfin_sfa.odb scan_shift.sh [PLUSARG...], from the project's root
set -euo pipefail

build=${BUILD:-build/own/scan}
here=$(dirname "$0")
mkdir -p "$build"

# Chains and netlist from the database
rm -f "$build/chains.txt" "$build/netlist.v"
ODB=$ODB SCAN_BUILD=$build openroad -no_init -no_splash -exit -threads 4 "$here/scan_chains.tcl" \
  | tee "$build/scan_chains.log"
test -s "$build/chains.txt"
awk '{print $2, $3}' "$build/chains.txt" > "$build/chain_lengths.txt"

"$here/cell_models.sh" "$build/cells.v"
iverilog -g2012 -o "$build/scan_shift.vvp" -s scan_shift_tb \
  "$here/scan_shift_tb.sv" "$build/netlist.v" sim/fakeregfile_128x64.sv "$build/cells.v"

vvp -n "$build/scan_shift.vvp" +chains="${CHAINS_FILE:-$build/chain_lengths.txt}" "$@" | tee "$build/scan_shift.log"
grep -q '^SCAN PASS' "$build/scan_shift.log" && ! grep -q 'SCAN FAIL' "$build/scan_shift.log"
