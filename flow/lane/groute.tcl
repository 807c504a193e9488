source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
open_corners 6_cts {SS FF}
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* DFFLQx4* DHL* DLL* ICG*}
set reports [setting LANE_REPORTS]
file mkdir $reports

set_global_routing_layer_adjustment [setting LANE_MIN_LAYER M2]-[setting LANE_MAX_LAYER M6] \
  [setting LANE_ROUTE_ADJUSTMENT 0.25]
global_route -verbose -congestion_report_file $reports/groute_congestion.rpt

# repair on the global routes at both corners
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [setting LANE_SETUP_MARGIN 5]
repair_timing -hold -hold_margin [setting LANE_HOLD_MARGIN 10]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
foreach corner {SS FF} {
  puts [format "groute: %s worst setup %.1f, worst hold %.1f, setup tns %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
    [sta::total_negative_slack -max -corner $corner]]
}
save_stage 7_groute
