set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_128x64 fakeregfile_32x46 fakeram_256x64}
set macro_lefs [lmap master $macro_masters { string cat $platform/lef/$master.lef }]
set slow_libs {}
foreach vt {LVT SLVT} {
  lappend slow_libs \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs {*}[lmap master $macro_masters { string cat $platform/lib/NLDM/$master.lib }]

# cells the layout steps may not add; the same list as synthesis
set dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_*
  DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# outline
# a 1.5:1 rectangle with its north-east quarter cut away, in whole rows and sites
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set die_height 211.68
set die_width [expr {1.5 * $die_height}]
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
set core_margin 2.16
set utilization_target 62.0
set utilization_tolerance 2.0

# signal layers
set signal_layers M1-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# macro groups
# each shard stands in two macro columns that face each other across a spine of its own logic; the spine
# holds the read-modify-write datapath between the state and configuration macros and the heap levels beside
# the heap macros
set spine_width 31.48
set pin_halo 3.0
set edge_halo 1.08
set mouth_depth 3.0
set pin_pitch 0.192

# power grid
set strap_m5_pitch 12.0
set strap_m6_pitch 12.0
set strap_m7_pitch 24.0
set mesh_pitch 12.0
set mesh_width 1.6
set m7_width 0.544

# placement
set place_density 0.64

# scan
# the reset and tick synchronizers stay out of the chains; the asynchronous-clear handshake registers have
# no scan twin and stay out as well
set scan_excluded {*u_core_reset.* *u_axi_reset.* *u_tick_sync.*}
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_unswapped_masters {DFFASRHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_SL}
