#!/bin/bash
# Whole sign-off of every level on the routed layouts, and the own checks that the command does not make.
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-6}
out=build/signoff-logs
mkdir -p $out
passed=0
failures=()

# A step's exit status and time go to a file of its own, so that steps can
# run in the background.
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  rm -f $out/$name.status
  "$@" > $out/$name.log 2>&1
  echo "$? $((SECONDS - start))" > $out/$name.status
}

# A step that left no status file did not finish, and fails.
report_step() {
  local name=$1
  local status=1
  local seconds=?
  [ -f $out/$name.status ] && read -r status seconds < $out/$name.status
  echo "=== $name"
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "    passed in $seconds s"
  else
    failures+=("$name")
    echo "    FAILED in $seconds s, last lines of $out/$name.log:"
    tail -n 15 $out/$name.log | sed 's/^/    /'
  fi
}

step() {
  run_step "$@"
  report_step $1
}

# Only SIGNOFF PASS passes here, although OPEN exits 0: a level with
# pending misses is not signed off. The release bars apply, so nothing may be
# open.
signoff_level() {
  signoff run signoff/$1.toml -j $jobs --release > $out/$1.out 2>&1
  local status=$?
  cat $out/$1.out
  [ $status -eq 0 ] && tail -n 1 $out/$1.out | grep -q '^SIGNOFF PASS'
}

# SIGN-OFF AT BOTH GRADES
# Each top run reads the slice's views and asks for a passed run of the
# slice at its own grade, so the slice's two runs go first. Revision B's frozen table
# reads revision A's layout, not its run, so the top runs go two at a time.
run_step signoff-slice signoff_level plp_slice &
run_step signoff-slice-900 signoff_level plp_slice_900 &
wait
report_step signoff-slice
report_step signoff-slice-900

run_step signoff-top signoff_level plp_top &
run_step signoff-top-900 signoff_level plp_top_900 &
wait
report_step signoff-top
report_step signoff-top-900

run_step signoff-top-b signoff_level plp_top_b &
run_step signoff-top-b-900 signoff_level plp_top_b_900 &
wait
report_step signoff-top-b
report_step signoff-top-b-900

# OWN CHECKS ON THE ROUTED LAYOUTS
step landings make check-landings
step layout make check-layout
step scan make check-scan
step slice-skew make check-slice-skew
step flat-800 make check-flat CHECK_PERIOD=1250
step flat-900 make check-flat CHECK_PERIOD=1111
step reset-x make check-reset-x
step depths scripts/check_depths.sh
step race-probe tests/race/probe.sh
step spares make check-spares
step spares-probe make check-spares-probe
step equiv-release make equiv-release
step power-breakdown make power-breakdown
step idle-power make idle-power

# The ECO stage's timing against sign-off's, on the runs above. The stage
# times at the grade that the layouts are built for, so only that grade's
# runs compare.
step correlation make correlate

# Revision B, its strip measured on revision A's layout
step layout-b make check-layout TOP_LEVEL=plp_top_b
step scan-b make check-scan TOP_LEVEL=plp_top_b
step flat-b-800 make check-flat TOP_LEVEL=plp_top_b CHECK_PERIOD=1250
step flat-b-900 make check-flat TOP_LEVEL=plp_top_b CHECK_PERIOD=1111

echo "$passed passed, ${#failures[@]} failed"
if [ ${#failures[@]} -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
