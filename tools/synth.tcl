set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# slow corner, LVT first: its flops and buffers are the defaults
read_liberty [list \
  $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $libs/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $libs/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $libs/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $libs/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz]

# the port driver of the constraints is an RVT buffer, read only to time the inputs
read_liberty -dont_use {*_ASAP7_75t_R} $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

read_liberty [list \
  $libs/fakeram7_128x64.lib \
  $libs/fakeram_32x46.lib \
  $libs/fakeregfile_128x64.lib]

# flops without a scan twin, scan flops (swapped in after the floorplan), clock gates (only as instantiated)
# and the weak cells that crowd the routes
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
source $platform/setRC.tcl

# registers pair by name with the source for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# parameters of the top for trials, such as WAYS=4
set parameters {}
foreach parameter $::env(RTL_PARAMETERS) {
  lappend parameters -G $parameter
}
read_slang -top $::env(TOP) {*}$parameters {*}$::env(RTL_FILES)
link_design $::env(TOP)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/1_synth_stages

write_netlist $out/1_synth.v
report_results
report_cell_usage -flat
report_checks -path_count 5 -format full
report_tns
report_wns
