set platform $::env(PLATFORM_DIR)
set build $::env(TOP_DIR)

# The abstract closes every layer that the lane uses over its whole area,
# because the placed lane has no signal wires yet.
read_db $::env(LANE_ODB)
write_abstract_lef -bloat_occupied_layers $build/dmt_lane.lef

# The slow timing view leaves out the constraints' drivers, which would
# count into every arc.
source [file join [file dirname [info script]] libraries.tcl]
set ::env(SDC_VIEWS) 1
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name dmt_lane_SS -cell_name dmt_lane $build/dmt_lane_SS.lib
