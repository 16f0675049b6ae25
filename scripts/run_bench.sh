#!/bin/sh
# Builds the testbench in Verilator and runs every run of design.json, as sign-off does.
# usage: scripts/run_bench.sh [RUN_FILTER] [extra plusargs]
set -e

cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build/tb}
mkdir -p $build

rtl_files() {
  if [ -f design.json ]; then
    python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))' |
      sed "s#rtl/#${RTL_DIR:-rtl}/#g"
  else
    rtl=${RTL_DIR:-rtl}
    echo $rtl/l1d_pkg.sv $(ls $rtl/*.sv | grep -v $rtl/l1d_pkg.sv)
  fi
}

bench_files="tb/l1d_tb_pkg.sv tb/l1d_ref_model.sv tb/l1d_l2_model.sv tb/l1d_lsu_agent.sv tb/l1d_commit_agent.sv
  tb/l1d_port_checker.sv tb/weever_l1d_tb.sv"
model_files="tb/models/fakeram7_128x64.sv tb/models/fakeram_32x46.sv tb/models/fakeregfile_128x64.sv
  tb/models/ICGx1_ASAP7_75t_L.sv"

runs() {
  if [ -f design.json ]; then
    python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["bench"]["plusargs"]))'
  else
    cat <<'LIST'
+test=workload
+test=clean
+test=offsets
+test=stolen
+test=aborts
+test=crossing
+test=review
+test=misses +seed=3
+test=random +seed=4
+test=reset +seed=5 +reset_cycles=1
+test=reset +seed=6 +reset_cycles=3
+test=cases
LIST
  fi
}

verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module weever_l1d_tb \
  -Mdir $build/obj -o weever_l1d_tb $(rtl_files) $model_files $bench_files > $build/build.log 2>&1 || {
  echo "build failed, see $build/build.log"
  exit 1
}

filter=${1:-.}
[ $# -gt 0 ] && shift
summary=$build/summary.txt
: > $summary
runs | grep -e "$filter" | while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$build/$name.log
  start=$(date +%s.%N)
  if $build/obj/weever_l1d_tb $plusargs "$@" +period_ns=0.952 > "$log" 2>&1 &&
     [ "$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep . | tail -1)" = "BENCH PASS" ] &&
     ! grep -q -e '%Error' -e '%Fatal' -e 'BENCH FAIL' "$log"; then
    result=pass
  else
    result=FAIL
  fi
  end=$(date +%s.%N)
  printf '%-40s %s %6.1f s\n' "$name" "$result" "$(echo "$end - $start" | bc)" | tee -a $summary
done
! grep -q FAIL $summary
