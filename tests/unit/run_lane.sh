#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${LANE_BUILD:-build/lane/unit}
seed=${LANE_SEED:-1}
ram_files=${RAM_FILES:-"rtl/aesc_ram_64x64.sv rtl/aesc_clock_gate.sv tb/models/fakeregfile_64x64.v tb/models/ICGx1_ASAP7_75t_R.v"}

# VECTORS
python3 tests/unit/lane_vectors.py "$out/vectors" --seed "$seed"

# BUILD
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 8 \
  --top-module lane_unit_tb -Mdir "$out/obj" \
  rtl/aesc_pkg.sv rtl/aesc_cand_pkg.sv \
  rtl/aesc_permute.sv rtl/aesc_chan_mem.sv rtl/aesc_lane_regs.sv \
  rtl/aesc_cand_sched.sv rtl/aesc_cand.sv rtl/aesc_cand_metric.sv rtl/aesc_cand_result.sv \
  $ram_files tests/unit/lane_unit_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# RUN
"$out/obj/Vlane_unit_tb" +vectors="$out/vectors" | tee "$out/run.log"
grep -q '^LANE UNIT PASS' "$out/run.log"
