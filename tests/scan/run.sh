#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
export PYTHONDONTWRITEBYTECODE=1
out=$root/build/scan
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=4
build_limit=2400
run_limit=1200

usage() {
  cat <<EOF
usage: [TOP_VARIANT=NAME] $0 slice|top [options]
  --netlist FILE        final netlist of the level
  --chains FILE         stitcher's chain report of the level
  --slice-netlist FILE  final slice netlist, for the top
  --slice-chains FILE   stitcher's chain report of the slice, for the top
  --simulator NAME      verilator (default) or icarus (four-state, about 20 cycles a second)
  --seed N              seed of the random shift data
  --out DIR             results folder (default build/scan/LEVEL, or build/scan/NAME/top
                        for the top's flow variant NAME)
  --self-test           run the check on the netlist and on bad copies made from it
EOF
  exit 2
}

level=${1:-}
case $level in
  slice | top) shift ;;
  *) usage ;;
esac

# A flow variant of the top other than base (TOP_VARIANT) keeps its cell models, builds and
# results in a folder of its own under build/scan. The slice is always the base's.
variant=base
[ "$level" = top ] && variant=${TOP_VARIANT:-base}
[ "$variant" != base ] && out=$out/$variant

slice_netlist=$root/build/rbb_slice/results/asap7/rbb_slice/base/6_final.v
slice_chains=$root/build/rbb_slice/reports/asap7/rbb_slice/base/scan_chains.txt
if [ "$level" = slice ]; then
  netlist=$slice_netlist
  chains=$slice_chains
else
  netlist=$root/build/rbb_top/results/asap7/rbb_top/$variant/6_final.v
  chains=$root/build/rbb_top/reports/asap7/rbb_top/$variant/scan_chains.txt
fi
simulator=verilator
seed=1
folder=$out/$level
self_test=0
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$(realpath -m "$2"); shift 2 ;;
    --chains) chains=$(realpath -m "$2"); shift 2 ;;
    --slice-netlist) slice_netlist=$(realpath -m "$2"); shift 2 ;;
    --slice-chains) slice_chains=$(realpath -m "$2"); shift 2 ;;
    --simulator) simulator=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --out) folder=$(realpath -m "$2"); shift 2 ;;
    --self-test) self_test=1; shift ;;
    *) usage ;;
  esac
done
case $simulator in
  verilator | icarus) ;;
  *) usage ;;
esac
models="$root/sim/fakeram7_256x34.sv $root/sim/fakeram7_256x32.sv"

# CELL MODELS
# Yosys writes the function of every cell from the kit's Liberty at run time.
cells=$out/cells/asap7_cells.v
make_cells() {
  local libraries="" vt group file
  for vt in R L SL; do
    for group in AO INVBUF OA SEQ SIMPLE; do
      for file in "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*; do
        [ -f "$file" ] || { echo "SCAN FAIL: no $group ${vt}VT Liberty under $flow_home"; return 1; }
        libraries="$libraries read_liberty -ignore_miss_func $file;"
      done
    done
  done
  mkdir -p "$out/cells"
  if ! yosys -q -p "$libraries write_verilog -noattr $cells.new" > "$out/cells/yosys.log" 2>&1; then
    tail -5 "$out/cells/yosys.log"
    echo "SCAN FAIL: the cell models were not written"
    return 1
  fi
  mv "$cells.new" "$cells"
}

# PREPARE
# $1 folder, $2 netlist, $3 chain report
prepare() {
  local args="--level $level --netlist $2 --chains $3 --cells $cells --seed $seed --out $1"
  if [ "$level" = top ]; then
    args="$args --slice-netlist $slice_netlist --slice-chains $slice_chains"
  fi
  mkdir -p "$1"
  echo "$2" > "$1/netlist.txt"
  # shellcheck disable=SC2086
  python3 "$here/scan_check.py" prepare $args --models $models
}

sources() {
  local sources="$cells $1/clock_gates.v $models $(cat "$1/netlist.txt")"
  [ "$level" = top ] && sources="$sources $slice_netlist"
  echo "$sources $1/scan_bench.sv"
}

# BUILD
# Verilator's data-flow optimiser takes 15 minutes on the full chip and saves nothing that a
# shift of a few thousand cycles needs, so it is turned off (-fno-dfg). Without C++
# optimisation the build is three times faster and the run still takes seconds.
verilator_flags="--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -fno-dfg \
  --top-module scan_bench"

# A simulator is built once for each set of sources, found by their contents, so bad copies
# that differ only in their data share the build of the good netlist.
build_key() {
  # shellcheck disable=SC2046
  { echo "$simulator $verilator_flags"; cat $(sources "$1"); } | sha1sum | cut -c1-16
}

