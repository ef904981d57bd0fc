#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/wrap}
shift || true
mkdir -p "$build"

# the kit's model prints every access unless VERBOSE is 0
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
  "${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  > "$build/sky130_sram_1kbyte_1rw1r_32x256_8.v"

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/designs/tracklet_trigger.json")

verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --Mdir "$build/obj" --top-module counter_wrap_tb -o counter_wrap \
  "$build/sky130_sram_1kbyte_1rw1r_32x256_8.v" "${rtl[@]/#/$root/}" "$root/tests/wrap/counter_wrap_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; exit 1; }

status=0
"$build/obj/counter_wrap" +verilator+quiet "$@" > "$build/run.log" 2>&1 || status=$?

# verilator prints its own $finish line after the last line of the bench
grep -v '^- ' "$build/run.log" || true
[ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$build/run.log" | tail -n 1)" = "WRAP PASS" ]
