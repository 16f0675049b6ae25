#!/bin/sh
# Runs the bench's runs at 4 ways (the block's WAYS = 4, which the release does not ship) and
# compares the failing runs with the listed misses at 4 ways. A listed run must fail and print
# its row's text, every other run must pass, and every row must name a run that was made.
# usage: scripts/ways4_bench.sh MISSES
set -u

cd "$(dirname "$0")/.."
misses=$1
simulate=${SIMULATE_TEST:?the simulator script is not set}
sim_logs=${SIMULATE_LOGS:?the simulator log folder is not set}
logs=$sim_logs/ways4
status=0

if [ ! -f "$misses" ]; then
  echo "4 ways: FAIL, no list $misses"
  exit 1
fi

rm -f "$logs/summary.txt"
BUILD_DIR=$(dirname "$sim_logs") SIM_WAYS=4 $simulate > /dev/null 2>&1
if [ ! -s "$logs/summary.txt" ]; then
  echo "4 ways: FAIL, the simulator wrote no summary in $logs"
  exit 1
fi

runs=0
while read -r line; do
  run=${line%%:*}
  runs=$((runs + 1))
  log=$logs/$run.log
  row=$(grep -v '^#' "$misses" | awk -v name="$run" '$1 == name')
  says=$(echo "$row" | sed -E 's/^[^ ]+ +//')
  case "$line" in
    "$run: pass")
      if [ -n "$row" ]; then
        echo "$run: pass, but listed as a miss at 4 ways: remove its row"
        status=1
      else
        echo "$run: pass"
      fi ;;
    *)
      if [ -n "$row" ] && [ -f "$log" ] && grep -q -F -e "$says" "$log"; then
        echo "$run: FAIL, listed miss at 4 ways"
        grep -m 1 -F -e "$says" "$log" | cut -c 1-200
      else
        echo "$run: FAIL, not listed, see $log"
        status=1
      fi ;;
  esac
done < "$logs/summary.txt"

for name in $(grep -v '^#' "$misses" | awk 'NF {print $1}'); do
  if ! grep -q -F -e "$name: " "$logs/summary.txt"; then
    echo "$name: FAIL, listed at 4 ways but not run"
    status=1
  fi
done

if [ "$runs" -eq 0 ]; then
  echo "4 ways: FAIL, no run in the summary"
  exit 1
fi
if [ $status -eq 0 ]; then
  echo "4 ways: PASS, $runs runs, every failure is listed"
else
  echo "4 ways: FAIL"
fi
exit $status
