set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}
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

# the fast corner for hold; the memories have their one typical view at both corners
set fast_libs {}
foreach vt {LVT SLVT} {
  lappend fast_libs \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
lappend fast_libs {*}[lmap master $macro_masters { string cat $platform/lib/NLDM/$master.lib }]

# cells the layout steps may not add; the same list as synthesis
set dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_*
  DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# outline
# a 1.5:1 rectangle with its north-east quarter cut away, in whole rows and sites; the height is a multiple
# of four rows and twenty sites, so that the notch corner lies on the same grid
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set die_height 203.04
set die_width [expr {1.5 * $die_height}]
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
set core_margin 2.16
set utilization_target 62.0
set utilization_tolerance 2.0

# signal layers
# Signals run on M2 to M7 and reach the cells' M1 pins by a V1 inside the pin, so that every M1 shape over a
# cell is the cell's own and each V0 keeps an M1 of its own width across the M1's length (rule V0.M1.AUX.3
# of the kit's design rule manual, section 3.11, V0 design rules)
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# macro groups
# each shard stands on the south edge in four macro columns, two macros high: state and configuration face
# each other across the read-modify-write spine, usage and the heap levels across the heap spine, and the heap
# spine is the one nearest the selector gap in the middle of the south edge
set shard_order {0 1 2 3}
set shard_quarters {0 south_west 1 north_west 2 south_east 3 south_east}
set quarter_spread 8.0
set selector_gap 20.0
set engine_spine 24.0
set pin_halo 3.0
set edge_halo 1.08
set mouth_depth 3.0
set pin_pitch 0.192
set notch_pin_gap 0.096
set m5_track_offset 0.012
set m5_track_pitch 0.048
# least gap between two macros of a column that do not abut exactly
set macro_gap 0.24

# room for the late change beside the heap levels: a strip of the heap spine left to spare gates and later
# buffers, so that the density there stays below 70%
set eco_strip_width 8.0
set eco_density_limit 70.0
set spare_masters {
  NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L AO22x1_ASAP7_75t_L
  XOR2x1_ASAP7_75t_L
}
set spares_per_master 8

# power grid
# At 12 um of M5 and mesh pitch and 24 um of M7 pitch, the own drop estimate of the routed layout read 5.7%
# on VDD and 7.1% on VSS against the 3% of the specification, with about a third of it in the M1 and M2 rails
# between M5 straps, and a third in the M8 and M9 mesh between bumps. M5 and the mesh went to 6 um and M7 to
# 12 um. The sign-off drop analysis then read 6.5% and 7.1% with the workload's power, 319 mW, of which the
# memories draw 282 mW, about 8 mW in each 8 by 34 um register file. The worst pins were memory supply pins
# at the die's corners, far from the bumps of their rail, and trials on the routed layout with the
# workload's memory powers put the drop between the mesh and the memories' M5 straps: M6 at 6 um instead of
# 12 um halved it, M7 at 6 um and M5 over the memories at 1.08 um took a little more, and M5 at 3 um in the
# core or a denser grid in the mesh gave little. The bump array is centred on the die (see the specification,
# section Power grid).
set strap_m5_pitch 6.0
set strap_m6_pitch 6.0
set strap_m7_pitch 6.0
set mesh_pitch 6.0
set mesh_width 1.6
set m7_width 0.544
set macro_m5_pitch 1.08

# placement
set place_density 0.64

# AOI221x1 has its B2 input inside the cell, between the output and an M1 obstruction, and the router's
# only clean access to it depends on the cells beside it: 4 of the 11 such cells of run 011 kept an M1
# corner-spacing marker at B2 through every round. Two free sites on either side let its pins be reached
# on their own.
set padded_masters {AOI221x1_ASAP7_75t_L AOI221x1_ASAP7_75t_SL}
set padding_sites 2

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

# scan chains, stitched after placement
set scan_chains 16
set scan_band_height 10.8
set scan_port_buffer BUFx2_ASAP7_75t_L

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 30
# the builder's bound holds its own reserve for legalizing and routing, and it spends what is left of it on
# purpose: at 30 ps the tree itself came to 25 ps
set clock_tree_skew 20
# the flow's hold slack read 0.4 ps above sign-off's at the fast corner (run 012), and the specification
# wants 6.6 ps at sign-off
set hold_margin 8
set hold_branch_buffer BUFx2_ASAP7_75t_L

# routing
# The memories close M1 to M4, so M6 is the only horizontal layer
# across their columns; its straps already count as blockages, and at the stock 0.25 it overflowed there.
# With the M6 straps at 6 um, even 0.05 left one-track overflows on M6 over shard 2's upper usage and
# configuration memories (run 014). M6 has no pins to reach over the memories, so it keeps no reserve.
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.2 M6 0.0 M7 0.15}
set route_setup_floor -10.0
set route_hold_floor -5.0
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
