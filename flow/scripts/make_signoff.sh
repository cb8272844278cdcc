#!/usr/bin/env bash
# make signoff: both levels from RTL to GDS, then the sign-off command on each level and the
# project's own checks on the final databases, and release 1.1's interrupt ECO on the routed
# top with its sign-off and checks. Independent steps run side by side with their
# thread counts pinned; every step runs as long as what it reads was built. The summary lists
# each step with its exit code and verdict, and the script fails when any step did.
#
#   BUILD_DIR         build folder (default build)
#   SIGNOFF_RECORD=1  write the sign-off figures to runs/signoff.csv
#   SIGNOFF_RELEASE=1 run sign-off with the release bars (--release): nothing may be open, and
#                     the figures must lie near runs/signoff.csv (not with SIGNOFF_RECORD=1)
set -uo pipefail
cd "$(dirname "$0")/../.."
BUILD_DIR=${BUILD_DIR:-$PWD/build}
OUT=$BUILD_DIR/make_signoff
mkdir -p "$OUT"
SUMMARY=$OUT/summary.txt
: > "$SUMMARY"
rm -f "$OUT"/*.status
signoff_flags=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && signoff_flags=(--record)
[ "${SIGNOFF_RELEASE:-0}" = 1 ] && signoff_flags+=(--release)
# A release run compares its figures with runs/signoff.csv, so the command refuses --record
# with --release: the record is written in a run of its own.
if [ "${#signoff_flags[@]}" = 2 ]; then
  echo "make signoff: SIGNOFF_RECORD=1 and SIGNOFF_RELEASE=1 can't be combined; record in a run of its own" >&2
  exit 2
fi

# THREADS
# 15 cores: the slice's route beside the top's placement, the top's tree and route beside the
# slice's sign-off, and the checks of the top beside its sign-off.
SLICE_CORES=${SLICE_CORES:-12}
SLICE_ROUTE_CORES=${SLICE_ROUTE_CORES:-11}
TOP_PLACE_CORES=${TOP_PLACE_CORES:-4}
TOP_CORES=${TOP_CORES:-11}
SLICE_SIGNOFF_JOBS=${SLICE_SIGNOFF_JOBS:-4}
TOP_SIGNOFF_JOBS=${TOP_SIGNOFF_JOBS:-12}
IRQ_CORES=${IRQ_CORES:-4}
IRQ_SIGNOFF_JOBS=${IRQ_SIGNOFF_JOBS:-8}

# step NAME COMMAND...: runs the command with its log in $OUT/NAME.log.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $(date -u +%H:%M) $name: $*"
  "$@" > "$OUT/$name.log" 2>&1
  local status=$?
  local minutes=$(( (SECONDS - start + 30) / 60 ))
  local verdict
  verdict=$(grep -hE "^SIGNOFF |^SCAN (PASS|FAIL)|^TARGETS |^CHECK .*FAIL|^result|^flat timing" "$OUT/$name.log" | tail -3 | tr '\n' ' ')
  printf '%-22s exit %-3s %4s min  ended %s  %s\n' "$name" "$status" "$minutes" "$(date -u +%H:%M)" "$verdict" >> "$SUMMARY"
  echo "$status" > "$OUT/$name.status"
  return $status
}

passed() {
  [ "$(cat "$OUT/$1.status" 2>/dev/null)" = 0 ]
}

# keep_top_placement RESULTS: marks the top's results up to placement newer than the slice's
# final views, in the order that the flow builds them, so that the flow keeps them.
keep_top_placement() {
  local now
  now=$(date +%s)
  echo "The final LEF of the slice is the one that the top was placed on; the placed top stands."
  for file in "$1"/1_* "$1"/2_* "$1"/3_* "$1"/clock_period.txt "$1"/mem.json; do
    [ -e "$file" ] && touch -d "@$now" "$file" && echo "kept $file"
  done
  [ -s "$1/3_place.odb" ]
}

echo "make signoff at commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown), $(date -u '+%Y-%m-%d %H:%M UTC')" | tee -a "$SUMMARY"
slice=(BUILD_DIR="$BUILD_DIR" NUM_CORES="$SLICE_CORES")
top_final_views=(BUILD_DIR="$BUILD_DIR" TOP_SLICE_SOURCE=final TOP_BUILD_SLICE=no TOP_CORES="$TOP_CORES")

# SLICE TO THE TREE
step slice_place make slice-place "${slice[@]}" &&
  step slice_cts make slice-cts "${slice[@]}"

# SLICE ROUTE BESIDE THE TOP'S PLACEMENT
# The top is synthesised and placed on views written from the slice's tree (its LEF and its
# Liberty at both corners), while the slice is routed. Its tree and everything after it read
# the slice's final views. Placement reads of the slice its outline, pins and blockages, which
# the LEF gives, and its timing only for the placer's estimates; the tree and the repairs
# after it time the top on the final views. The flow's steps list the views among their
# inputs, so once the final views are written, the placed top is kept only if the final LEF
# is the same file as the one that it was placed on: its results up to placement are then
# marked newer than the views. Otherwise the top is synthesised and placed again on the final
# views.
slice_route=(BUILD_DIR="$BUILD_DIR" NUM_CORES="$SLICE_ROUTE_CORES")
top_early=(BUILD_DIR="$BUILD_DIR" TOP_SLICE_SOURCE=abstract TOP_SLICE_STAGE=4_cts TOP_CORES="$TOP_PLACE_CORES")
if passed slice_cts; then
  step top_place_early make top-place "${top_early[@]}" &
  top_place_pid=$!
  step slice_route make slice-route "${slice_route[@]}" &&
    step slice_eco make slice-eco "${slice_route[@]}" &&
    step slice_final make slice-final "${slice[@]}" &&
    step slice_views make slice-views "${slice[@]}" &&
    step targets_slice make targets-slice BUILD_DIR="$BUILD_DIR"
  # The patched top is synthesised on the slice's final Liberty view, beside the top's tree.
  if passed slice_views; then
    step irq_synth make irq-synth BUILD_DIR="$BUILD_DIR" IRQ_CORES=1 &
    irq_synth_pid=$!
  fi
  wait $top_place_pid
fi
# The slice's sign-off runs beside the top's tree and route.
if passed slice_views; then
  (
    step slice_picture make slice-route-picture "${slice[@]}"
    step signoff_slice signoff run signoff/rbb_slice.toml -j "$SLICE_SIGNOFF_JOBS" \
      --out "$BUILD_DIR/signoff/rbb_slice" "${signoff_flags[@]}"
    step scan_sim_slice make scan-sim-slice BUILD_DIR="$BUILD_DIR"
  ) &
  slice_checks_pid=$!
  top_results=$BUILD_DIR/rbb_top/results/asap7/rbb_top/base
  if passed top_place_early && cmp -s "$BUILD_DIR/rbb_top/slice_abstract/rbb_slice.lef" \
    "$BUILD_DIR/rbb_slice/views/rbb_slice.lef"; then
    step top_place keep_top_placement "$top_results"
  else
    step top_place make top-place "${top_final_views[@]}"
  fi
fi

# TOP TREE AND ROUTE
# The top's tree matches its spine to the partitions' flops that the slice's targets report gives.
# It needs that report's clock figures, not a pass of every slice target: a missed slice target
# would otherwise leave the whole top unbuilt.
slice_targets=$BUILD_DIR/rbb_slice/reports/asap7/rbb_slice/base/targets.txt
if [ -f "$OUT/targets_slice.status" ] && grep -q "^FIGURE clock_tap_latest_fast " "$slice_targets" 2>/dev/null &&
  passed top_place; then
  (
    # The routed ECO (make top-eco) repairs what the estimates left on the extracted top and
    # routes it again. The touch-up (make top-touchup) extracts the re-routed top and mends the
    # last hold misses by slower flavours of the launching registers, without new routing.
    step top_cts make top-cts "${top_final_views[@]}" &&
      step top_route make top-route "${top_final_views[@]}" &&
      step top_eco make top-eco "${top_final_views[@]}" &&
      step top_touchup make top-touchup "${top_final_views[@]}" &&
      step top_final make top-final "${top_final_views[@]}"
  ) &
  top_pid=$!
fi
[ -n "${top_pid:-}" ] && wait $top_pid
[ -n "${slice_checks_pid:-}" ] && wait $slice_checks_pid

[ -n "${irq_synth_pid:-}" ] && wait $irq_synth_pid

# TOP SIGN-OFF BESIDE THE TOP'S OWN CHECKS AND THE INTERRUPT ECO
# The ECO starts from the routed top that top_final wrote and is signed off as rbb_top_irq
# once its final step has run. The checks of the ECO top follow those of the base top, beside
# both sign-off runs, so that the two tops' flat timing never loads at once.
if passed top_final; then
  step signoff_top signoff run signoff/rbb_top.toml -j "$TOP_SIGNOFF_JOBS" \
    --out "$BUILD_DIR/signoff/rbb_top" "${signoff_flags[@]}" &
  signoff_pid=$!
  if passed irq_synth; then
    (
      step irq_eco make irq-eco BUILD_DIR="$BUILD_DIR" IRQ_CORES="$IRQ_CORES" &&
        step irq_timing make irq-timing BUILD_DIR="$BUILD_DIR" IRQ_CORES="$IRQ_CORES" &&
        step irq_final make irq-final BUILD_DIR="$BUILD_DIR" IRQ_CORES="$IRQ_CORES" &&
        step signoff_top_irq signoff run signoff/rbb_top_irq.toml -j "$IRQ_SIGNOFF_JOBS" \
          --out "$BUILD_DIR/signoff/rbb_top_irq" "${signoff_flags[@]}"
    ) &
    irq_pid=$!
  fi
  step scan_sim_top make scan-sim-top BUILD_DIR="$BUILD_DIR"
  step targets_top make targets-top BUILD_DIR="$BUILD_DIR" TOP_SLICE_SOURCE=final TOP_BUILD_SLICE=no
  step clock_targets_top make top-clock-check "${top_final_views[@]}" TOP_CORES=2
  step flat_timing make flat-timing BUILD_DIR="$BUILD_DIR"
  if [ -n "${irq_pid:-}" ]; then
    while kill -0 "$irq_pid" 2>/dev/null && [ ! -f "$OUT/irq_final.status" ]; do
      sleep 20
    done
  fi
  if passed irq_final; then
    step scan_sim_top_irq make irq-scan-sim BUILD_DIR="$BUILD_DIR"
    step targets_top_irq make irq-targets BUILD_DIR="$BUILD_DIR"
    step clock_targets_top_irq make irq-clock-check BUILD_DIR="$BUILD_DIR" TOP_CORES=2
    step flat_timing_irq make irq-flat-timing BUILD_DIR="$BUILD_DIR"
  fi
  [ -n "${irq_pid:-}" ] && wait $irq_pid
  wait $signoff_pid
fi

# SUMMARY
failed=0
for name in slice_place slice_cts slice_route slice_eco slice_final slice_views slice_picture top_place_early top_place \
  top_cts top_route top_eco top_final top_touchup signoff_slice scan_sim_slice targets_slice signoff_top scan_sim_top targets_top \
  clock_targets_top flat_timing irq_synth irq_eco irq_timing irq_final signoff_top_irq scan_sim_top_irq targets_top_irq \
  clock_targets_top_irq flat_timing_irq; do
  if ! passed $name; then
    [ -f "$OUT/$name.status" ] || echo "$name not run: a step it needs failed" >> "$SUMMARY"
    failed=1
  fi
done
if [ $failed = 0 ]; then
  echo "make signoff: every step passed" >> "$SUMMARY"
else
  echo "make signoff: some steps failed (see above)" >> "$SUMMARY"
fi
cat "$SUMMARY"
exit $failed
