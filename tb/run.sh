#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run every run of it
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
build="build/tb"
mkdir -p "$build"

runs=(
  "+test=workload"
  "+test=lines"
  "+test=ratechange"
  "+test=window"
  "+test=calendar"
  "+test=swap"
  "+test=mainreset"
  "+test=fabricreset"
  "+test=stall"
  "+test=slip"
  "+test=registers"
  "+test=shortreset"
)

# rac_pkg first, then the rest of rtl/
rtl=(rtl/rac_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/rac_pkg.sv ] || rtl+=("$file")
done

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module rac_tb -j 8 \
    -Mdir "$build/obj" -o rac_tb \
    "${rtl[@]}" tb/models/*.v -f tb/files.f > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

rm -f "$build"/test_*.log
passed=0
failed=0
milliseconds() { echo $(( $(date +%s%N) / 1000000 )); }
start=$(milliseconds)
for args in "${runs[@]}"; do
  name="$(echo "$args" | sed -e 's/^+//' -e 's/ +/,/g')"
  log="$build/${name//[=,]/_}.log"
  run_start=$(milliseconds)
  timeout 120 "$build/obj/rac_tb" $args +period_ns=0.6779 > "$log" 2>&1
  status=$?
  elapsed=$(( $(milliseconds) - run_start ))
  # Verilator prints its own lines after $finish
  last="$(sed -n -e '/^- .*: Verilog \$finish/q' -e '/^- S i m u l a t i o n/q' -e p "$log" | tail -n 1)"
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    passed=$((passed + 1))
    printf "pass  %-18s %5d ms\n" "$name" "$elapsed"
  else
    failed=$((failed + 1))
    printf "FAIL  %-18s %5d ms  %s\n" "$name" "$elapsed" "$last"
    grep -m 5 "^ERROR" "$log" | sed 's/^/      /'
  fi
done
total=$(( $(milliseconds) - start ))
grep -h "^FIGURE" "$build"/test_*.log
echo "all runs took $total ms"

# The runs must stay under 40 s together, because gate-level and mutant checks repeat them
status=0
if [ "$total" -gt 40000 ]; then
  echo "over the 40 s budget of all runs"
  status=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && exit $status
exit 1
