#!/bin/sh
# Runs the directed cases of the design review's open findings in the simulator and compares
# them with the listed misses. A listed case must fail and print its row's text, every other
# case must pass, and a row must name a case that was run.
# usage: scripts/review_cases.sh MISSES CASE...
set -u

cd "$(dirname "$0")/.."
misses=$1
shift
simulate=${SIMULATE_TEST:?the simulator script is not set}
sim_logs=${SIMULATE_LOGS:?the simulator log folder is not set}
status=0
passed=0
failed=0

if [ ! -f "$misses" ]; then
  echo "review cases: FAIL, no list $misses"
  exit 1
fi

for case in "$@"; do
  log=$sim_logs/test=$case.log
  rm -f "$log"
  BUILD_DIR=$(dirname "$sim_logs") $simulate "+test=$case" > /dev/null 2>&1
  row=$(grep -v '^#' "$misses" | awk -v name="$case" '$1 == name')
  finding=$(echo "$row" | awk '{print $2}')
  says=$(echo "$row" | sed -E 's/^[^ ]+ +[^ ]+ +//')

  if [ ! -f "$log" ]; then
    echo "$case: FAIL, the simulator wrote no log"
    status=1
  elif grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    if [ -n "$row" ]; then
      echo "$case: pass, but listed as a miss of $finding: remove its row"
      status=1
    else
      echo "$case: pass"
      passed=$((passed + 1))
    fi
  elif grep -q 'BENCH FAIL' "$log" && [ -n "$row" ] && grep -q -F -e "$says" "$log"; then
    echo "$case: FAIL, listed miss of $finding"
    grep -m 1 -F -e "$says" "$log" | cut -c 1-200
    failed=$((failed + 1))
  else
    echo "$case: FAIL, see $log"
    grep -m 3 -E 'ERROR|FATAL|BENCH FAIL' "$log" | cut -c 1-200
    status=1
  fi
done

for name in $(grep -v '^#' "$misses" | awk 'NF {print $1}'); do
  case " $* " in
    *" $name "*) ;;
    *) echo "$name: listed as a miss but not run"; status=1 ;;
  esac
done

echo "review cases: $passed passed, $failed listed misses"
[ $status -eq 0 ] && echo "review cases: PASS, every failure is listed" || echo "review cases: FAIL"
exit $status
