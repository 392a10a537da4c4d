#!/bin/bash
# The race grid of replay_holdup at the 900 MHz grade, on a copy of the bench
# whose ring clock phase step allows for a ring period that is no whole number
# of core periods. With PROBE=1 it runs on release 1.2's register and state
# units, which must fail the race.
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${RACE_BUILD:-build/race}
period=${RACE_PERIOD:-1.110}
mkdir -p $work

# BENCH COPY
# The locked bench stretches one ring cycle as if the 10 ns ring period held
# a whole number of core periods, which holds at 1.25 ns alone. The copy takes
# the ring period into the stretch. 1.110 ns is the grade's nearest period
# with a half period of whole picoseconds, which the step's check needs.
python3 - tb/plp_tb.sv $work/plp_tb.sv <<'PATCH'
import sys
source, target = sys.argv[1:]
text = open(source).read()
old = "stretch_ps = ((longint'(phase_ps) - (now_ps - period_ps / 2)) % period_ps + period_ps) % period_ps;"
new = "stretch_ps = ((longint'(phase_ps) - (now_ps + 10000 - period_ps / 2)) % period_ps + period_ps) % period_ps;"
if text.count(old) != 1:
    sys.exit(f"{source}: the phase step's stretch line is not there once")
if "#5.0 ring_clk = 1'b1;" not in text or "#5.0 ring_clk = 1'b0;" not in text:
    sys.exit(f"{source}: the ring clock is not 10 ns")
open(target, "w").write(text.replace(old, new))
PATCH

override=
if [ "${PROBE:-0}" = 1 ]; then
  rm -rf $work/release-1.2
  mkdir -p $work/release-1.2
  git archive d41641a base/release-1.2/rtl | tar -x -C $work/release-1.2
  override=$work/release-1.2/base/release-1.2
fi

status=0
TB_BUILD=$work/tb TB_BENCH=$work/plp_tb.sv TB_PERIOD=$period TB_RTL_OVERRIDE=$override \
  tb/run.sh replay_holdup || status=$?
grep -E '^RACE' $work/tb/test=replay_holdup.log | tail -n 4 || true
if [ "${PROBE:-0}" = 1 ]; then
  if [ $status -eq 0 ]; then
    echo "RACE PROBE FAIL: release 1.2's RTL passed the race at $period ns"
    exit 1
  fi
  echo "RACE PROBE PASS: release 1.2's RTL fails the race at $period ns"
  exit 0
fi
[ $status -eq 0 ] && echo "RACE PASS at $period ns" || { echo "RACE FAIL at $period ns"; exit 1; }
