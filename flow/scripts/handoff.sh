#!/usr/bin/env bash
set -u -o pipefail
# The flow's home, where the environment does not name it.
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-$PWD/build}
handoff=${HANDOFF_DIR:-$build/handoff}
out=$handoff.partial
jobs=${HANDOFF_JOBS:-3}
known_levels="rbb_slice rbb_top rbb_top_irq"
requested=${HANDOFF_LEVELS-$known_levels}

# LEVELS
# rbb_top_irq is release 1.1's top, the interrupt ECO in flow variant irq of rbb_top.
declare -A design=([rbb_slice]=rbb_slice [rbb_top]=rbb_top [rbb_top_irq]=rbb_top)
declare -A variant=([rbb_slice]=base [rbb_top]=base [rbb_top_irq]=irq)
declare -A results
for level in $known_levels; do
  results[$level]=$build/${design[$level]}/results/asap7/${design[$level]}/${variant[$level]}
done
declare -A commit tree run written origin

fail() {
  echo "HANDOFF FAIL: $*"
  exit 1
}

step_start=$SECONDS
step() {
  echo "handoff: $1 ($(( SECONDS - step_start )) s)"
  step_start=$SECONDS
}

# The views are written to HANDOFF_DIR.partial, which becomes HANDOFF_DIR once every check has
# passed. A failed run leaves no hand-off folder, so that no older set is taken for this one.
case $handoff in
  */handoff*) rm -rf "$handoff" "$out" ;;
  *) fail "HANDOFF_DIR must be a folder named handoff*, not $handoff" ;;
esac

has_level() {
  case " $1 " in
    *" $2 "*) return 0 ;;
    *) return 1 ;;
  esac
}

for level in $requested; do
  has_level "$known_levels" "$level" || fail "HANDOFF_LEVELS names $level, which is none of: $known_levels"
done

# The levels are handed off in their fixed order, whatever the order in HANDOFF_LEVELS.
levels=""
for level in $known_levels; do
  has_level "$requested" "$level" && levels="$levels $level"
done
levels=${levels# }
has_level "$levels" rbb_slice && has_level "$levels" rbb_top ||
  fail "HANDOFF_LEVELS must include rbb_slice and rbb_top (the ECO top is timed and checked against them), not '$requested'"
top_levels=${levels#rbb_slice }

# PROVENANCE
# Each level's final databases carry the stamp that their final stage wrote. rbb_slice and
# rbb_top must come from one commit, and every top must hold the partition layout that is
# handed off with it.
stamp_value() {
  sed -n "s/^$2 //p" "$1" | head -1
}

for level in $levels; do
  stamp=${results[$level]}/6_final.stamp
  if [ ! -s "$stamp" ] && [ "$level" = rbb_top_irq ]; then
    fail "rbb_top_irq, the ECO top, has no stamp ($stamp): run make irq-final," \
      "or hand off release 1.0 alone with HANDOFF_LEVELS=\"rbb_slice rbb_top\""
  fi
  [ -s "$stamp" ] || fail "$level has no stamp ($stamp): run its final stage again"
  for ext in odb v spef gds sdc; do
    database=${results[$level]}/6_final.$ext
    [ -s "$database" ] || fail "$level: 6_final.$ext is missing or empty"
    [ "$(stat -L -c %Y "$database")" -le "$(stat -L -c %Y "$stamp")" ] ||
      fail "$level: 6_final.$ext was written after the stamp, so its commit is not known"
  done
  commit[$level]=$(stamp_value "$stamp" commit)
  tree[$level]=$(stamp_value "$stamp" tree)
  run[$level]=$(stamp_value "$stamp" run)
  written[$level]=$(stamp_value "$stamp" written)
  origin[$level]=$(stamp_value "$stamp" source)
  git cat-file -e "${commit[$level]}^{commit}" 2>/dev/null ||
    fail "$level: commit '${commit[$level]}' of its stamp is not in this repository"
  case ${tree[$level]} in
    clean) ;;
    *) echo "handoff: note: the tree that built $level was ${tree[$level]}, not clean" ;;
  esac
done

[ "${commit[rbb_slice]}" = "${commit[rbb_top]}" ] ||
  fail "rbb_slice comes from commit ${commit[rbb_slice]:0:7}, rbb_top from ${commit[rbb_top]:0:7}"
