#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/throughput
export PYTHONDONTWRITEBYTECODE=1
out=${BUILD_DIR:-$root/build}/throughput
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=4
cycle_limit=3000000
run_limit=1800

self_test=0
case ${1:-} in
  "") ;;
  --self-test) self_test=1 ;;
  *)
    echo "usage: $0 [--self-test]"
    exit 2
    ;;
esac

start=$(date +%s)
verdict() {
  echo "throughput check took $(( $(date +%s) - start )) s"
  echo "THROUGHPUT BOUND $1"
  [ "$1" = PASS ]
  exit $?
}

# BUILD
mkdir -p "$out"
cd "$root" || exit 1
# shellcheck disable=SC2046
if ! verilator --binary --timing -j $threads --top-module throughput_tb -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$out/obj" -o throughput_sim \
    sim/fakeram7_256x34.sv sim/fakeram7_256x32.sv \
    -v "$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    $(python3 -c "import json; print(' '.join(json.load(open('designs/rbb_top.json'))['files']))") \
    "$here/throughput_tb.sv" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "the harness did not build, see $out/build.log"
  verdict FAIL
fi

# TILES
rm -rf "$out/tiles" "$out/logs"
mkdir -p "$out/logs"
python3 "$here/tiles.py" --out "$out/tiles" > "$out/tiles.log" 2>&1 || { cat "$out/tiles.log"; verdict FAIL; }

# RUN
# Four tiles at a time, one thread each; a tile that times out has no result and fails the check.
export out cycle_limit run_limit
ls "$out"/tiles/*.txt | xargs -P $threads -I{} sh -c \
  'name=$(basename {} .txt); timeout $run_limit "$out/obj/throughput_sim" +tile={} +limit=$cycle_limit \
     > "$out/logs/$name.log" 2>&1'

# COMPARE
python3 "$here/compare.py" --tiles "$out/tiles" --logs "$out/logs" | tee "$out/table.md"
status=$?
[ $self_test -eq 0 ] && { [ $status -eq 0 ] && verdict PASS; verdict FAIL; }

# SELF-TEST
# Without the per-offset allowance the bound must fall below the measurement on some tile, with
# every tile's result present.
echo "== per-offset allowance 0"
python3 "$here/compare.py" --tiles "$out/tiles" --logs "$out/logs" --per-offset 0 | tee "$out/table_zero.md"
zero=$?
good=fail
bad=pass
[ $status -eq 0 ] && good=pass
if [ $zero -ne 0 ] && grep -q "^above the bound: " "$out/table_zero.md" && ! grep -q "^no result: " "$out/table_zero.md"; then
  bad=fail
fi
echo "allowance 150: $good, allowance 0: $bad"
[ $good = pass ] && [ $bad = fail ] && verdict PASS
verdict FAIL
