set platform $::env(PLATFORM_DIR)
set eco $::env(ECO_TOP)
set here [file dirname [info script]]

source $here/../top/corners.tcl
source $here/eco.tcl
read_corners {SS FF}
read_db $eco/$::env(ECO_FROM).odb
set block [ord::get_db_block]

# parasitics of the routed layout, extracted as the release's final stage
# does, and the constraints read once they are in, so that the port budgets'
# reference register is the one sign-off picks
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/$::env(ECO_STAGE).spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $eco/$::env(ECO_STAGE).spef
}
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}
puts "eco routed: port budgets count from [get_full_name [lindex $outside end]]"
slack_line "routed"
set cells [cell_states]
set nets [net_signatures]

proc port_hold {port} {
  set paths [find_timing_paths -path_delay min -from [get_ports $port] -corner FF]
  if {[llength $paths] == 0} {
    error "no hold path from $port at FF"
  }
  return [get_property [lindex $paths 0] slack]
}

# On the trial patch the routes of the new read multiplexer ran up to 33 ps
# slower than their global-route estimate, so setup and hold are repaired
# once more on the routed layout's own parasitics. Only paths under these
# margins are touched.
if {$::env(SIGNOFF_MODE) ne "shift"} {
  # The core has room (seven times the cells' area free), and with the
  # default price of a period in area the repair of run eco-5 stopped at
  # -56 ps (RSZ-9933): area counts for little here, so a period is priced
  # higher, and the ends within reach are closed too.
  set_opt_config -area_per_period 10 -close_reachable 1
  # As in the repair stage: sizes and thresholds before buffers, no release
  # cell made larger (the setting is kept in the database from that stage),
  # then the cells of failing paths alone among the ECO's own cells.
  repair_timing -setup -setup_margin $::env(ECO_ROUTED_SETUP_MARGIN) -skip_last_gasp -skip_buffering
  set release [hold_release [read_added $eco/2_repair_shift.cells]]
  set_opt_config -limit_sizing_area 100
  repair_timing -setup -setup_margin $::env(ECO_ROUTED_SETUP_MARGIN) -skip_last_gasp -few_cells
  set_opt_config -limit_sizing_area 1.0
  free_release $release
  # The release top's own worst path reads 21.3 ps here and no repair lifts
  # it. Where the change left a path below 20 ps, the cells of the failing
  # paths, release cells too, may grow: on the routed layout of run eco-15
  # that lifted -3.0 ps to 21.3 ps with 2 cells added and 14 moved, where
  # run eco-15's plain pass, with no cell made larger, added 372 cells and
  # reached 17.1 ps.
  if {[sta::worst_slack -max -corner SS] < 20.0} {
    set_opt_config -limit_sizing_area 100
    repair_timing -setup -setup_margin $::env(ECO_ROUTED_SETUP_MARGIN) -skip_last_gasp -few_cells
    set_opt_config -limit_sizing_area 1.0
  }
  # On the routes' own extraction, the nets over nine tenths of the slew
  # limit or over another limit are repaired: sign-off read 55 pins over the
  # slew limit on run eco-16, which had repaired limits on the estimate only.
  puts "eco routed: [repair_limits $eco/$::env(ECO_STAGE)_limits.txt 0.9] nets near or over a limit repaired"
  repair_timing -hold -hold_margin $::env(ECO_ROUTED_HOLD_MARGIN) -hold_missed_only
} else {
  # The scan inputs into the lanes share no clock buffer with the reference
  # register, so nothing of the tree's drift is taken back on them. Each one
  # under its margin gets delay buffers ahead of its lane pin, one at a time,
  # until the routed timing clears the margin.
  set margin $::env(ECO_PORT_HOLD_MARGIN)
  set inserted 0
  for {set lane 0} {$lane < 8} {incr lane} {
    for {set chain 0} {$chain < 4} {incr chain} {
      set port scan_in\[[expr {4 * $lane + $chain}]\]
      set before [port_hold $port]
      set slack $before
      for {set count 0} {$slack < $margin && $count < 4} {incr count} {
        insert_buffer -load_pins [get_pins u_lane_$lane/scan_in\[$chain\]] -buffer_cell BUFx2_ASAP7_75t_R \
          -buffer_name eco_scan_hold -net_name eco_scan_hold_net
        incr inserted
        set slack [port_hold $port]
      }
      puts [format "eco routed: %-12s %5.1f ps, %d delay buffers, %5.1f ps before routing" $port $before $count $slack]
    }
  }
  puts "eco routed: $inserted delay buffers"
  repair_timing -hold -hold_margin $::env(ECO_ROUTED_HOLD_MARGIN) -hold_missed_only -skip_size_down
}

legalize_changed $cells
slack_line "repaired"
lassign [count_changes $cells] added removed resized moved
puts "eco routed $::env(SIGNOFF_MODE): $added cells added, $resized resized, $moved moved"
write_nets $eco/$::env(ECO_STAGE).nets [changed_nets $nets]
write_db $eco/$::env(ECO_STAGE).odb
