#!/bin/bash
# Throughput at the smallest and largest accepted FIFO depths, at each grade's core clock period: the bench's
# own cadence checks, and equal flush figures at both depths for each period.
set -u
cd "$(dirname "$0")/.."

depths=${DEPTHS:-"4 12"}
periods=${PERIODS:-"1.25 1.111"}
root=build/depths
status=0
declare -A figures

for depth in $depths; do
  copy=$root/$depth
  rm -rf $copy
  mkdir -p $copy
  cp -r rtl sim tb $copy/
  sed -i "s/\(localparam int FIFO_DEPTH *= *\)[0-9]*/\1$depth/" $copy/rtl/plp_pkg.sv
  if ! grep -q "FIFO_DEPTH *= *$depth;" $copy/rtl/plp_pkg.sv; then
    echo "FAIL depth $depth: FIFO_DEPTH not found in the package"
    exit 1
  fi

  # Every run checks the host cadence and the replay rate itself, and the core clock's period.
  for period in $periods; do
    if ! TB_BUILD=build/tb-$period TB_PERIOD=$period $copy/tb/run.sh > $copy/bench-$period.log 2>&1; then
      echo "FAIL depth $depth at $period ns:"
      grep -a '^FAIL' $copy/bench-$period.log || tail -n 5 $copy/bench-$period.log
      status=1
    else
      echo "pass depth $depth at $period ns: every run of the bench"
    fi

    # FIGURES OF THE WORKLOAD
    summary=$(grep -a -h '^FIGURE' $copy/build/tb-$period/test=workload.log 2>/dev/null | sort | tr '\n' ' ')
    if [ -z "$summary" ]; then
      echo "FAIL depth $depth at $period ns: the workload printed no figures"
      status=1
    fi
    figures[$depth,$period]=$summary
    echo "depth $depth at $period ns: $summary"
  done
done

for period in $periods; do
  first=""
  for depth in $depths; do
    if [ -z "$first" ]; then
      first=$depth
    elif [ "${figures[$depth,$period]}" != "${figures[$first,$period]}" ]; then
      echo "FAIL figures differ between depth $first and depth $depth at $period ns"
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "DEPTHS PASS"
else
  echo "DEPTHS FAIL"
fi
exit $status
