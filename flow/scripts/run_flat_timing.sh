#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/../.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
build=${BUILD_DIR:-$PWD/build}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}

# The top's flow variant (TOP_VARIANT, base by default) gives the top's netlist and SPEF and the
# default output folder; the slice is always the base's.
variant=${TOP_VARIANT:-base}
out=$build/flat/final
[ "$variant" != base ] && out=$build/flat/$variant
out=${FLAT_DIR:-$out}
slice_results=$build/rbb_slice/results/asap7/rbb_slice/base
top_results=$build/rbb_top/results/asap7/rbb_top/$variant

# SESSIONS AND THREADS
# Jobs times threads stays within the four threads that the flat run may take.
jobs=${FLAT_JOBS:-2}
threads=${FLAT_THREADS:-2}
if [ $((jobs * threads)) -gt 4 ]; then
  echo "FLAT_JOBS x FLAT_THREADS is $((jobs * threads)), at most 4 allowed"
  exit 1
fi

# INPUTS
export FLAT_SLICE_NETLIST=${FLAT_SLICE_NETLIST:-$slice_results/6_final.v}
export FLAT_SLICE_SPEF=${FLAT_SLICE_SPEF:-$slice_results/6_final.spef}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$top_results/6_final.v}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-$top_results/6_final.spef}
export FLAT_INSTANCE_SPEFS=${FLAT_INSTANCE_SPEFS:-}
export FLAT_INPUT_NOTE=${FLAT_INPUT_NOTE:-}
export FLAT_MAX_UNANNOTATED=${FLAT_MAX_UNANNOTATED:-10}

# The corner lists are the slice flow's own, cells of every Vt and the SRAMs.
library_list() {
  make -s --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG=$PWD/flow/rbb_slice/config.mk \
    WORK_HOME="$out/orfs" "print-$1" | sed -n "s/^$1: //p"
}
declare -A libraries
libraries[slow]=$(library_list SLOW_LIB_FILES)
libraries[fast]=$(library_list FAST_LIB_FILES)

# With scan_en held at 1, the condition on the ICG cells' falling CLK to GCLK arc holds, and
# OpenSTA then disables the cells' unconditional arc as well. The gates pass no rising edge and
# every register behind them goes untimed in shift mode, so the sequential views are read from
# copies without that condition.
mkdir -p "$out/liberty"
for corner in $corners; do
  if [ -z "${libraries[$corner]:-}" ]; then
    echo "no Liberty list for corner $corner"
    exit 1
  fi
  list=""
  for view in ${libraries[$corner]}; do
    if [[ $(basename "$view") == *_SEQ_* ]]; then
      copy=$out/liberty/$(basename "${view%.gz}")
      zcat -f "$view" | perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' > "$copy" \
        || { echo "no copy of $view"; exit 1; }
      view=$copy
    fi
    list+=" $view"
  done
  libraries[$corner]=$list
done

# CONSTRAINTS
# Each mode reads constraints/rbb_top/MODE.sdc unless TOP_SDC_FUNC or TOP_SDC_SHIFT names a
# variant's own file for it. A variant's summary names its top and constraints in its note.
declare -A sdc_files
constraint_list=""
for mode in $modes; do
  name=TOP_SDC_${mode^^}
  sdc_files[$mode]=${!name:-$PWD/constraints/rbb_top/$mode.sdc}
  constraint_list+=", $mode ${sdc_files[$mode]#"$PWD"/}"
done
if [ "$variant" != base ] && [ -z "$FLAT_INPUT_NOTE" ]; then
  FLAT_INPUT_NOTE="top of flow variant $variant$constraint_list"
fi

# RUNS
mkdir -p "$out"
run_session() {
  local mode=$1 corner=$2
  local dir=$out/$mode/$corner
  mkdir -p "$dir"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$dir FLAT_LIBS="${libraries[$corner]}" \
    FLAT_SDC=${sdc_files[$mode]} \
    sta -no_init -no_splash -threads "$threads" -exit flow/scripts/flat_timing.tcl > "$dir/sta.log" 2>&1
  echo "$mode $corner: exit $?, $(grep -s '^result' "$dir/summary.txt" || echo 'no result')"
}

start=$SECONDS
running=0
sessions=()
for mode in $modes; do
  for corner in $corners; do
    sessions+=("$mode/$corner")
    run_session "$mode" "$corner" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait
echo "flat timing: $((SECONDS - start)) s for ${#sessions[@]} sessions"

python3 flow/scripts/flat_timing_summary.py "$out" "${sessions[@]}" > "$out/summary.txt"
status=$?
cat "$out/summary.txt"
exit $status
