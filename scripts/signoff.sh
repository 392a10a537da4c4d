#!/bin/bash
# Whole sign-off of every level on the routed layouts, and the own checks that the command does not make.
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
out=build/signoff-logs
mkdir -p $out
passed=0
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
    failures+=("$name")
    echo "    FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -n 15 $out/$name.log | sed 's/^/    /'
  fi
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

# SIGN-OFF, ONE LEVEL AT A TIME
# The top's runs read the slice's views and ask for a passed run of the
# slice on the same GDS, so the slice goes first. Revision B follows
# revision A, whose layout its frozen table compares against, and is then
# judged once more against its own base.
step signoff-slice signoff_level plp_slice
step signoff-top signoff_level plp_top
step signoff-top-b signoff_level plp_top_b
step signoff-top-b-metal signoff_level plp_top_b_metal

# OWN CHECKS ON THE ROUTED LAYOUTS
step base make check-base
step base-13 make check-base-13
step base-probe make check-base-probe
step landings make check-landings
step layout make check-layout
step scan make check-scan
step slice-skew make check-slice-skew
step flat make check-flat
step reset-x make check-reset-x
step depths scripts/check_depths.sh
step spares make check-spares
step spares-probe make check-spares-probe

# The ECO stage's timing against sign-off's, on the runs above
step correlation make correlate

# Revision B, its strip measured on revision A's layout
step layout-b make check-layout TOP_LEVEL=plp_top_b_eco
step scan-b make check-scan TOP_LEVEL=plp_top_b_eco
step flat-b make check-flat TOP_LEVEL=plp_top_b_eco

echo "$passed passed, ${#failures[@]} failed"
if [ ${#failures[@]} -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
