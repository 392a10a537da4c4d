#!/bin/bash
# Checks of every landing: function of both levels, the slice placed, equivalence, early sign-off, floorplan.
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
out=build/ci
mkdir -p $out
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > $out/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "    passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -n 25 $out/$name.log | sed 's/^/    /'
  fi
}

# A sign-off run with --only passes on PARTIAL or OPEN; the verdict line is its last.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" -j $jobs > $log.out 2>&1
  local status=$?
  cat $log.out
  grep -q '^SIGNOFF \(PARTIAL\|OPEN\|PASS\)' $log.out && [ $status -eq 0 ]
}

# REFERENCE MODEL
step reference python3 -m pytest -q tests

# FUNCTION
step function-top signoff_step $out/function-top signoff/plp_top.toml --only lock,design,bench,coverage,mutants --out $out/signoff-top
step function-slice signoff_step $out/function-slice signoff/plp_slice.toml --only lock,design,bench,coverage,mutants --out $out/signoff-slice
# The testbench's runs at the 900 MHz grade's core clock period
step function-900 signoff_step $out/function-900 signoff/plp_top_900.toml --only bench --out $out/signoff-top-900

# SLICE THROUGH GLOBAL PLACEMENT, WITH THE EQUIVALENCE OF ITS NETLIST
step place-slice make ci-place

# FLOORPLAN AND SCAN TARGETS, ON THE LEGALIZED PLACEMENT
step floorplan make check-floorplan-ci

# EARLY SIGN-OFF OF EVERY LEVEL
# The slice is judged on its legalized placement, the top on its synthesized netlist.
step synth-top make synth-top
step early-slice signoff_step $out/early-slice signoff/plp_slice.toml --early build/plp_slice/5_detail.def --out $out/early-slice
step early-top signoff_step $out/early-top signoff/plp_top.toml --early build/synth/plp_top/synth.v --out $out/early-top

echo "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
