# corners
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]

# clock tree
set clock_port clk

# SLVT buffers take about a sixth off the insertion delay, for under 2% of the cells
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer M5
set trunk_layers M6-M7
set clock_max_skew 40
set clock_latency_limit 380
set clock_skew_limit 60

# ports and scan
set port_buffer BUFx4_ASAP7_75t_L
set scan_enable scan_en

# timing repair
set setup_margin 10
set hold_margin 10
# the kit's delay cells fall under the *xp* bar; freed for hold repair they take a fifth fewer cells than BUFx2
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set slvt_limit 0.32

# routing
set route_threads 8
set marker_rounds 3
set pin_column_masters {fakeregfile_128x64}
set pin_column_layer M5
set pin_column_margin 0.096

# finish
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set picture_resolution 0.4
set picture_hidden_layers {M5 V5 M6 V6 M7 V7 M8 V8 M9 V9}
