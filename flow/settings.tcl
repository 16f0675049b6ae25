# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set threads 8

set slow_libs [list \
  $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
set macro_libs [list \
  $platform/lib/NLDM/fakeram7_128x64.lib \
  $platform/lib/NLDM/fakeram_32x46.lib \
  $platform/lib/NLDM/fakeregfile_128x64.lib]
set lefs [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram7_128x64.lef \
  $platform/lef/fakeram_32x46.lef \
  $platform/lef/fakeregfile_128x64.lef]

# the RVT library is read only for the port driver of the constraints
set dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}

# routing, M8 and M9 carry only the supply
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M9

# floorplan, the outline of RTL freeze (4,666 sites by 583 rows), kept for both revisions
set core_width 251.964
set core_height 157.41
set core_margin 2.16
set data_channel 12.0
set east_channel 10.0
set tag_gap 0.0

# stacked macros: each macro's M4 obstruction covers its whole outline, and M4 shapes that wide
# need 0.072 um of spacing. The gaps are whole M4 pitches, so the pins stay on the tracks.
set data_row_gap 0.096
set tag_row_gap 0.096
set macro_halo_x 1.0
set macro_halo_y 0.54
set mouth_depth 4.32
set mouth_overhang 1.08
set tap_distance 25
set west_layers {M4 M6}
set north_layers {M5 M7}
set pin_spacing_tracks 4
set middle_span 10.0
set pin_positions flow/pins_rev_a.txt

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.7
set m5_array_pitch 2.16
set m6_width 0.288
set m6_pitch 5.4
set m6_array_pitch 2.7
set m7_width 0.544
set m7_pitch 5.4
set m7_array_pitch 5.4
set channel_strap_gap 1.0
set m8_width 1.6
set m8_pitch 5.4
set m9_width 1.6
set m9_pitch 10.8

# placement
set place_density 0.62
set chain_limit 320
set flops_per_chain 256

# spares: each group holds one cell of every kind below and a tie cell for their inputs.
# ASAP7 has no 2:1 mux, so an AO22 with one of the group's inverters on the select stands in.
set spare_units {u_tx_tracker u_snoop_checker u_miss_engine u_lookup_pipe}
set spare_groups 15
set spare_cells {
  inv_a INVx2_ASAP7_75t_L
  inv_b INVx2_ASAP7_75t_L
  nand NAND2x1_ASAP7_75t_L
  nor NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  mux AO22x1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  flop DFFHQNx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L
