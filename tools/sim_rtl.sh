#!/bin/sh
# Testbench runs in Poppy, four-state, from the project root.
# usage: tools/sim_rtl.sh [RUN_FILTER | +PLUSARGS]
# SIM_WAYS=4 builds the block and the bench at 4 ways (+define+L1D_WAYS); the default is 8.
set -e

cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build/tb}/poppy
mkdir -p $build

if [ -f design.json ]; then
  rtl=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))' |
    sed "s#rtl/#${RTL_DIR:-rtl}/#g")
  runs=$(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["bench"]["plusargs"]))')
else
  rtl_dir=${RTL_DIR:-rtl}
  rtl="$rtl_dir/l1d_pkg.sv $(ls $rtl_dir/*.sv | grep -v $rtl_dir/l1d_pkg.sv)"
  runs="+test=workload"
fi
files="$rtl tb/models/fakeram7_128x64.sv tb/models/fakeram_32x46.sv tb/models/fakeregfile_128x64.sv
  tb/models/ICGx1_ASAP7_75t_L.sv tb/l1d_tb_pkg.sv tb/l1d_ref_model.sv tb/l1d_l2_model.sv tb/l1d_lsu_agent.sv
  tb/l1d_commit_agent.sv tb/l1d_port_checker.sv tb/weever_l1d_tb.sv"

# plusargs that match no listed run are run as given, and a filter that selects nothing fails
selected=$(echo "$runs" | grep -e "${1:-.}" || true)
case "$selected:${1:-}" in
  :+*) selected=$1 ;;
  :*) echo "no run matches ${1:-}"; exit 1 ;;
esac

ways=${SIM_WAYS:-8}
case "$ways" in
  8) defines= ;;
  4) defines="+define+L1D_WAYS=4"; build=$build/ways4; mkdir -p $build ;;
  *) echo "SIM_WAYS=$ways: FAIL, the block has 8 or 4 ways"; exit 1 ;;
esac

summary=$build/summary.txt
: > $summary
echo "$selected" | while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$build/$name.log
  if poppy sim --top weever_l1d_tb --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4 --cache $build/cache \
      $defines $files $plusargs +period_ns=0.952 > "$log" 2>&1 && grep -q '^BENCH PASS' "$log"; then
    echo "$name: pass" | tee -a $summary
  else
    echo "$name: FAIL, see $log" | tee -a $summary
  fi
done
! grep -q FAIL $summary
