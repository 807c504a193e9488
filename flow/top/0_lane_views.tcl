set platform $::env(PLATFORM_DIR)
set build $::env(TOP_DIR)

# lane outline, pins and obstructions from its placed database; every layer
# that it uses is closed over the whole lane, since its wires are not drawn yet
read_db $::env(LANE_ODB)
write_abstract_lef -bloat_occupied_layers $build/dmt_lane.lef

# slow timing view of the placed lane in the main mode, without the
# constraints' drivers, which would count into every arc
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set ::env(SDC_VIEWS) 1
set SIGNOFF_MODE $::env(SIGNOFF_MODE)
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name dmt_lane_SS -cell_name dmt_lane $build/dmt_lane_SS.lib
