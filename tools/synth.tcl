lassign $argv netlist stages reports threads sdc shards
set sources [lrange $argv 6 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM

set_thread_count $threads

# slow corner only; lvt is read first, so it gives the flops, the ties and the unit of time
foreach vt {LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# macros last: their views are in ns; the 64x64 serves the four-shard build
read_liberty $libs/fakeregfile_128x64.lib
read_liberty $libs/fakeregfile_32x46.lib
read_liberty $libs/fakeregfile_64x64.lib
read_liberty $libs/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# no scan twin: DFFHQx4 and DFFLQx4 have Q where the scan flops have only QN, and latches and falling-edge
# flops have none in the scan swap. Scan flops come in with the swap after the floorplan. The fractional
# drive cells are barred as in the platform, since their pins crowd M1.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_*
  DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# slvt counts as four times its area in leakage, so that it goes only where a path needs it
set_layout_estimate -figures {leak_price 0.3}

read_rtl -top nosaxa_iba -language 1800-2017 -parameter SHARDS=$shards {*}$sources

# registers as written, for the rtl check and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design nosaxa_iba

# the instantiated gates stay, also those whose enable is constant in this build
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $stages

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_delay max -group_path_count 10 > $reports/paths.txt
write_netlist $netlist
