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

# LANE WITH THE CORE
core_files="rtl/aesc_core_pkg.sv rtl/aesc_core_sched.sv rtl/aesc_sc_core.sv rtl/aesc_llr_bank.sv rtl/aesc_pe.sv rtl/aesc_psum.sv rtl/aesc_ram_32x46.sv tb/models/fakeregfile_32x46.v"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 8 \
  --top-module lane_tb -Mdir "$out/lane_obj" \
  rtl/aesc_pkg.sv rtl/aesc_cand_pkg.sv $core_files rtl/aesc_lane.sv \
  rtl/aesc_permute.sv rtl/aesc_chan_mem.sv rtl/aesc_lane_regs.sv \
  rtl/aesc_cand_sched.sv rtl/aesc_cand.sv rtl/aesc_cand_metric.sv rtl/aesc_cand_result.sv \
  $ram_files tests/unit/lane_tb.sv > "$out/lane_build.log" 2>&1 || { tail -30 "$out/lane_build.log"; exit 1; }

for k in 100 1024; do
  python3 tests/unit/lane_frames.py "$out/frames_$k" --k "$k" --seed "$seed"
  "$out/lane_obj/Vlane_tb" +vectors="$out/frames_$k" | tee "$out/lane_$k.log"
  grep -q '^LANE PASS' "$out/lane_$k.log"
done
