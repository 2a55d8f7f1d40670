#!/usr/bin/env bash
# Usage: tests/bench/run.sh [NAME ...]   (NAME = test name, e.g. workload; default every run of designs/aesc_top.json)
# BENCH_OBJ sets the build folder (default build/tb/obj) and BENCH_JOBS the compile jobs (default 8).
set -u
cd "$(dirname "$0")/../.."
build=${BENCH_OBJ:-build/tb/obj}
mkdir -p "$build"

# FILE LIST
if [ -f designs/aesc_top.json ]; then
  mapfile -t files < <(python3 -c 'import json; d = json.load(open("designs/aesc_top.json")); print("\n".join(d["files"]))')
  mapfile -t runs < <(python3 -c 'import json; d = json.load(open("designs/aesc_top.json")); print("\n".join(d["bench"]["plusargs"]))')
else
  files=($(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v '_pkg.sv$'))
  runs=("+test=workload")
fi
files+=(tb/models/*.v)
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do
    runs+=("+test=${name/,/ +}")
  done
fi

# BUILD
# The build is skipped while the binary is newer than every source. The model is compiled at -O1, except for
# its largest file, which holds the bench's main process as one 20 MB coroutine: that file is compiled without
# optimization or the precompiled header, since at the default -Os it had not finished after 37 minutes.
stale=1
if [ -x "$build/sim" ] && [ -z "$(find "${files[@]}" tb/aesc_tb.sv designs/aesc_top.json -newer "$build/sim")" ]; then
  stale=0
fi
if [ $stale = 1 ]; then
  rm -f "$build/sim"
  if verilator --cc --main --exe --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
      --timescale 1ns/1ps --output-split-cfuncs 1000 --top-module aesc_tb -Mdir "$build" -o sim \
      "${files[@]}" tb/aesc_tb.sv > "$build/build.log" 2>&1; then
    largest=$(basename "$(ls -S "$build"/Vaesc_tb*.cpp | head -n 1)" .cpp)
    printf '%s\n' 'include Vaesc_tb.mk' 'OPT_FAST = -O1' 'OPT_GLOBAL = -O1' \
      "$largest.o: private OPT_FAST = -O0" "$largest.o: private VK_PCH_I_FAST =" > "$build/bench.mk"
    rm -f "$build"/*.gch
    make -C "$build" -f bench.mk -j ${BENCH_JOBS:-8} >> "$build/build.log" 2>&1
  fi
  if [ ! -x "$build/sim" ]; then
    grep -m 20 '%Error\|error:' "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 1
  fi
fi

# RUNS
status=0
total=0
printf '%-28s %-6s %8s  %s\n' run result seconds "first failure or figure"
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  timeout 300 "$build/sim" $plusargs +period_ns=1.0 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=pass
    note=$(grep -m 1 '^FIGURE' "$log")
  else
    result=FAIL
    status=1
    note=$(grep -m 1 'BENCH FAIL' "$log")
  fi
  printf '%-28s %-6s %8.2f  %s\n' "$name" "$result" "$seconds" "${note:0:110}"
done
printf 'total %.1f s\n' "$total"
exit $status
