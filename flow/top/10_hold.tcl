set platform $::env(PLATFORM_DIR)
set build $::env(TOP_DIR)
set here [file dirname [info script]]

source $here/corners.tcl
source $here/edits.tcl
read_corners {SS FF}
read_db $build/10_route.odb

# parasitics of the routes, extracted as the final stage does, and the
# constraints read once they are in, so that the port budgets' reference
# register is the one that sign-off picks
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/10_hold.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/reports/10_hold.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}
puts "routed hold: port budgets count from [get_full_name [lindex $outside end]]"

proc slack_line {stage} {
  foreach corner {SS FF} {
    puts [format "%s %s: %s worst setup %.1f, worst hold %.1f" $stage $::env(SIGNOFF_MODE) $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}

proc port_hold {port} {
  set paths [find_timing_paths -path_delay min -from [get_ports $port] -corner FF]
  if {[llength $paths] == 0} {
    error "no hold path from $port at FF"
  }
  return [get_property [lindex $paths 0] slack]
}

slack_line "routed"
set cells [cell_states]
set nets [net_signatures]

# In shift the scan inputs into the lanes share no clock buffer with the
# reference register, so the routes' drift from the global-route estimate
# (14 ps on one of them in release 1.0) is not taken back on them. Each one
# under the margin gets delay buffers ahead of its lane pin, one at a time.
set margin $::env(TOP_PORT_HOLD_MARGIN)
set inserted 0
for {set lane 0} {$lane < 8} {incr lane} {
  for {set chain 0} {$chain < 4} {incr chain} {
    set port scan_in\[[expr {4 * $lane + $chain}]\]
    set before [port_hold $port]
    set slack $before
    for {set count 0} {$slack < $margin && $count < 4} {incr count} {
      insert_buffer -load_pins [get_pins u_lane_$lane/scan_in\[$chain\]] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name scan_hold -net_name scan_hold_net
      incr inserted
      set slack [port_hold $port]
    }
    puts [format "routed hold: %-12s %5.1f ps, %d delay buffers, %5.1f ps after" $port $before $count $slack]
  }
}
puts "routed hold: $inserted delay buffers on the lanes' scan inputs"

# Slew on the routes' own extraction. On run rel11-4 a BUFx2 of the scan_en
# tree drove 40 loads in port 2 and read 364 ps at SS against the 320 ps limit,
# which the global-route repair had not seen with scan_en held.
set repaired [repair_limits $build/reports/10_hold_limits.rpt 0.95]
puts "routed limits: $repaired nets repaired"

# every other path under the margin, with no cell made smaller
repair_timing -hold -hold_margin $margin -hold_missed_only -skip_size_down

legalize_changed $cells
slack_line "repaired"
write_nets $build/reports/10_hold.nets [changed_nets $nets]
write_db $build/10_hold.odb
