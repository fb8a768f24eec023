#!/usr/bin/env bash
# Update rate of the queue under a one-bank release walk, on the RTL: run.sh [FOLDER]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
folder=${1:-$root/build/queue_walk}
mkdir -p "$folder"

cd "$root"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique \
  --x-assign unique --Mdir "$folder/obj" -j 4 --top-module queue_walk_tb -o queue_walk -Irtl \
  tests/queue_walk/gate_cell.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv rtl/rro_pkg.sv rtl/clock_gate.sv \
  rtl/sram_512x32_write_read.sv rtl/update_queue.sv rtl/descriptor_store.sv tests/queue_walk/queue_walk_tb.sv \
  > "$folder/build.log" 2>&1

"$folder/obj/queue_walk" > "$folder/queue_walk.log" 2>&1 || true
grep '^FAIL' "$folder/queue_walk.log" || true
grep -q '^QUEUE WALK PASS' "$folder/queue_walk.log"
