#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/xcheck
time_limit=120

# The RTL may be taken from another folder, such as a patched copy. An RTL whose top has the
# interrupt output gets its checks as well.
rtl=${XCHECK_RTL_DIR:-$root/rtl}
defines=""
grep -q "output *logic *irq" "$rtl/rbb_top.sv" && defines="-DRBB_IRQ"

# BUILD AND RUN
# The variant passes only on the testbench's own XCHECK PASS, so a crash or a time-out fails.
run_variant() {
  name=$1
  gate=$2
  regs=${3:-$rtl/rbb_apb_regs.sv}
  mkdir -p "$out/$name"
  log=$out/$name/sim.log
  rm -f "$log" "$out/$name/tb.vvp"

  sources="$rtl/rbb_pkg.sv"
  for file in "$rtl"/*.sv; do
    case $file in
      */rbb_pkg.sv) ;;
      */rbb_clock_gate.sv) sources="$sources $gate" ;;
      */rbb_apb_regs.sv) sources="$sources $regs" ;;
      *) sources="$sources $file" ;;
    esac
  done

  if ! iverilog -g2012 $defines -s rbb_xcheck_tb -o "$out/$name/tb.vvp" $sources \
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
  sed 's/enable | ~reset_n/enable/' "$rtl/rbb_clock_gate.sv" > "$out/bad_gate/rbb_clock_gate.sv"
  if cmp -s "$rtl/rbb_clock_gate.sv" "$out/bad_gate/rbb_clock_gate.sv"; then
    echo "bad_gate: the reset term was not found in rtl/rbb_clock_gate.sv"
    return 1
  fi
  return 0
}

# BAD IRQ
# A copy of the APB registers whose irq register misses its reset.
make_bad_irq() {
  mkdir -p "$out/bad_irq"
  sed "/^ *irq *<= *1'b0;/d" "$rtl/rbb_apb_regs.sv" > "$out/bad_irq/rbb_apb_regs.sv"
  if cmp -s "$rtl/rbb_apb_regs.sv" "$out/bad_irq/rbb_apb_regs.sv"; then
    echo "bad_irq: the reset of irq was not found in rbb_apb_regs.sv"
    return 1
  fi
  return 0
}

mode=${1:-}
case $mode in
  "")
    if run_variant good "$rtl/rbb_clock_gate.sv"; then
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
  --bad-irq)
    if make_bad_irq && run_variant bad_irq "$rtl/rbb_clock_gate.sv" "$out/bad_irq/rbb_apb_regs.sv"; then
      echo "XCHECK PASS"
      exit 0
    fi
    echo "XCHECK FAIL"
    exit 1
    ;;
  --self-test)
    good=fail
    bad=pass
    bad_irq="not built, no irq output"
    run_variant good "$rtl/rbb_clock_gate.sv" && good=pass
    # The bad build must fail in the testbench itself, not in the build or by a time-out.
    if make_bad_gate; then
      run_variant bad_gate "$out/bad_gate/rbb_clock_gate.sv" || \
        { grep -q "^XCHECK FAIL: [0-9]* errors" "$out/bad_gate/sim.log" && bad=fail; }
    fi
    if [ -n "$defines" ]; then
      bad_irq=pass
      if make_bad_irq; then
        run_variant bad_irq "$rtl/rbb_clock_gate.sv" "$out/bad_irq/rbb_apb_regs.sv" || \
          { grep -q "^XCHECK FAIL: [0-9]* errors" "$out/bad_irq/sim.log" && bad_irq=fail; }
      fi
    fi
    echo "good build: $good, bad gate: $bad, bad irq: $bad_irq"
    if [ $good = pass ] && [ $bad = fail ] && [ "$bad_irq" != pass ]; then
      echo "XCHECK PASS"
      exit 0
    fi
    echo "XCHECK FAIL"
    exit 1
    ;;
  *)
    echo "usage: $0 [--bad-gate | --bad-irq | --self-test]"
    exit 2
    ;;
esac
