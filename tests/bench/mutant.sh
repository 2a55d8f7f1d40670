#!/usr/bin/env bash
# Usage: tests/bench/mutant.sh FILE LINE OLD NEW [NAME ...]
# Builds the top-level bench on a copy of the sources in which line LINE of FILE reads NEW where it read OLD,
# runs the named bench runs on it (default every run of designs/aesc_top.json), and passes only when one of
# them fails: the bench catches the change. A line that does not hold OLD, or a bench that does not build, is an
# error. MUTANT_DIR sets the work folder (default build/mutant); BENCH_JOBS the compile jobs.
set -u
cd "$(dirname "$0")/../.."
if [ $# -lt 4 ]; then
  echo "usage: tests/bench/mutant.sh FILE LINE OLD NEW [NAME ...]"
  exit 2
fi
file=$1
line=$2
old=$3
new=$4
shift 4
dir=${MUTANT_DIR:-build/mutant}

# COPY
rm -rf "$dir/src"
mkdir -p "$dir/src"
tar -cf - designs rtl tb tests | tar -xf - -C "$dir/src"
python3 - "$dir/src/$file" "$line" "$old" "$new" <<'EOF' || exit 2
import sys
path, number, old, new = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = open(path).read().split("\n")
if old == new or old not in lines[number - 1]:
    sys.exit(f"line {number} of {path} does not hold '{old}', or the change is empty: {lines[number - 1]!r}")
lines[number - 1] = lines[number - 1].replace(old, new, 1)
open(path, "w").write("\n".join(lines))
print(f"line {number}: {lines[number - 1].strip()}")
EOF

# RUN
(cd "$dir/src" && BENCH_OBJ="$PWD/../obj" bash tests/bench/run.sh "$@") > "$dir/bench.txt" 2>&1
status=$?
cat "$dir/bench.txt"
if grep -q 'build failed' "$dir/bench.txt" || ! grep -q '^total ' "$dir/bench.txt"; then
  echo "MUTANT ERROR: the bench did not build or run"
  exit 2
fi
if [ $status -ne 0 ]; then
  echo "MUTANT CAUGHT"
  exit 0
fi
echo "MUTANT SURVIVES: every run passed"
exit 1
