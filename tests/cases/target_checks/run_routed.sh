#!/usr/bin/env bash
# Runs the clock, IR and hold-buffer targets on the routed slice, the channel and chain
# targets on the placed top and the clock targets on the routed top, each on its good database
# and on bad inputs made from it. Each bad input must fail exactly the target it was made for,
# beyond what its good database already fails.
set -u -o pipefail
# The flow's home, where the environment does not name it.
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-$PWD/build}
slice_results=${SLICE_FINAL_DIR:-$build/rbb_slice/results/asap7/rbb_slice/base}
top_results=${TOP_PLACED_DIR:-$build/rbb_top/results/asap7/rbb_top/base}
top_stage=${TOP_STAGE:-3_place}
top_final=${TOP_FINAL_DIR:-$build/rbb_top/results/asap7/rbb_top/base}
case_dir=$build/targets/routed_cases
mkdir -p "$case_dir"
rm -f "$case_dir"/*.log

for file in "$slice_results/6_final.odb" "$slice_results/6_final.spef" "$top_results/$top_stage.odb" \
  "$top_final/6_final.odb" "$top_final/6_final.spef"; do
  if [ ! -f "$file" ]; then
    echo "no $file: run the slice and the top flow to the end first"
    exit 1
  fi
done

orfs() {
  local level=$1
  shift
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=$PWD/flow/$level/config.mk \
    WORK_HOME=$build/$level FLOW_VARIANT=base NUM_CORES=1 LOG_DIR=$case_dir \
    TOP_SLICE_VIEWS=${TOP_SLICE_VIEWS:-$build/rbb_slice/views} "$@"
}

# BAD INPUTS
orfs rbb_slice run RUN_SCRIPT=$PWD/tests/cases/target_checks/make_routed_cases.tcl \
  RUN_LOG_NAME_STEM=make_routed_cases GOOD_ODB=$slice_results/6_final.odb CASE_DIR=$case_dir \
  > /dev/null 2>&1 || { echo "slice bad inputs not written"; exit 1; }
orfs rbb_top run RUN_SCRIPT=$PWD/tests/cases/target_checks/make_top_cases.tcl \
  RUN_LOG_NAME_STEM=make_top_cases GOOD_ODB=$top_results/$top_stage.odb CASE_DIR=$case_dir \
  > /dev/null 2>&1 || { echo "top bad inputs not written"; exit 1; }
orfs rbb_top run RUN_SCRIPT=$PWD/tests/cases/target_checks/make_top_final_cases.tcl \
  RUN_LOG_NAME_STEM=make_top_final_cases GOOD_ODB=$top_final/6_final.odb CASE_DIR=$case_dir \
  > /dev/null 2>&1 || { echo "routed top bad inputs not written"; exit 1; }

# RUNS
# Sessions of one thread run side by side, TARGET_SESSIONS (4) at a time.
sessions=${TARGET_SESSIONS:-4}
run() {
  local name=$1 level=$2 script=$3
  shift 3
  while [ "$(jobs -rp | wc -l)" -ge "$sessions" ]; do
    wait -n
  done
  orfs $level run RUN_SCRIPT=$PWD/flow/scripts/$script RUN_LOG_NAME_STEM=$name "$@" > /dev/null 2>&1 &
}

slice_clock=(TARGET_SPEF=$slice_results/6_final.spef TARGET_SDC=$PWD/constraints/rbb_slice/func.sdc
  TARGET_CORNER=slow TARGET_TAP_CELL=BUFx12f_ASAP7_75t_L)

# The routed top's clock targets take the partition's clock figures from the slice's own
# clock run (clock_good).
top_clock=(TARGET_SPEF=$top_final/6_final.spef TARGET_SDC=$PWD/constraints/rbb_top/func.sdc
  TARGET_CORNER=slow TARGET_SLICE_REPORT=$case_dir/clock_good.log)

run clock_good rbb_slice check_clock_targets.tcl TARGET_ODB=$slice_results/6_final.odb "${slice_clock[@]}"
slice_clock_job=$!
run root_delayed rbb_slice check_clock_targets.tcl TARGET_ODB=$case_dir/root_delayed.odb "${slice_clock[@]}"
run branch_delayed rbb_slice check_clock_targets.tcl TARGET_ODB=$case_dir/branch_delayed.odb "${slice_clock[@]}"
run sram_taps rbb_slice check_clock_targets.tcl TARGET_ODB=$case_dir/sram_delayed.odb "${slice_clock[@]}" \
  TARGET_TAP_MASTER=fakeram7_256x34
run database_good rbb_slice check_targets.tcl TARGET_ODB=$slice_results/6_final.odb TARGET_LEGAL=1
run hold_inflated rbb_slice check_targets.tcl TARGET_ODB=$case_dir/hold_inflated.odb
run top_good rbb_top check_targets.tcl TARGET_ODB=$top_results/$top_stage.odb
run partition_moved rbb_top check_targets.tcl TARGET_ODB=$case_dir/partition_moved.odb
run lockup_cut rbb_top check_targets.tcl TARGET_ODB=$case_dir/lockup_cut.odb
wait "$slice_clock_job" 2> /dev/null
run top_clock_good rbb_top check_clock_targets.tcl TARGET_ODB=$top_final/6_final.odb "${top_clock[@]}"
run pclk_spread rbb_top check_clock_targets.tcl TARGET_ODB=$case_dir/pclk_spread.odb "${top_clock[@]}"

# The partition's flops 500 ps behind the top's tap buffer in the slice's report.
sed "s/^FIGURE clock_tap_latest_slow .*/FIGURE clock_tap_latest_slow 500.0/" "$case_dir/clock_good.log" \
  > "$case_dir/slice_late.txt"
