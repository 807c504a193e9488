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
global_route -start_incremental
if {$mode eq "shift"} {
  # shift, after full, only gets hold cells and sizes nothing down
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -hold_missed_only -skip_size_down
} else {
  # The trees of the held ports stay as the release left them, as in its
  # global-route stage, and so does the clock tree, which the finish of setup
  # repair would change.
  repair_design -case_ports -slew_margin 5
  set held [get_cells [port_trees {scan_en test_mode}]]
  set_dont_touch $held
  # The core has room (seven times the cells' area free), and with the
  # default price of a period in area the repair of run eco-5 stopped at
  # -56 ps (RSZ-9933): area counts for little here, so a period is priced
  # higher, and the ends within reach are closed too.
  set_opt_config -area_per_period 10 -close_reachable 1
  repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -skip_last_gasp
  unset_dont_touch $held
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -hold_missed_only
}
legalize_changed $cells
global_route -end_incremental
estimate_parasitics -global_routing
slack_line "after repair"

lassign [count_changes $cells] added removed resized moved
puts "eco repair $mode: $added cells added, $removed removed, $resized resized, $moved moved"
write_nets $eco/2_repair_$mode.nets [changed_nets $nets]
write_db $eco/2_repair_$mode.odb
