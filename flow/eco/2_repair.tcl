set platform $::env(PLATFORM_DIR)
set eco $::env(ECO_TOP)
set mode $::env(SIGNOFF_MODE)
set here [file dirname [info script]]

source $here/../top/corners.tcl
source $here/../top/scan.tcl
source $here/eco.tcl
read_corners {SS FF}
read_db $eco/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

# The port budgets count from the register nearest the fabric's mean clock
# arrival, picked when the constraints are read, so they are read again once
# the routes' estimate is in.
global_route
estimate_parasitics -global_routing
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
slack_line "before repair"

set cells [cell_states]
set nets [net_signatures]
set patch_cells [read_added $eco/[expr {$mode eq "shift" ? "2_repair_full" : "1_patch"}].cells]
global_route -start_incremental
if {$mode eq "shift"} {
  # shift, after full, only gets hold cells and sizes nothing down
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -hold_missed_only -skip_size_down
} else {
  # The trees of the held ports stay as the release left them, as in its
  # global-route stage, and so does the clock tree, which the finish of setup
  # repair would change.
  puts "eco repair: [repair_limits $eco/2_repair_limits.txt] nets that break a limit repaired"
  set held [get_cells [port_trees {scan_en test_mode}]]
  set_dont_touch $held
  # The core has room (seven times the cells' area free), and with the
  # default price of a period in area the repair of run eco-5 stopped at
  # -56 ps (RSZ-9933): area counts for little here, so a period is priced
  # higher, and the ends within reach are closed too.
  set_opt_config -area_per_period 10 -close_reachable 1
  # Setup repair works on the ECO's own cells first and makes no release
  # cell larger, so that release cells change threshold in place and none
  # needs a new site: with larger sizes allowed, the patch of run eco-11
  # resized 2,900 release cells and moved 1,073 of them, against the goal of
  # 668. Sizes and thresholds go before buffers, and the last pass changes
  # the cells of failing paths alone, on the ECO's cells, with 10 ps more in
  # hand for the routes: a plain pass after the sizes, which sizes all cells
  # together, added 558 buffers to close 15 ps (run eco-13).
  set release [hold_release $patch_cells]
  repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -skip_last_gasp -skip_buffering
  free_release $release
  slack_line "patch cells sized"
  set_opt_config -limit_sizing_area 1.0
  repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -skip_last_gasp -skip_buffering
  slack_line "sized"
  set release [hold_release $patch_cells]
  set_opt_config -limit_sizing_area 100
  repair_timing -setup -setup_margin [expr {$::env(TOP_SETUP_MARGIN) + 10}] -skip_last_gasp -few_cells
  set_opt_config -limit_sizing_area 1.0
  free_release $release
  unset_dont_touch $held
  # setup repair leaves a few slews over the limit (13 in a trial on the
  # patch of run eco-11); here nine tenths of the slew limit count
  puts "eco repair: [repair_limits $eco/2_repair_limits_after.txt 0.9] nets near or over a limit repaired after setup repair"
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -hold_missed_only
}
legalize_changed $cells
global_route -end_incremental
estimate_parasitics -global_routing
slack_line "after repair"

lassign [count_changes $cells] added removed resized moved
puts "eco repair $mode: $added cells added, $removed removed, $resized resized, $moved moved"
write_nets $eco/2_repair_$mode.nets [changed_nets $nets]
write_added $eco/2_repair_$mode.cells $cells $patch_cells
write_db $eco/2_repair_$mode.odb
