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
  echo "usage: tb/run.sh [TEST [PLUSARGS...]]   (no TEST runs every test)"
  echo "  TB_BUILD=DIR         build folder, default build/tb"
  echo "  TB_RTL_OVERRIDE=DIR  DIR/rtl/PATH replaces rtl/PATH, for every file under DIR/rtl"
  echo "  TB_BENCH=FILE        another bench in place of tb/plp_tb.sv"
  echo "  TB_PERIOD=NS         the core clock's period, default 1.25"
  exit 0
fi

# RTL OVERRIDE
# Every file of the other tree must replace one of ours, so that a mistyped path fails instead of
# quietly building the checked-out RTL.
override=${TB_RTL_OVERRIDE:-}
if [ -n "$override" ]; then
  if [ -z "$(find "$override/rtl" -name '*.sv' 2>/dev/null)" ]; then
    echo "TB_RTL_OVERRIDE=$override holds no rtl/*.sv"
    exit 1
  fi
  for file in $(cd "$override" && find rtl -name '*.sv' | sort); do
    if [ ! -f "$file" ]; then
      echo "TB_RTL_OVERRIDE=$override: $file replaces no file of rtl/"
      exit 1
    fi
  done
fi

rtl_file() {
  if [ -n "$override" ] && [ -f "$override/$1" ]; then
    echo "$override/$1"
  else
    echo "$1"
  fi
}

# Packages first, then the rest of the RTL, the SRAM and clock gate models, the bench.
mkdir -p $build
{
  for file in $(find rtl -name '*_pkg.sv' | sort) $(find rtl -name '*.sv' ! -name '*_pkg.sv' | sort); do
    rtl_file $file
  done
  echo sim/fakeram_256x128.sv
  echo sim/fakeram_256x64.sv
  echo sim/icg_cell.sv
  echo ${TB_BENCH:-tb/plp_tb.sv}
} > $build/files.f
if [ -n "$override" ]; then
  grep -F "$override/rtl/" $build/files.f | sed 's/^/override: /'
fi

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
  $build/obj/plp_tb $run +period_ns=${TB_PERIOD:-1.25} > $build/$name.log 2>&1 || true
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
