#!/bin/bash
# Throughput at the smallest and largest accepted FIFO depths: the bench's own cadence checks, and equal flush figures.
set -u
cd "$(dirname "$0")/.."

depths=${DEPTHS:-"4 12"}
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

  # Every run checks the host cadence and the replay rate itself.
  if ! $copy/tb/run.sh > $copy/bench.log 2>&1; then
    echo "FAIL depth $depth:"
    grep -a '^FAIL' $copy/bench.log || tail -n 5 $copy/bench.log
    status=1
  else
    echo "pass depth $depth: every run of the bench"
  fi

  # FIGURES OF THE WORKLOAD
  summary=$(grep -a -h '^FIGURE' $copy/build/tb/test=workload.log 2>/dev/null | sort | tr '\n' ' ')
  if [ -z "$summary" ]; then
    echo "FAIL depth $depth: the workload printed no figures"
    status=1
  fi
  figures[$depth]=$summary
  echo "depth $depth: $summary"
done

first=""
for depth in $depths; do
  if [ -z "$first" ]; then
    first=$depth
  elif [ "${figures[$depth]}" != "${figures[$first]}" ]; then
    echo "FAIL figures differ between depth $first and depth $depth"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "DEPTHS PASS"
else
  echo "DEPTHS FAIL"
fi
exit $status
