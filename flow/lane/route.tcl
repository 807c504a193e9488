source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
open_corners 7_groute {SS FF}
set_propagated_clock [all_clocks]
set reports [setting LANE_REPORTS]
file mkdir $reports

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# fill every gap in the rows with fillers of the Vt beside them; taps stay
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

save_stage 8_route
write_def $lane_dir/8_route.def
write_verilog $lane_dir/8_route.v
