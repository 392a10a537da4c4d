#!/bin/bash
# The race probe: replay_holdup on release 1.2's register and state units, which leave the replay
# when an END_REPLAY sent before an abort arrives after it. The bench must fail on them at the
# period given (by default the 900 MHz grade's 1.111 ns), through its own race sweep and grid.
# The probe fails if the bench passes, if it fails for another reason, or if it cannot be built
# or run.
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${RACE_BUILD:-build/race-probe}
period=${RACE_PERIOD:-1.111}
rm -rf $work
mkdir -p $work/release-1.2
git archive d41641a base/release-1.2/rtl | tar -x -C $work/release-1.2
override=$work/release-1.2/base/release-1.2

# The run goes on past each failing phase, so that the sweep and the grid print their lines.
status=0
TB_BUILD=$work/tb TB_PERIOD=$period TB_RTL_OVERRIDE=$override \
  tb/run.sh replay_holdup +fail_limit=100000 +verilator+error+limit+100000 || status=$?
log=$work/tb/test=replay_holdup,fail_limit=100000,verilatorerrorlimit100000.log
if [ ! -s $log ]; then
  echo "RACE PROBE FAIL: the bench left no log of replay_holdup at $period ns"
  exit 1
fi
first=$(grep -m 1 'BENCH FAIL' $log || true)
if [ $status -eq 0 ] || [ -z "$first" ]; then
  echo "RACE PROBE FAIL: release 1.2's RTL passed replay_holdup at $period ns"
  exit 1
fi
case "$first" in
  *"expected the replay state"*) ;;
  *)
    echo "RACE PROBE FAIL: release 1.2's RTL failed replay_holdup at $period ns for another reason: $first"
    exit 1
    ;;
esac
# The sweep and the grid must each show the fault (N) on some line.
sweep=$(grep -c '^RACE delay .*N' $log || true)
grid=$(grep -c '^RACE phase .*N' $log || true)
echo "$first"
echo "RACE lines with N: $sweep of the sweep, $grid of the grid"
if [ "$sweep" -eq 0 ] || [ "$grid" -eq 0 ]; then
  echo "RACE PROBE FAIL: the sweep or the grid did not show release 1.2's fault at $period ns"
  exit 1
fi
echo "RACE PROBE PASS: release 1.2's RTL fails replay_holdup at $period ns"
