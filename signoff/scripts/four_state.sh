#!/bin/bash
# Four-state run of the RTL in Icarus from both resets at their minimum lengths
# Usage: four_state.sh [PLUSARG...], from the project's root; BUILD sets the work folder and DESIGN
# the design file (design.json).
set -euo pipefail

build=${BUILD:-build/own/four_state}
here=$(dirname "$0")
mkdir -p "$build"

"$here/cell_models.sh" "$build/cells.v"
sources=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "${DESIGN:-design.json}")

# Icarus has no concurrent assertions, and the one in the queue is checked by the main testbench.
iverilog -g2012 -gno-assertions -o "$build/four_state.vvp" -s four_state_tb \
  "$here/four_state_tb.sv" $sources sim/fakeregfile_128x64.sv "$build/cells.v"

vvp -n "$build/four_state.vvp" "$@" | tee "$build/four_state.log"
grep -q '^FOUR-STATE PASS' "$build/four_state.log" && ! grep -q 'FOUR-STATE FAIL' "$build/four_state.log"