# $1 folder, $2 threads
build() {
  local key objects
  key=$(build_key "$1")
  objects=$out/objects/$key
  echo "$objects" > "$1/objects.txt"
  if [ -f "$objects/done" ]; then
    return 0
  fi
  rm -rf "$objects"
  mkdir -p "$objects"
  local status
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2046,SC2086
    timeout $build_limit verilator $verilator_flags --Mdir "$objects" -j "$2" --build-jobs "$2" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" $(sources "$1") > "$objects/build.log" 2>&1
    status=$?
    # Only the simulator is kept.
    if [ $status -eq 0 ]; then
      find "$objects" -type f ! -name Vscan_bench ! -name build.log -delete
    fi
  else
    # shellcheck disable=SC2046
    timeout $build_limit iverilog -g2012 -s scan_bench -o "$objects/Vscan_bench" $(sources "$1") \
      > "$objects/build.log" 2>&1
    status=$?
  fi
  if [ $status -ne 0 ]; then
    tail -20 "$objects/build.log"
    [ $status -eq 124 ] && echo "SCAN FAIL: build timed out after $build_limit s"
    echo "SCAN FAIL: the testbench of $1 did not build, see $objects/build.log"
    return 1
  fi
  touch "$objects/done"
}

# RUN
run() {
  local objects status
  objects=$(cat "$1/objects.txt")
  rm -f "$1/sim.log"
  if [ "$simulator" = verilator ]; then
    timeout $run_limit "$objects/Vscan_bench" "+data=$1/data" > "$1/sim.log" 2>&1
  else
    timeout $run_limit vvp -n "$objects/Vscan_bench" "+data=$1/data" > "$1/sim.log" 2>&1
  fi
  status=$?
  [ $status -eq 124 ] && echo "SCAN FAIL: simulation timed out after $run_limit s"
  python3 "$here/scan_check.py" verdict --out "$1" --log "$1/sim.log"
}

start=$(date +%s)
make_cells || exit 1
[ "$simulator" = icarus ] && run_limit=7200

if [ $self_test -eq 0 ]; then
  prepare "$folder" "$netlist" "$chains" || exit 1
  build "$folder" $threads || exit 1
  run "$folder"
  status=$?
  echo "scan check of $level took $(( $(date +%s) - start )) s"
  exit $status
fi

# SELF-TEST
# Bad copies of the netlist or of its chain report, one chain each. Every copy must fail its
# own chain in the simulation and pass the others.
base=$out/self_test_$level
rm -rf "$base"
prepare "$base/good" "$netlist" "$chains" || exit 1
plan=$(python3 "$here/scan_check.py" plan --out "$base/good") || exit 1
while read -r kind chain report_chain; do
  python3 "$here/scan_check.py" mutate --kind "$kind" --chain "$report_chain" --netlist "$netlist" \
    --chains "$chains" --out-netlist "$base/$kind/netlist.v" --out-chains "$base/$kind/chains.txt" \
    || exit 1
  if [ "$kind" = report ]; then
    prepare "$base/$kind" "$netlist" "$base/$kind/chains.txt" || exit 1
  else
    prepare "$base/$kind" "$base/$kind/netlist.v" "$base/$kind/chains.txt" || exit 1
  fi
done <<< "$plan"

# Distinct builds side by side on one thread each.
cases="good $(echo "$plan" | cut -d' ' -f1)"
declare -A builder
for name in $cases; do
  key=$(build_key "$base/$name")
  echo "$out/objects/$key" > "$base/$name/objects.txt"
  if [ -z "${builder[$key]:-}" ]; then
    builder[$key]=$name
    build "$base/$name" 1 > "$base/$name/build.txt" 2>&1 &
  fi
done
wait
failures=0
for name in "${builder[@]}"; do
  if [ ! -f "$(cat "$base/$name/objects.txt")/done" ]; then
    cat "$base/$name/build.txt"
    failures=$((failures + 1))
  fi
done
[ $failures -eq 0 ] || { echo "SCAN SELF-TEST FAIL: $failures builds failed"; exit 1; }

echo "== good netlist"
if run "$base/good"; then
  echo "good: passes as it should"
else
  echo "good: fails"
  failures=$((failures + 1))
fi
while read -r kind chain report_chain; do
  echo "== $kind"
  run "$base/$kind" | grep -v '  PASS$'
  python3 "$here/scan_check.py" expect --kind "$kind" --chain "$chain" --out "$base/$kind" \
    || failures=$((failures + 1))
done <<< "$plan"
echo "self-test of $level took $(( $(date +%s) - start )) s"
if [ $failures -ne 0 ]; then
  echo "SCAN SELF-TEST FAIL: $failures cases not as expected"
  exit 1
fi
echo "SCAN SELF-TEST PASS"
