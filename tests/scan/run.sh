#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
build=${BUILD_ROOT:-build}
level=aesc_lane
bad=
bad_chain=
with_blocks=0
while [ $# -gt 0 ]; do
  case "$1" in
    --bad) bad=$2; shift 2 ;;
    --chain) bad_chain=$2; shift 2 ;;
    --with-blocks) with_blocks=1; shift ;;
    aesc_*) level=$1; shift ;;
    *) echo "SCAN FAIL unknown argument $1"; exit 1 ;;
  esac
done
odb=${ODB:-$build/$level/placed.odb}
out=$build/checks/scan/$level${bad:+_$bad}
mkdir -p "$out"
for tool in openroad yosys iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "SCAN FAIL $tool not found"
    exit 1
  fi
done
if [ ! -f "$odb" ]; then
  echo "SCAN FAIL no database $odb"
  exit 1
fi

# CELL MODELS
# Built from the kit's Liberty functions. The clock gate has a state table, which yosys leaves out, so its
# model comes from tb/models.
cells=$build/checks/scan/cells.v
if [ ! -s $cells ]; then
  libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
  commands=
  for flavour in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      lib=$(ls $libs/asap7sc7p5t_${group}_${flavour}_TT_nldm_2[0-9]*.lib* 2> /dev/null | sort | head -1)
      if [ -z "$lib" ]; then
        echo "SCAN FAIL no $group $flavour TT Liberty in $libs"
        exit 1
      fi
      commands="$commands read_liberty -ignore_miss_func $lib;"
    done
  done
  yosys -q -p "$commands write_verilog -noattr $cells.tmp" > $build/checks/scan/cells.log 2>&1 && mv $cells.tmp $cells
  if [ ! -s $cells ]; then
    echo "SCAN FAIL cell models not built, see $build/checks/scan/cells.log"
    exit 1
  fi
fi

# TRACE AND NETLIST
# At the top, a chain through a lane takes its length from the lane's own run, which must come first.
block_chains=
if [ $level = aesc_top ]; then
  block_chains=$build/checks/scan/aesc_lane/chains.txt
  if [ ! -s $block_chains ]; then
    echo "SCAN FAIL no lane chain table $block_chains: run the lane first"
    exit 1
  fi
fi
ODB=$odb OUT=$out BLOCK_CHAINS=$block_chains BAD=$bad BAD_CHAIN=$bad_chain \
  timeout 600 openroad -no_init -no_splash -exit -threads 4 tests/scan/scan_chains.tcl > $out/trace.log 2>&1
status=$?
grep -E '^(SCAN|scan chains|fault)' $out/trace.log
if [ $status -ne 0 ] || [ ! -s $out/chains.txt ] || [ ! -s $out/netlist.v ]; then
  grep -E '^\[ERROR|^Error' $out/trace.log | head -5
  echo "SCAN FAIL chain trace, see $out/trace.log"
  exit 1
fi
width=$(wc -l < $out/chains.txt)

# SIMULATION
# At the top the lanes are empty shells, and their chains go unshifted, unless --with-blocks is given.
sources=($out/netlist.v $cells tb/models/*.v)
if [ $level = aesc_top ]; then
  if [ $with_blocks = 1 ]; then
    if [ ! -s $build/checks/scan/aesc_lane/netlist.v ]; then
      echo "SCAN FAIL no lane netlist: run the lane first"
      exit 1
    fi
    sources+=($build/checks/scan/aesc_lane/netlist.v)
  else
    awk '/^module aesc_lane/ { keep = 1 }
      keep && /^ *(wire|[A-Za-z0-9_]+_ASAP7|assign)/ { print "endmodule"; exit }
      keep { print }' $build/checks/scan/aesc_lane/netlist.v > $out/lane_shell.v
    sources+=($out/lane_shell.v)
  fi
fi
iverilog -g2012 -DSCAN_DUT=$level -DSCAN_WIDTH=$width -s scan_tb -o $out/scan.vvp "${sources[@]}" \
  tests/scan/scan_tb.sv > $out/build.log 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f $out/scan.vvp ]; then
  grep -E 'error' $out/build.log | head -10
  echo "SCAN FAIL iverilog exit $status, see $out/build.log"
  exit 1
fi
plusargs=(+chains=$out/chains.txt)
[ $with_blocks = 1 ] && plusargs+=(+with_blocks)
timeout 900 vvp -n $out/scan.vvp "${plusargs[@]}" > $out/sim.log 2>&1
status=$?
grep -E '^SCAN' $out/sim.log | head -20
if [ $status -ne 0 ]; then
  echo "SCAN FAIL vvp exit $status, see $out/sim.log"
  exit 1
fi
if [ "$(grep -c '^SCAN PASS' $out/sim.log)" -ne 1 ] || grep -q '^SCAN FAIL' $out/sim.log; then
  exit 1
fi
