#!/bin/sh
# Trial synthesis of the data array (both way counts) and of the clock gate wrapper, slow corner, LVT.
set -e -f

cd "$(dirname "$0")/.."
out=build/arrays/trial
mkdir -p $out

nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs="--lib $nldm/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
  --lib $nldm/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
  --lib $nldm/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
  --lib $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  --lib $nldm/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz"
dont_use="--dont-use *x1p*_ASAP7* --dont-use *xp*_ASAP7*"

for ways in 8 4; do
  gatesyn --top l1d_data_array -G WAYS=$ways $libs --lib $nldm/fakeram7_128x64.lib \
    --threads 8 --period 952 $dont_use --same-polarity \
    --stat $out/data_array_$ways.stat -o $out/data_array_$ways.v \
    rtl/l1d_sram_data.sv rtl/l1d_data_array.sv > $out/data_array_$ways.log 2>&1
done

gatesyn --top l1d_clock_gate $libs --threads 8 --period 952 $dont_use --same-polarity \
  --stat $out/clock_gate.stat -o $out/clock_gate.v rtl/l1d_clock_gate.sv > $out/clock_gate.log 2>&1
