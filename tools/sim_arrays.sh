#!/bin/sh
# Array testbench in Verilator and in Poppy, at both way counts.
# usage: tools/sim_arrays.sh [plusargs]
set -e

cd "$(dirname "$0")/.."
build=build/arrays

files="rtl/l1d_clock_gate.sv rtl/l1d_sram_data.sv rtl/l1d_sram_tag.sv rtl/l1d_sram_mask.sv
  rtl/l1d_data_array.sv rtl/l1d_tag_array.sv rtl/l1d_mask_array.sv
  tb/models/fakeram7_128x64.sv tb/models/fakeram_32x46.sv tb/models/fakeregfile_128x64.sv
  tb/models/ICGx1_ASAP7_75t_L.sv tb/arrays_tb.sv"

status=0
for ways in 8 4; do
  verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module arrays_tb -GWAYS=$ways \
    -Mdir $build/verilator$ways -o arrays_tb $files > $build/verilator$ways.build.log 2>&1
  if $build/verilator$ways/arrays_tb "$@" > $build/verilator$ways.log 2>&1; then
    echo "verilator ways $ways: $(grep BENCH $build/verilator$ways.log)"
  else
    echo "verilator ways $ways: failed, see $build/verilator$ways.log"
    status=1
  fi

  if poppy sim --top arrays_tb -G WAYS=$ways --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4 \
      --cache $build/poppy$ways $files "$@" > $build/poppy$ways.log 2>&1; then
    echo "poppy ways $ways: $(grep BENCH $build/poppy$ways.log)"
  else
    echo "poppy ways $ways: failed, see $build/poppy$ways.log"
    status=1
  fi
done

exit $status
