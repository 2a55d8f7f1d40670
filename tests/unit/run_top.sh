#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${TOP_BUILD:-build/top/unit}
mkdir -p "$out"

# BUILD
rtl=${TOP_RTL:-rtl}
sources=$(ls $rtl/*_pkg.sv | sort -r; ls $rtl/*.sv | grep -v _pkg.sv)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 8 \
  --top-module top_tb -Mdir "$out/obj" \
  $sources tb/models/*.v tests/unit/top_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# RUN
"$out/obj/Vtop_tb" | tee "$out/run.log"
grep -q '^BENCH PASS' "$out/run.log"
