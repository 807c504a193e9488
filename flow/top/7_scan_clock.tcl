set platform $::env(PLATFORM_DIR)
set build $::env(TOP_DIR)

read_db $build/6_cts.odb
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set lanes [lane_instances]

# In shift scan_clk reaches the fabric through the test mux, the only cell
# but buffers on its port's net, and the lanes through their switches, whose
# path with the lane's own tree is far longer. Delay buffers ahead of the
# mux's scan inputs bring the fabric registers' mean arrival to the lanes'
# earliest flops, their DAC launch flops. The DAC outputs, which shift times
# against that mean, then hold without delay cells, which would slow them in
# full and reduced, and the paths from the lanes into the fabric hold too.
set scan_net [[$block findBTerm scan_clk] getNet]
set mux ""
foreach iterm [$scan_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![string match BUF* [[$inst getMaster] getName]]} {
    set mux $inst
  }
}
if {$mux eq ""} {
  error "no cell but buffers takes scan_clk"
}
set mux_pins {}
foreach iterm [$mux getITerms] {
  if {[$iterm getNet] eq $scan_net} {
    lappend mux_pins $iterm
  }
}
lassign [centre_of $mux] mux_x mux_y

proc lanes_dac_arrival {} {
  set sum 0.0
  foreach entry $::lanes {
    set pin [get_pins [[lindex $entry 1] getName]/lane_clk]
    set inside [liberty_clock_tree $::env(LANE_LIB) min [get_property $pin slew_max_rise]]
    set sum [expr {$sum + [get_property $pin arrival_max_rise] + $inside}]
  }
  return [expr {$sum / [llength $::lanes]}]
}

proc build_delay {count} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match scan_clk_fabric_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  foreach iterm $::mux_pins {
    $iterm connect $::scan_net
  }
  set feed $::scan_net
  for {set index 0} {$index < $count} {incr index} {
    set net [clock_net scan_clk_fabric_$index]
    clock_buffer scan_clk_fabric_$index BUFx2_ASAP7_75t_R [expr {$::mux_x - 3.0}] [expr {$::mux_y - 1.0 - 0.27 * $index}] \
      $feed $net
    set feed $net
  }
  foreach iterm $::mux_pins {
    $iterm connect $feed
  }
  global_connect
  estimate_parasitics -placement
}

set tried [dict create]
set count 0
for {set round 0} {$round < 8} {incr round} {
  build_delay $count
  set error [expr {[mean_clock_arrival scan_clk] - [lanes_dac_arrival]}]
  dict set tried $count $error
  set next [expr {max(0, $count + round(-$error / 20.0))}]
  if {[dict exists $tried $next]} {
    break
  }
  set count $next
}
set best ""
dict for {tried_count error} $tried {
  if {$best eq "" || abs($error) < abs([dict get $tried $best])} {
    set best $tried_count
  }
}
build_delay $best
puts [format "scan clock: %d delay buffers ahead of the fabric mux, fabric %+.1f ps from the lanes' DAC flops at %.1f ps" \
  $best [dict get $tried $best] [lanes_dac_arrival]]
keep_clock_cells {scan_clk_fabric_*}
foreach iterm $::mux_pins {
  [$iterm getInst] setDoNotTouch 1
}

detailed_placement
check_placement

write_db $build/7_scan_clock.odb
