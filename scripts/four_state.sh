#!/usr/bin/env bash
# Four-state reset check of a netlist in Icarus: four_state.sh NETLIST FOLDER
set -euo pipefail

netlist=$1
folder=$2
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
here=$(dirname "$0")
mkdir -p "$folder"

# Flops get a unit delay, so that a flop behind a clock gate or clock buffers, which have none,
# and the SRAM models' input registers still capture the value from before the edge.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s four_state_tb -o "$folder/four_state.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$here"/../tb/models/*.sv "$netlist" \
  "$here/four_state_tb.sv"

# A case passes only on its own PASS line, so a crash, a time-out or a missing line fails it.
failed=0
for case in together rx lite core; do
  timeout 600 vvp -n "$folder/four_state.vvp" +case=$case > "$folder/$case.log" 2>&1 || true
  grep -v '^\S*four_state_tb.sv:[0-9]*: \$finish' "$folder/$case.log" | grep -v ' is [01] ' || true
  if ! grep -q "^FOURSTATE PASS case=$case," "$folder/$case.log"; then
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "four-state check failed in $failed of 4 cases ($netlist)"
  exit 1
fi
echo "four-state check passed in all 4 cases ($netlist)"