run slice_late rbb_top check_clock_targets.tcl TARGET_ODB=$top_final/6_final.odb \
  "${top_clock[@]/clock_good.log/slice_late.txt}"
wait

# VERDICTS
failures=0
failed_targets() {
  grep -o "^TARGET [^ ]* FAIL" "$case_dir/$1.log" | cut -d' ' -f2 | sort -u | tr '\n' ' '
}

passes() {
  local name=$1 target=$2
  if grep -q "^TARGET $target PASS" "$case_dir/$name.log"; then
    echo "$name: $target passes: $(grep "^TARGET $target PASS" "$case_dir/$name.log" | cut -c1-160)"
  else
    echo "$name: $target does not pass, see $case_dir/$name.log"
    failures=$((failures + 1))
  fi
}

expect() {
  local name=$1 good=$2 targets=$3
  local log=$case_dir/$name.log
  local baseline="" others=""
  [ "$good" != none ] && baseline=$(failed_targets "$good")
  for target in $(failed_targets "$name"); do
    case " $targets $baseline " in
      *" $target "*) ;;
      *) others="$others $target" ;;
    esac
  done
  if [ ! -s "$log" ] || ! grep -q "^TARGETS \(PASSED\|FAILED\)" "$log"; then
    echo "$name: no verdict, see $log"
    failures=$((failures + 1))
  elif [ "$targets" = baseline ]; then
    echo "$name: the database as it stands fails: $(failed_targets "$name")"
  elif [ "$targets" = none ]; then
    if [ -z "$(failed_targets "$name")" ]; then
      echo "$name: passes as it should"
    else
      echo "$name: fails $(failed_targets "$name"), see $log"
      failures=$((failures + 1))
    fi
  elif [ -n "$others" ]; then
    echo "$name: also fails$others, see $log"
    failures=$((failures + 1))
  else
    for target in $targets; do
      if grep -q "^TARGET $target FAIL" "$log"; then
        echo "$name: fails as it should: $(grep "^TARGET $target FAIL" "$log" | cut -c1-160)"
      else
        echo "$name: expected $target to fail, see $log"
        failures=$((failures + 1))
      fi
    done
  fi
}

figure() {
  sed -n "s/^FIGURE $2 //p" "$case_dir/$1.log"
}

expect clock_good none none
expect root_delayed none clock_insertion_clk_slow
expect branch_delayed none clock_skew_clk_slow
expect sram_taps none clock_taps_slow
expect database_good none none
expect hold_inflated none hold_buffers
expect top_good none baseline
expect partition_moved top_good channels

# The chain trace passes the lockup latch on the good top and stops where the cut is.
passes top_good scan_chains
expect lockup_cut top_good scan_chains
if ! grep -q "^TARGET scan_chains FAIL: .*behind the lockup latch" "$case_dir/lockup_cut.log"; then
  echo "lockup_cut: the failure does not name the lockup latch"
  failures=$((failures + 1))
fi

# Skew is taken for each clock. The spread pclk registers fail pclk's skew and leave clk's
# figure as it was on the good top.
expect top_clock_good none baseline
passes top_clock_good clock_skew_pclk_slow
expect pclk_spread top_clock_good clock_skew_pclk_slow
expect slice_late top_clock_good "clock_insertion_clk_slow clock_skew_clk_slow"
good=$(figure top_clock_good clock_skew_clk_slow)
bad=$(figure pclk_spread clock_skew_clk_slow)
if [ -n "$good" ] && [ "$good" = "$bad" ]; then
  echo "pclk_spread: clk skew $bad ps as on the good top, pclk skew $(figure pclk_spread clock_skew_pclk_slow) ps against $(figure top_clock_good clock_skew_pclk_slow) ps"
else
  echo "pclk_spread: clk skew '$bad' ps against '$good' ps on the good top"
  failures=$((failures + 1))
fi

exit $((failures > 0))