base_commit=${commit[rbb_top]}
slice_gds=$(md5sum < "${results[rbb_slice]}/6_final.gds" | cut -d' ' -f1)
for level in $top_levels; do
  partition_gds=$(stamp_value "${results[$level]}/6_final.stamp" partition_gds)
  [ "$partition_gds" = "$slice_gds" ] ||
    fail "$level holds another rbb_slice layout (${partition_gds:-none}) than the one handed off ($slice_gds)"
done

# The ECO runs on a copy of rbb_top's final database (6_0_base.odb) with scripts that came
# after it, so its stamp names a descendant of the base's commit rather than the same commit.
# The copy must still be the base's database as handed off, from before the ECO's stamp.
if has_level "$levels" rbb_top_irq; then
  eco_commit=${commit[rbb_top_irq]}
  git merge-base --is-ancestor "$base_commit" "$eco_commit" ||
    fail "rbb_top_irq comes from commit ${eco_commit:0:7}, which does not descend from rbb_top's ${base_commit:0:7}"
  eco_start=${results[rbb_top_irq]}/6_0_base.odb
  [ -s "$eco_start" ] || fail "rbb_top_irq has no copy of the base it started from ($eco_start)"
  [ "$(stat -L -c %Y "$eco_start")" -le "$(stat -L -c %Y "${results[rbb_top_irq]}/6_final.stamp")" ] ||
    fail "rbb_top_irq: 6_0_base.odb was written after the stamp, so an ECO run has started since"
  cmp -s "$eco_start" "${results[rbb_top]}/6_final.odb" ||
    fail "rbb_top_irq started from another database than rbb_top's 6_final.odb"
  step "provenance: rbb_slice and rbb_top from commit ${base_commit:0:7}, rbb_top_irq from ${eco_commit:0:7}"
else
  step "provenance: both levels from commit ${base_commit:0:7}"
fi

# CONSTRAINTS
# The mode files come from each level's databases' commit, with the parts that they source.
# flow.sdc holds the flow's own margins and is left out. The ECO's func.sdc sources release
# 1.0's from the folder beside its own, so rbb_top_irq keeps both folders under sdc/.
copy_constraints() {
  local level=$1 folder=$2 destination=$3 file files
  files=$(git ls-tree --name-only "${commit[$level]}" "constraints/$folder/")
  [ -n "$files" ] || fail "$level: constraints/$folder is not in commit ${commit[$level]:0:7}"
  mkdir -p "$destination"
  for file in $files; do
    [ "$(basename "$file")" = flow.sdc ] && continue
    git show "${commit[$level]}:$file" > "$destination/$(basename "$file")" ||
      fail "no $file at ${commit[$level]:0:7}"
  done
}

declare -A func_sdc=([rbb_slice]=sdc/func.sdc [rbb_top]=sdc/func.sdc [rbb_top_irq]=sdc/rbb_top_irq/func.sdc)
declare -A shift_sdc=([rbb_slice]=sdc/shift.sdc [rbb_top]=sdc/shift.sdc [rbb_top_irq]=sdc/rbb_top/shift.sdc)
for level in $levels; do
  case $level in
    rbb_top_irq)
      copy_constraints "$level" rbb_top_irq "$out/$level/sdc/rbb_top_irq"
      copy_constraints "$level" rbb_top "$out/$level/sdc/rbb_top"
      ;;
    *) copy_constraints "$level" "$level" "$out/$level/sdc" ;;
  esac
done
if has_level "$levels" rbb_top_irq; then
  step "constraints of commit ${base_commit:0:7}, rbb_top_irq's of ${eco_commit:0:7}"
else
  step "constraints of commit ${base_commit:0:7}"
fi

# TIMING VIEWS AND ABSTRACTS
# One openroad session of one thread a corner, at most HANDOFF_JOBS at a time. The slice's
# views come from its own view script, the top's are timed against those.
mkdir -p "$out/logs"
session() {
  local level=$1 name=$2
  shift 2
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/${design[$level]}/config.mk" \
    WORK_HOME="$build/${design[$level]}" FLOW_VARIANT=${variant[$level]} NUM_CORES=1 LOG_DIR="$out/logs" \
    run RUN_LOG_NAME_STEM="$name" "$@" > /dev/null 2>&1
  echo $? > "$out/logs/$name.status"
}

