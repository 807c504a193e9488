set platform $::env(PLATFORM_DIR)
set build $::env(TOP_DIR)
set mode $::env(SIGNOFF_MODE)

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_corners {SS FF}
read_db $build/$::env(GROUTE_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

if {$mode eq "shift"} {
  # shift, after full, only gets hold cells and sizes nothing down
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -hold_missed_only -skip_size_down
} else {
  # The lanes' abstracts close M1 to M6 over them, so only M7 crosses a lane,
  # and the strip and channels carry every wire between the lanes and the
  # ports.
  global_route -verbose -congestion_report_file $build/reports/9_groute_congestion.rpt

  # The SRAM branches are matched again on the global routes, whose estimate
  # comes far nearer to the routed wires than that of the placement.
  estimate_parasitics -global_routing
  match_sram_branches {global_route -start_incremental} \
    {global_connect; detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing}
  keep_clock_cells {lane_*_sram_*}

  # Nets that every mode holds by case analysis, such as those of test_mode
  # and scan_en, are never timed, but their slew still counts. The routed
  # slew of a long scan_en branch came out 1% above the global-route
  # estimate, so 5% of each limit is kept in hand.
  global_route -start_incremental
  repair_design -case_ports -slew_margin 5

  # Setup repair sizes cells down for area on nets that it does not time, and
  # so took a scan_en buffer of 43 loads from BUFx3 to BUFx2 (371 ps of slew
  # on top-route-4). The trees of the held ports stay as repair_design left
  # them.
  set held [get_cells [port_trees {scan_en test_mode}]]
  puts "held port trees: [llength $held] cells"
  set_dont_touch $held
  repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
  unset_dont_touch $held
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -hold_missed_only
}
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
foreach corner {SS FF} {
  puts [format "groute %s: %s worst setup %.1f, worst hold %.1f, setup tns %.1f" $mode $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
    [sta::total_negative_slack -max -corner $corner]]
}
report_design_area

write_db $build/9_groute_$mode.odb
