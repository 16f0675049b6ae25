#!/bin/sh
# usage: tools/scan_sim.sh NETLIST.v | LAYOUT.def
set -e

cd "$(dirname "$0")/.."
top=${TOP:-weever_l1d}
build=${BUILD_DIR:-build/$top}
source=$1
if [ -z "$source" ] || [ ! -f "$source" ]; then
  echo "scan-sim: FAIL, no netlist or DEF ${source:-given}"
  exit 1
fi
name=$(basename "$source" | sed 's/\.[^.]*$//')
out=$build/checks/scan_sim/$name
mkdir -p $out
export TOP=$top

# netlist and chain order
NETLIST_SOURCE=$source NETLIST_OUT=$out/netlist.v openroad -no_init -exit scripts/write_netlist.tcl \
  > $out/netlist.log 2>&1 || { echo "scan-sim: FAIL, no netlist from $source, see $out/netlist.log"; exit 1; }
traced=0
SCAN_NETLIST=$out/netlist.v SCAN_DIR=$out openroad -no_init -exit scripts/scan_chains.tcl \
  > $out/chains.log 2>&1 || traced=1
grep '^scan chains:' $out/chains.log | head -20
[ -f $out/chains.svh ] || { echo "scan-sim: FAIL, no chains traced, see $out/chains.log"; exit 1; }

# the kit's models are named for RVT; threshold voltage does not change the logic
sed -E 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' $out/netlist.v > $out/netlist_models.v

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
status=0
poppy sim --top scan_shift_tb --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4 --cache $out/cache \
  -nospecify +incdir+$out \
  -v $cells/asap7sc7p5t_AO_RVT_TT_201020.v -v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  -v $cells/asap7sc7p5t_OA_RVT_TT_201020.v -v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  -v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v -v $cells/empty.v \
  tb/models/fakeram7_128x64.sv tb/models/fakeram_32x46.sv tb/models/fakeregfile_128x64.sv \
  $out/netlist_models.v tests/scan_shift_tb.sv > $out/shift.log 2>&1 || status=$?
grep '^scan:\|SCAN' $out/shift.log | head -40 || true

if [ $traced -ne 0 ] || [ $status -ne 0 ] || ! grep -q '^SCAN PASS' $out/shift.log; then
  echo "scan-sim: FAIL on $source, see $out"
  exit 1
fi
echo "scan-sim: PASS on $source"
