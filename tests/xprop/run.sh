#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
out=${BUILD_ROOT:-build}/checks/xprop
mkdir -p "$out"
plusargs=()
name=xprop

# --bad withholds rst_n, so that the outputs stay unknown and the check must fail.
if [ "${1:-}" = --bad ]; then
  plusargs=(+withhold_reset=core)
  name=xprop_bad
fi

# FILE LIST
rtl=${RTL_DIR:-rtl}
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/aesc_top.json"))["files"]))' |
  sed "s#^rtl/#$rtl/#")
if [ ${#files[@]} -eq 0 ]; then
  echo "XPROP FAIL no RTL files in designs/aesc_top.json"
  exit 1
fi
files+=(tb/models/*.v tests/xprop/xprop_tb.sv)

# BUILD
if ! command -v iverilog > /dev/null; then
  echo "XPROP FAIL iverilog not found"
  exit 1
fi
iverilog -g2012 -s xprop_tb -o "$out/$name.vvp" "${files[@]}" > "$out/${name}_build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$out/$name.vvp" ]; then
  grep -E 'error|assert' "$out/${name}_build.log" | sort -u | head -20
  echo "XPROP FAIL iverilog cannot compile the RTL (exit $status), see $out/${name}_build.log"
  exit 1
fi

# RUN
timeout 120 vvp -n "$out/$name.vvp" "${plusargs[@]}" > "$out/$name.log" 2>&1
status=$?
grep -E '^XPROP' "$out/$name.log"
if [ $status -ne 0 ]; then
  echo "XPROP FAIL vvp exit $status, see $out/$name.log"
  exit 1
fi
if [ "$(grep -c '^XPROP PASS' "$out/$name.log")" -ne 1 ] || grep -q '^XPROP FAIL' "$out/$name.log"; then
  exit 1
fi
