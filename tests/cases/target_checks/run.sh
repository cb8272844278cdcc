#!/usr/bin/env bash
# Runs the target checks on the good database and on bad inputs made from it. Each bad
# input must fail exactly the target it was made for.
set -u -o pipefail
cd "$(dirname "$0")/../../.."

variant=${SLICE_VARIANT:-base}
stage=${TARGET_STAGE:-3_3_place_gp.odb}
case_dir=$PWD/build/rbb_slice/target_cases
results=$PWD/build/rbb_slice/results/asap7/rbb_slice/$variant
mkdir -p "$case_dir"

orfs() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=$PWD/flow/rbb_slice/config.mk \
    WORK_HOME=$PWD/build/rbb_slice FLOW_VARIANT=$variant NUM_CORES=4 "$@"
}

if [ ! -f "$results/$stage" ]; then
  echo "no $stage: run the slice flow first"
  exit 1
fi

# BAD INPUTS
orfs run RUN_SCRIPT=$PWD/tests/cases/target_checks/make_cases.tcl RUN_LOG_NAME_STEM=target_cases \
  GOOD_ODB=$stage CASE_DIR=$case_dir > "$case_dir/make_cases.log" 2>&1 || { echo "bad inputs not written"; exit 1; }

failures=0
expect() {
  local name=$1 outcome=$2 target=$3
  shift 3
  local log=$case_dir/$name.log
  orfs run RUN_SCRIPT=$PWD/flow/scripts/check_targets.tcl RUN_LOG_NAME_STEM=targets_$name "$@" > "$log" 2>&1
  local status=$?
  local others
  others=$(grep "^TARGET .* FAIL" "$log" | grep -vc "^TARGET $target FAIL")
  if [ "$outcome" = pass ] && [ $status -eq 0 ] && grep -q "^TARGETS PASSED" "$log"; then
    echo "$name: passes as it should"
  elif [ "$outcome" = fail ] && [ $status -ne 0 ] && grep -q "^TARGET $target FAIL" "$log" && [ "$others" -eq 0 ]; then
    echo "$name: fails as it should: $(grep "^TARGET $target FAIL" "$log" | cut -c1-150)"
  else
    echo "$name: expected $target to $outcome, see $log"
    failures=$((failures + 1))
  fi
}

expect good pass all TARGET_ODB=$stage
expect utilisation fail utilisation TARGET_ODB=$stage SLICE_UTILIZATION=0.60
expect layers fail layers TARGET_ODB=$stage MAX_ROUTING_LAYER=M6
expect macro_turned fail macros TARGET_ODB=$case_dir/macro_turned.odb
expect cell_on_halo fail keepouts TARGET_ODB=$case_dir/cell_on_halo.odb TARGET_LEGAL=1
expect row_on_halo fail keepouts TARGET_ODB=$case_dir/row_on_halo.odb
expect pin_moved fail pins TARGET_ODB=$case_dir/pin_moved.odb
expect plain_flop fail scan TARGET_ODB=$case_dir/plain_flop.odb

exit $((failures > 0))
