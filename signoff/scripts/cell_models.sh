#!/bin/bash
# Simulation models of the ASAP7 cells, written from the typical Liberty by Yosys, with the clock
# gates added by hand because Yosys leaves out their latch.
# Usage: cell_models.sh OUTPUT.v
set -euo pipefail

output=$1
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

libraries=()
for flavour in LVT SLVT RVT; do
  for file in "$liberty_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${flavour}_TT_nldm_2*.lib*; do
    case $file in
      *.gz) zcat "$file" > "$work/$(basename "$file" .gz)" ;;
      *) cp "$file" "$work/" ;;
    esac
    libraries+=("$work/$(basename "${file%.gz}")")
  done
done

yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/cells.v"

# Clock gate: the enable is latched while the clock is low
gates=$(grep -ho 'cell (ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*)' "${libraries[@]}" | sed 's/cell (\(.*\))/\1/' | sort -u)
if [ -z "$gates" ]; then
  echo "cell_models: no clock gates found in the Liberty" >&2
  exit 1
fi
for gate in $gates; do
  if grep -q "^module $gate(" "$work/cells.v"; then
    echo "cell_models: Yosys already wrote $gate" >&2
    exit 1
  fi
  cat >> "$work/cells.v" <<VERILOG
module $gate(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
VERILOG
done

mkdir -p "$(dirname "$output")"
mv "$work/cells.v" "$output"
echo "cell_models: $(grep -c '^module' "$output") cell models in $output"
