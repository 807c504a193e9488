source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

# one view a session: with several corners loaded, every timing view would
# get the slow corner's clock-to-output
set view [setting LANE_VIEW]
set views [setting LANE_VIEWS]
set final [setting LANE_FINAL]
file mkdir $views

if {$view eq "lef"} {
  read_db $lane_dir/$final.odb
  write_abstract_lef -bloat_occupied_layers $views/dmt_lane.lef
  exit
}

foreach file [corner_libraries $view] {
  read_liberty $file
}
read_db $lane_dir/$final.odb

# The constraints are read without their drivers, which would count into
# every arc of the view (SDC_VIEWS).
set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The top times every mode with the same view, so the test controls are
# freed from their case analysis and the view holds the arcs of all modes.
unset_case_analysis [get_ports {test_mode scan_en}]
read_spef [setting LANE_SPEF]
write_timing_model -library_name dmt_lane_$view -cell_name dmt_lane $views/dmt_lane_$view.lib

# clock to DAC pins at this corner, to hold against the view
report_checks -path_delay max -to [get_ports dac_data*] -format full_clock_expanded -digits 1