sessions_ok() {
  local name status
  for name in "$@"; do
    status=$(cat "$out/logs/$name.status" 2>/dev/null)
    [ "$status" = 0 ] || fail "session $name ended with '${status:-no status}' ($out/logs/$name.log)"
  done
}

# The early launch table keeps the larger figure of the two corners, as make slice-hold-table does.
keep_larger() {
  local level=$1
  awk -v level="$level" 'FNR == 1 { next } { if (!($1 in worst) || $2 > worst[$1]) worst[$1] = $2 }
    END { print "# Generated by flow/scripts/handoff.sh: the larger of " level "_hold_slow.txt and " level "_hold_fast.txt (ps).";
    for (port in worst) print port, worst[port] }' \
    "$out/$level/${level}_hold_slow.txt" "$out/$level/${level}_hold_fast.txt" > "$out/$level/${level}_hold.txt"
}

pool() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
}

for corner in slow typical fast; do
  pool
  session rbb_slice rbb_slice_views_$corner RUN_SCRIPT="$PWD/flow/scripts/slice_views.tcl" \
    CORNERS=$corner VIEWS_STAGE=6_final VIEWS_DIR="$out/rbb_slice" &
done
for corner in slow fast; do
  pool
  session rbb_slice rbb_slice_hold_$corner RUN_SCRIPT="$PWD/flow/scripts/slice_hold_table.tcl" \
    CORNERS=$corner VIEWS_STAGE=6_final TABLE_FILE="$out/rbb_slice/rbb_slice_hold_$corner.txt" &
done
wait
sessions_ok rbb_slice_views_slow rbb_slice_views_typical rbb_slice_views_fast rbb_slice_hold_slow rbb_slice_hold_fast

keep_larger rbb_slice
step "rbb_slice timing views, abstract and early launch table"

top_sessions=""
for level in $top_levels; do
  for corner in slow typical fast; do
    pool
    session "$level" ${level}_views_$corner RUN_SCRIPT="$PWD/flow/scripts/handoff_views.tcl" \
      TOP_SLICE_VIEWS="$out/rbb_slice" HANDOFF_CORNER=$corner HANDOFF_PARTITION_VIEWS="$out/rbb_slice" \
      HANDOFF_ODB="${results[$level]}/6_final.odb" HANDOFF_SPEF="${results[$level]}/6_final.spef" \
      HANDOFF_SDC="$out/$level/${func_sdc[$level]}" HANDOFF_NAME=$level HANDOFF_VIEWS="$out/$level" &
    top_sessions="$top_sessions ${level}_views_$corner"
  done
done
wait
sessions_ok $top_sessions
for level in $top_levels; do
  keep_larger "$level"
done
step "${top_levels// / and } timing views, abstract and early launch table"

# LAYOUT, NETLIST AND PARASITICS
# The kit has one set of extraction rules, so the flow's single extraction stands for both RC
# corners, as it does in sign-off.
for level in $levels; do
  cp "${results[$level]}/6_final.gds" "$out/$level/$level.gds"
  cp "${results[$level]}/6_final.v" "$out/$level/$level.v"
  cp "${results[$level]}/6_final.spef" "$out/$level/${level}_rcmax.spef"
  cp "${results[$level]}/6_final.spef" "$out/$level/${level}_rcmin.spef"
done
step "layout, netlists and parasitics copied"

