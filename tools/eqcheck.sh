#!/bin/sh
# usage: tools/eqcheck.sh NETLIST.v | LAYOUT.def
set -e

cd "$(dirname "$0")/.."
top=${TOP:-weever_l1d}
build=${BUILD_DIR:-build/$top}
source=$1
if [ -z "$source" ] || [ ! -f "$source" ]; then
  echo "eqcheck: FAIL, no netlist or DEF ${source:-given}"
  exit 1
fi
rtl=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
export TOP=$top

# the checker refuses links in a path and inputs in its own folder
name=$(basename "$source" | sed 's/\.[^.]*$//')
mkdir -p $build/checks/eqcheck/$name
work=$(cd $build/checks/eqcheck/$name && pwd -P)
rm -rf $work/in
mkdir -p $work/in

libs=$FLOW_HOME/platforms/asap7/lib/NLDM
for lib in SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib SIMPLE_LVT_SS_nldm_211120.lib \
    AO_LVT_SS_nldm_211120.lib OA_LVT_SS_nldm_211120.lib SEQ_SLVT_SS_nldm_220123.lib \
    INVBUF_SLVT_SS_nldm_220122.lib SIMPLE_SLVT_SS_nldm_211120.lib AO_SLVT_SS_nldm_211120.lib \
    OA_SLVT_SS_nldm_211120.lib; do
  if [ -f $libs/asap7sc7p5t_$lib ]; then
    cp $libs/asap7sc7p5t_$lib $work/in/
  else
    gzip -dc $libs/asap7sc7p5t_$lib.gz > $work/in/asap7sc7p5t_$lib
  fi
done
for macro in fakeram7_128x64 fakeram_32x46 fakeregfile_128x64; do
  cp $libs/$macro.lib $work/in/
done
liberty=$(cd $work && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)

# reference from the RTL, without the scan outputs that the flow connects
parameters=
for parameter in $RTL_PARAMETERS; do
  parameters="$parameters -G $parameter"
done
gatesyn ref --top $top $(ls $work/in/*.lib | sed 's/^/--lib /') --remove-port scan_out $parameters \
  -o $work/in/ref.v --findings $work/ref.findings $rtl > $work/ref.log 2>&1 \
  || { echo "eqcheck: FAIL, no reference, see $work/ref.log"; exit 1; }
grep -v '^\(box\|wire\|memory\|module\|file\)\b\|output scan_out is left out' $work/ref.findings \
  | sed 's/^/eqcheck: reference finding: /' | head -20

# hints: the stages of synthesis, kept by the flow or made here by synthesizing again
if [ -f $build/1_synth_stages/hints.lec ]; then
  cp -r $build/1_synth_stages $work/in/stages
else
  mkdir -p $work/synth
  SYNTH_DIR=$work/synth SYNTH_STAGES=$work/in/stages THREADS=4 SYNTH_EFFORT=${SYNTH_EFFORT:-high} \
    SDC_FILE=${SDC_FILE:-constraints/func.sdc} RTL_FILES="$rtl" gatesyn tools/synth_stages.tcl > $work/synth/synth.log 2>&1 \
    || { echo "eqcheck: FAIL, synthesis for the hints stopped, see $work/synth/synth.log"; exit 1; }
  if ! cmp -s $work/synth/1_synth.v $build/1_synth.v; then
    echo "eqcheck: note, the RTL no longer synthesizes to $build/1_synth.v, so the hints fit it less"
  fi
fi

# netlist without the physical cells, and a copy without the scan outputs
NETLIST_SOURCE=$source NETLIST_OUT=$work/netlist_full.v openroad -no_init -exit scripts/write_netlist.tcl \
  > $work/netlist.log 2>&1 || { echo "eqcheck: FAIL, no netlist from $source, see $work/netlist.log"; exit 1; }
python3 scripts/remove_port.py scan_out $work/netlist_full.v $work/in/netlist.v

cat > $work/job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
constants: {scan_en: 0}
budget_wall_s: ${EQCHECK_WALL_S:-3600}
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

status=0
(cd $work && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -h 'Found difference for\|Verdict' $work/run.log || tail -3 $work/run.log
case $status in
  0) echo "eqcheck: PASS, $source equals the RTL" ;;
  1) echo "eqcheck: FAIL, $source differs from the RTL, see $work" ;;
  2) echo "eqcheck: FAIL, no answer, see $work" ;;
  *) echo "eqcheck: FAIL, exit $status, see $work" ;;
esac
exit $status
