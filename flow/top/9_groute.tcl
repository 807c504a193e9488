set platform $::env(PLATFORM_DIR)
set build $::env(TOP_DIR)

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]
read_corners {SS FF}
read_db $build/8_repair_shift.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

# The lanes' abstracts close M1 to M6 over them, so only M7 crosses a lane,
# and the strip and channels carry every wire between the lanes and the ports.
global_route -congestion_report_file $build/reports/9_groute_congestion.rpt

# The SRAM branches are matched again on the global routes, whose estimate
# comes far nearer to the routed wires than that of the placement.
estimate_parasitics -global_routing
match_sram_branches {global_route -start_incremental} \
  {global_connect; detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing}
keep_clock_cells {lane_*_sram_*}

repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
foreach corner {SS FF} {
  puts [format "groute %s: worst setup %.1f, worst hold %.1f, setup tns %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
    [sta::total_negative_slack -max -corner $corner]]
}
report_design_area

write_db $build/9_groute.odb
