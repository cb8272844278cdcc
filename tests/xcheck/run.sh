#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/xcheck
time_limit=120

# BUILD AND RUN
# The variant passes only on the testbench's own XCHECK PASS, so a crash or a time-out fails.
run_variant() {
  name=$1
  gate=$2
  mkdir -p "$out/$name"
  log=$out/$name/sim.log
  rm -f "$log" "$out/$name/tb.vvp"

  sources="$root/rtl/rbb_pkg.sv"
  for file in "$root"/rtl/*.sv; do
    case $file in
      */rbb_pkg.sv) ;;
      */rbb_clock_gate.sv) sources="$sources $gate" ;;
      *) sources="$sources $file" ;;
    esac
  done

  if ! iverilog -g2012 -s rbb_xcheck_tb -o "$out/$name/tb.vvp" $sources \
      "$root/sim/fakeram7_256x34.sv" "$root/sim/fakeram7_256x32.sv" \
      "$root/tests/xcheck/icg_model.v" "$root/tests/xcheck/rbb_xcheck_tb.sv" \
      > "$out/$name/build.log" 2>&1; then
    tail -20 "$out/$name/build.log"
    echo "$name: build failed"
    return 1
  fi

  timeout $time_limit vvp -n "$out/$name/tb.vvp" > "$log" 2>&1
  status=$?
  tail -12 "$log"
  if [ $status -eq 124 ]; then
    echo "$name: time-out after $time_limit s"
    return 1
  fi
  if [ $status -ne 0 ] || grep -q "XCHECK FAIL" "$log" || ! grep -qx "XCHECK PASS" "$log"; then
    return 1
  fi
  return 0
}

# BAD GATE
# A copy of the clock gate without the reset term, the failing case of the design review, finding R7.
make_bad_gate() {
  mkdir -p "$out/bad_gate"
  sed 's/enable | ~reset_n/enable/' "$root/rtl/rbb_clock_gate.sv" > "$out/bad_gate/rbb_clock_gate.sv"
  if cmp -s "$root/rtl/rbb_clock_gate.sv" "$out/bad_gate/rbb_clock_gate.sv"; then
    echo "bad_gate: the reset term was not found in rtl/rbb_clock_gate.sv"
    return 1
  fi
  return 0
}

mode=${1:-}
case $mode in
  "")
    if run_variant good "$root/rtl/rbb_clock_gate.sv"; then
      echo "XCHECK PASS"
      exit 0
    fi
    echo "XCHECK FAIL"
    exit 1
    ;;
  --bad-gate)
    if make_bad_gate && run_variant bad_gate "$out/bad_gate/rbb_clock_gate.sv"; then
      echo "XCHECK PASS"
      exit 0
    fi
    echo "XCHECK FAIL"
    exit 1
    ;;
  --self-test)
    good=fail
    bad=pass
    run_variant good "$root/rtl/rbb_clock_gate.sv" && good=pass
    # The bad build must fail in the testbench itself, not in the build or by a time-out.
    if make_bad_gate; then
      run_variant bad_gate "$out/bad_gate/rbb_clock_gate.sv" || \
        { grep -q "^XCHECK FAIL: [0-9]* errors" "$out/bad_gate/sim.log" && bad=fail; }
    fi
    echo "good build: $good, bad gate: $bad"
    if [ $good = pass ] && [ $bad = fail ]; then
      echo "XCHECK PASS"
      exit 0
    fi
    echo "XCHECK FAIL"
    exit 1
    ;;
  *)
    echo "usage: $0 [--bad-gate | --self-test]"
    exit 2
    ;;
esac
