#!/usr/bin/env bash
set -u -o pipefail
# The flow's home, where the environment does not name it.
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cd "$(dirname "$0")/../.."

level=$1

# The top's flow variant (TOP_VARIANT, base by default) picks its results, reports and work
# folder; the slice is always the base's, and so is the slice report that the top reads.
variant=base
[ "$level" = rbb_top ] && variant=${TOP_VARIANT:-base}

# The final database by default, or TARGET_STAGE in the folder TARGET_RESULTS.
stage=${TARGET_STAGE:-6_final}
build=${BUILD_DIR:-$PWD/build}
results=${TARGET_RESULTS:-$build/$level/results/asap7/$level/$variant}
reports=$build/$level/reports/asap7/$level/$variant
work=$build/targets/$level
[ "$variant" != base ] && work=${work}_$variant
report=$reports/targets.txt
slice_report=$build/rbb_slice/reports/asap7/rbb_slice/base/targets.txt
mkdir -p "$work" "$reports"

case $level in
  rbb_slice)
    expected="utilisation aspect macros keepouts pins layers scan slvt hold_buffers scan_chains"
    clocks="clk"
    # The top's H-tree tap buffer (TOP_TAP_BUFFER of the top's flow), for the figures that
    # the top adds to its tap arrivals.
    extra=(TARGET_TAP_CELL=BUFx12f_ASAP7_75t_L)
    ;;
  rbb_top)
    expected="aspect channels scan slvt hold_buffers scan_chains clock_taps_slow clock_taps_fast"
    clocks="clk pclk"
    extra=(TOP_SLICE_VIEWS="${TOP_SLICE_VIEWS:-$build/rbb_slice/views}" TARGET_SLICE_REPORT="$slice_report")
    ;;
  *)
    echo "no targets for $level"
    exit 2
    ;;
esac

# Insertion and skew are judged for each clock of the functional mode.
for corner in slow fast; do
  for clock in $clocks; do
    expected="$expected clock_insertion_${clock}_$corner clock_skew_${clock}_$corner"
  done
done

# The three sessions run side by side on one thread each.
session() {
  local name=$1
  shift
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
    WORK_HOME="$build/$level" FLOW_VARIANT="$variant" NUM_CORES=1 LOG_DIR="$work" \
    run RUN_LOG_NAME_STEM="$name" TARGET_ODB="$results/$stage.odb" "${extra[@]}" "$@" > /dev/null 2>&1
  echo $? > "$work/$name.status"
}

# A top variant with its own functional constraints names them in TOP_SDC_FUNC.
sdc=$PWD/constraints/$level/func.sdc
[ "$level" = rbb_top ] && sdc=${TOP_SDC_FUNC:-$sdc}
spef=$results/$stage.spef
rm -f "$work"/*.status "$work"/*.log
session database RUN_SCRIPT="$PWD/flow/scripts/check_targets.tcl" TARGET_LEGAL=1 &
session clock_slow RUN_SCRIPT="$PWD/flow/scripts/check_clock_targets.tcl" TARGET_CORNER=slow \
  TARGET_SPEF="$spef" TARGET_SDC="$sdc" &
session clock_fast RUN_SCRIPT="$PWD/flow/scripts/check_clock_targets.tcl" TARGET_CORNER=fast \
  TARGET_SPEF="$spef" TARGET_SDC="$sdc" &
wait

# REPORT
# Every expected target has a line. A session that stopped, or a target without a line, fails.
{
  echo "$level targets on $results/$stage.odb"
  for name in database clock_slow clock_fast; do
    grep -h "^TARGET \|^FIGURE " "$work/$name.log" 2>/dev/null
  done
  for name in database clock_slow clock_fast; do
    status=$(cat "$work/$name.status" 2>/dev/null || echo none)
    if [ "$status" != 0 ] && ! grep -q "^TARGETS FAILED" "$work/$name.log" 2>/dev/null; then
      echo "SESSION $name FAIL: stopped with status $status, see $work/$name.log"
    fi
  done
  for target in $expected; do
    if ! grep -q "^TARGET $target \(PASS\|FAIL\):" "$work"/*.log 2>/dev/null; then
      echo "TARGET $target FAIL: not judged, see the logs in $work"
    fi
  done
} > "$report"

if grep -q "^TARGET .* FAIL\|^SESSION .* FAIL" "$report"; then
  echo "TARGETS FAILED: $(grep -o "^TARGET [^ ]* FAIL" "$report" | cut -d' ' -f2 | tr '\n' ' ')" >> "$report"
  cat "$report"
  exit 1
fi
echo "TARGETS PASSED" >> "$report"
cat "$report"
