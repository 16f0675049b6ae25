#!/bin/sh
# Plays the directed cases of findings fixed since a release on that release's RTL, where each
# must fail, and on the working tree's RTL, where each must pass.
# usage: scripts/fixed_cases.sh TAG CASE...
set -u

cd "$(dirname "$0")/.."
tag=$1
shift
simulate=${SIMULATE_TEST:?the simulator script is not set}
logs=$(basename "${SIMULATE_LOGS:?the simulator log folder is not set}")
work=${BUILD_ROOT:-build}/fixed_cases
status=0

rm -rf $work/$tag
mkdir -p $work/$tag
if ! git archive "$tag" rtl | tar -x -C $work/$tag; then
  echo "fixed cases: FAIL, no RTL at $tag"
  exit 1
fi

# a case passes when its log ends in BENCH PASS with no error line, and fails when it has BENCH
# FAIL or an assertion of the RTL failed, which the simulator logs without stopping the bench
verdict() {
  if [ ! -f "$1" ]; then
    echo "no log"
  elif grep -q 'BENCH FAIL' "$1" || grep -q '^ERROR:.*assertion failed' "$1"; then
    echo "fail"
  elif grep -q '^BENCH PASS' "$1" && ! grep -q '^ERROR' "$1"; then
    echo "pass"
  else
    echo "no verdict"
  fi
}

for case in "$@"; do
  name="test=cases,case=$case"
  rm -f $work/$tag/build/$logs/$name.log $work/after/$logs/$name.log
  RTL_DIR=$work/$tag/rtl BUILD_DIR=$work/$tag/build $simulate "+test=cases +case=$case" > /dev/null 2>&1
  BUILD_DIR=$work/after $simulate "+test=cases +case=$case" > /dev/null 2>&1
  before=$(verdict $work/$tag/build/$logs/$name.log)
  after=$(verdict $work/after/$logs/$name.log)
  first=$(grep -m 1 'ERROR' $work/$tag/build/$logs/$name.log 2>/dev/null | cut -c 1-160)
  if [ "$before" = fail ] && [ "$after" = pass ]; then
    echo "$case: fails at $tag, passes now; $first"
  else
    echo "$case: FAIL, $before at $tag and $after now"
    status=1
  fi
done

[ $status -eq 0 ] && echo "fixed cases: PASS, every case fails at $tag and passes now" || echo "fixed cases: FAIL"
exit $status
