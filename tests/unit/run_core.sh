#!/usr/bin/env bash
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$root/build/core/unit"
simulator="${1:-icarus}"

sources=(
  "$root/rtl/aesc_pkg.sv"
  "$root/rtl/aesc_core_pkg.sv"
  "$root/tb/models/ICGx1_ASAP7_75t_R.v"
  "$root/tb/models/fakeregfile_32x46.v"
  "$root/tb/models/fakeregfile_64x64.v"
  "$root/rtl/aesc_clock_gate.sv"
  "$root/rtl/aesc_ram_32x46.sv"
  "$root/rtl/aesc_ram_64x64.sv"
  "$root/rtl/aesc_llr_bank.sv"
  "$root/rtl/aesc_pe.sv"
  "$root/rtl/aesc_psum.sv"
  "$root/rtl/aesc_sc_core.sv"
  "$root/rtl/aesc_core_sched.sv"
  "$root/tests/unit/core_tb.sv"
)

mkdir -p "$out"
python3 "$root/tests/unit/core_vectors.py" "$out/vectors"
cd "$out"

case "$simulator" in
  icarus)
    iverilog -g2012 -o core_tb.vvp -s core_tb "${sources[@]}" 2>&1 | { grep -v "sorry: constant selects" || true; }
    vvp -n core_tb.vvp | tee core_tb.log
    ;;
  verilator)
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module core_tb \
      -Mdir obj_core "${sources[@]}" > verilator.log 2>&1 || { cat verilator.log; exit 1; }
    ./obj_core/Vcore_tb | tee core_tb.log
    ;;
  *)
    echo "usage: run_core.sh [icarus|verilator]"
    exit 2
    ;;
esac

# Both simulators print their own lines after the verdict, and an Icarus $error does not stop the run.
grep -qx "BENCH PASS" core_tb.log && ! grep -qi "error" core_tb.log
