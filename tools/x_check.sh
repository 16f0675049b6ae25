#!/bin/sh
# usage: tools/x_check.sh [RTL_FILE...]
# a file given here stands in for the design's file of the same name
set -e

cd "$(dirname "$0")/.."
top=${TOP:-weever_l1d}
out=${BUILD_DIR:-build/$top}/checks/x_check
mkdir -p $out

rtl=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
for file in "$@"; do
  [ -f "$file" ] || { echo "x-check: no file $file"; exit 1; }
  base=$(basename "$file")
  echo " $rtl " | grep -q "/$base " || { echo "x-check: $base is not a file of the design"; exit 1; }
  rtl=$(echo "$rtl" | tr ' ' '\n' | sed "s|^.*/$base\$|$file|" | tr '\n' ' ')
  echo "x-check: $file in place of the design's $base"
done

log=$out/x_reset.log
status=0
poppy sim --top x_reset_tb --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4 --cache $out/cache \
  $rtl tb/models/*.sv tests/x_reset_tb.sv +reset_cycles=${RESET_CYCLES:-4} +run_cycles=${RUN_CYCLES:-300} \
  > $log 2>&1 || status=$?
grep '^x-check:\|X-CHECK' $log || true
if [ $status -ne 0 ] || ! grep -q '^X-CHECK PASS' $log; then
  echo "x-check: FAIL (simulator exit $status), see $log"
  exit 1
fi