# MANIFEST
# view file, level, corner or mode, SRAM basis
all_views=(
  "gds rbb_slice.gds rbb_slice layout abstract"
  "lef rbb_slice.lef rbb_slice abstract none"
  "lib rbb_slice_slow.lib rbb_slice slow timing"
  "lib rbb_slice_typical.lib rbb_slice typical timing"
  "lib rbb_slice_fast.lib rbb_slice fast timing"
  "hold rbb_slice_hold.txt rbb_slice slow,fast timing"
  "netlist rbb_slice.v rbb_slice -- instances"
  "spef rbb_slice_rcmax.spef rbb_slice rcmax abstract"
  "spef rbb_slice_rcmin.spef rbb_slice rcmin abstract"
  "sdc sdc/func.sdc rbb_slice func none"
  "sdc sdc/shift.sdc rbb_slice shift none"
  "gds rbb_top.gds rbb_top layout abstract"
  "lef rbb_top.lef rbb_top abstract none"
  "lib rbb_top_slow.lib rbb_top slow timing"
  "lib rbb_top_typical.lib rbb_top typical timing"
  "lib rbb_top_fast.lib rbb_top fast timing"
  "hold rbb_top_hold.txt rbb_top slow,fast timing"
  "netlist rbb_top.v rbb_top -- instances"
  "spef rbb_top_rcmax.spef rbb_top rcmax none"
  "spef rbb_top_rcmin.spef rbb_top rcmin none"
  "sdc sdc/func.sdc rbb_top func none"
  "sdc sdc/shift.sdc rbb_top shift none"
  "gds rbb_top_irq.gds rbb_top_irq layout abstract"
  "lef rbb_top_irq.lef rbb_top_irq abstract none"
  "lib rbb_top_irq_slow.lib rbb_top_irq slow timing"
  "lib rbb_top_irq_typical.lib rbb_top_irq typical timing"
  "lib rbb_top_irq_fast.lib rbb_top_irq fast timing"
  "hold rbb_top_irq_hold.txt rbb_top_irq slow,fast timing"
  "netlist rbb_top_irq.v rbb_top_irq -- instances"
  "spef rbb_top_irq_rcmax.spef rbb_top_irq rcmax none"
  "spef rbb_top_irq_rcmin.spef rbb_top_irq rcmin none"
  "sdc ${func_sdc[rbb_top_irq]} rbb_top_irq func none"
  "sdc ${shift_sdc[rbb_top_irq]} rbb_top_irq shift none"
)
views=()
file_width=0
level_width=0
for entry in "${all_views[@]}"; do
  read -r kind file level corner sram <<< "$entry"
  has_level "$levels" "$level" || continue
  views+=("$entry")
  [ $(( ${#level} + ${#file} + 2 )) -gt $file_width ] && file_width=$(( ${#level} + ${#file} + 2 ))
  [ ${#level} -gt $level_width ] && level_width=${#level}
done
declare -A basis=(
  [timing]="estimate: fakeram timing (typical-only Liberty, derated 10%)"
  [abstract]="estimate: fakeram abstracts, empty SRAM cells"
  [instances]="names the fakeram macros"
  [none]="none"
)

for entry in "${views[@]}"; do
  read -r kind file level corner sram <<< "$entry"
  [ -s "$out/$level/$file" ] || fail "view $level/$file is missing or empty"
done
for level in $levels; do
  [ "$(grep -vc '^#' "$out/$level/${level}_hold.txt")" -gt 400 ] || fail "$level early launch table is short"
done

# The interrupt output in every view of the ECO top that describes ports, with its clock-to-output
# arc from pclk in each Liberty view.
if has_level "$levels" rbb_top_irq; then
  missing=""
  grep -q '^ output irq;$' "$out/rbb_top_irq/rbb_top_irq.v" || missing="$missing rbb_top_irq.v"
  grep -q '^  PIN irq$' "$out/rbb_top_irq/rbb_top_irq.lef" || missing="$missing rbb_top_irq.lef"
  for corner in slow typical fast; do
    library=$out/rbb_top_irq/rbb_top_irq_$corner.lib
    irq_pin=$(sed -n '/^    pin("irq") {$/,/^    }$/p' "$library")
    grep -q 'direction : output;' <<< "$irq_pin" && grep -q 'related_pin : "pclk";' <<< "$irq_pin" ||
      missing="$missing $(basename "$library")"
  done
  [ -z "$missing" ] || fail "rbb_top_irq: no irq output in$missing"
fi

# Pins of an abstract by edge and layer, and the layers that it obstructs.
lef_summary() {
  awk '/^  SIZE /{ width = $2; height = $4 }
    /^  PIN /{ pin = $2; first = 1 }
    /^    USE /{ use = $2 }
    /^      LAYER /{ layer = $2 }
    /^        RECT / && pin != "" && first {
      first = 0
      if (use == "POWER" || use == "GROUND") { edge = "supply" }
      else if ($2 + 0 == 0) { edge = "west" } else if ($4 + 0 >= width) { edge = "east" }
      else if ($3 + 0 == 0) { edge = "south" } else if ($5 + 0 >= height) { edge = "north" }
      else { edge = "inside" }
      count[edge " " layer]++ }
    /^  OBS/{ pin = ""; obstruct = 1 }
    obstruct && /^    LAYER /{ obstructed = obstructed " " $2 }
    END { printf "  outline %s x %s um; pins:", width, height
      for (key in count) printf " %s %s,", key, count[key]
      printf " obstructions on%s\n", obstructed }' "$1"
}

manifest=$out/manifest.txt
{
  echo "# Generated by flow/scripts/handoff.sh (make handoff) at commit $(git rev-parse --short HEAD), $(date -u '+%Y-%m-%d %H:%M UTC')."
  echo
  echo "Databases of commit $base_commit."
  if has_level "$levels" rbb_top_irq; then
    echo "The ECO top rbb_top_irq is of commit $eco_commit, which descends from it."
  fi
  for level in $levels; do
    echo "  $level: ${run[$level]}, stamped ${written[$level]} (${origin[$level]}), tree ${tree[$level]}"
    echo "    ${results[$level]}"
  done
  echo
  printf "%-${file_width}s %-${level_width}s %-8s %-9s %-8s %-17s %s\n" file level view corner commit \
    "run (stamped)" "SRAM models"
  for entry in "${views[@]}"; do
    read -r kind file level corner sram <<< "$entry"
    printf "%-${file_width}s %-${level_width}s %-8s %-9s %-8s %-17s %s\n" "$level/$file" "$level" "$kind" \
      "$corner" "${commit[$level]:0:7}" "${written[$level]% UTC}" "${basis[$sram]}"
  done
  echo
  echo "Abstracts:"
  for level in $levels; do
    echo " $level.lef:"
    lef_summary "$out/$level/$level.lef" | fold -s -w 96 | sed "2,\$ s/^/    /"
  done
  cat << 'NOTES'

Notes:
- Timing views are written one openroad session a corner, from an SDC without driving cells.
  rbb_slice is timed with its flow SDC (both modes' paths at the functional clock), rbb_top
  with sdc/func.sdc. The arcs carry the constraints' derates: 5% on cells and nets, 10% on
  the SRAMs.
- Early arcs: each Liberty view has one clock-to-output arc per output, the late one. The
  early launch travels beside it in LEVEL_hold.txt, which gives for each output how much
  earlier its earliest launch arrives than its latest (ps, the larger of slow and fast). A
  hold check at a neighbour takes the late arc less that figure. rbb_top's table already
  includes the partitions' own early launches on paths that leave a partition.
- SPEF: the ASAP7 kit has one set of extraction rules, so rcmax and rcmin are the same single
  extraction of the final layout, as in sign-off. Both are paired with each Liberty corner.
- SDC: sdc/func.sdc and sdc/shift.sdc source their parts beside them and the sign-off's port
  budget helper (/opt/signoff/sdc.tcl), which measures the mean clock arrival at the registers.
- Every view that holds SRAM timing or SRAM abstracts rests on the fakeram models and is an
  estimate. The GDS has empty fakeram cells, and the slice's SPEF sees no SRAM metal. The
  abstracts obstruct every layer they use over the whole outline, so they hold no SRAM detail.
NOTES
  if has_level "$levels" rbb_top_irq; then
    cat << 'NOTES'
- rbb_top_irq is release 1.1's top: rbb_top with the interrupt output irq, made by the ECO on
  rbb_top's final database with the same partitions. Its views describe the cell rbb_top.
  It is timed with sdc/rbb_top_irq/func.sdc, which sources release 1.0's sdc/rbb_top/func.sdc
  and adds the irq budget on pclk. Its shift mode is release 1.0's sdc/rbb_top/shift.sdc.
NOTES
  fi
} > "$manifest"
mv "$out" "$handoff"
step "views checked, manifest written"
if has_level "$levels" rbb_top_irq; then
  echo "HANDOFF PASS: $handoff (commit ${base_commit:0:7}, rbb_top_irq ${eco_commit:0:7})"
else
  echo "HANDOFF PASS: $handoff (commit ${base_commit:0:7})"
fi
