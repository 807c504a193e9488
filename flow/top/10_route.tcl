set platform $::env(PLATFORM_DIR)
set build $::env(TOP_DIR)

source [file join [file dirname [info script]] corners.tcl]
read_corners {SS FF}
read_db $build/9_groute_shift.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

detailed_route -output_drc $build/reports/10_route_drc.rpt -verbose 1
check_antennas

write_db $build/10_route.odb
