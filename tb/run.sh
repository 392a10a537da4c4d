#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=${TB_BUILD:-build/tb}
runs=(
  "+test=workload"
  "+test=budget"
  "+test=host"
  "+test=replay"
  "+test=replay_holdup"
  "+test=core_reset"
  "+test=ring_reset"
  "+test=die_busy"
  "+test=registers"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=counterexamples"
)

if [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ]; then
  echo "usage: tb/run.sh [TEST [PLUSARGS...]]   (no TEST runs every test; TB_BUILD sets the build folder, default build/tb)"
  exit 0
fi

# Packages first, then the rest of the RTL, the SRAM and clock gate models, the bench.
mkdir -p $build
{
  find rtl -name '*_pkg.sv' | sort
  find rtl -name '*.sv' ! -name '*_pkg.sv' | sort
  echo sim/fakeram_256x128.sv
  echo sim/fakeram_256x64.sv
  echo sim/icg_cell.sv
  echo tb/plp_tb.sv
} > $build/files.f

verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style --top-module plp_tb \
  -j 4 --Mdir $build/obj -o plp_tb -f $build/files.f > $build/build.log 2>&1 || {
  tail -40 $build/build.log
  exit 1
}

if [ $# -gt 0 ]; then
  runs=("+test=$*")
fi

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  start=$(date +%s.%N)
  $build/obj/plp_tb $run +period_ns=1.25 > $build/$name.log 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' $build/$name.log | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $build/$name.log; then
    printf "PASS  %-28s %6.2f s\n" "$name" "$seconds"
  else
    printf "FAIL  %-28s %6.2f s   %s\n" "$name" "$seconds" "$(grep -m 1 'BENCH FAIL' $build/$name.log || echo "$last")"
    failed=1
  fi
done
exit $failed
