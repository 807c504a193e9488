set platform $::env(PLATFORM_DIR)
set build $::env(TOP_DIR)

read_db $build/5_detail_place.odb
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] clocks.tcl]
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

set db [ord::get_db]
set block [ord::get_db_block]
set lanes [lane_instances]
set lane_count [llength $lanes]
set trunk_cell BUFx16f_ASAP7_75t_SL
set tap_cell BUFx6f_ASAP7_75t_SL
set built_nets {}

# SRAM clock pins leave the nets until the trees stand, so the tree builder
# cannot hang them on a macro tree of their own
set sram_pins {}
foreach entry $lanes {
  lassign $entry lane inst
  foreach {side fabric_pin lane_pin} {tx wclk rclk rx rclk wclk} {
    set sram [lane_sram $lane $side]
    foreach pin [list $fabric_pin $lane_pin] {
      set iterm [$sram findITerm $pin]
      $iterm disconnect
    }
    dict set sram_pins $lane $side [list [$sram findITerm $fabric_pin] [$sram findITerm $lane_pin]]
  }
}

# channel centres in the strip, between neighbouring lanes
set strip_top [microns [[[lindex $lanes 0 1] getBBox] yMin]]
set channels {}
for {set position 0} {$position < $lane_count - 1} {incr position} {
  set east [microns [[[lindex $lanes $position 1] getBBox] xMax]]
  set west [microns [[[lindex $lanes [expr {$position + 1}] 1] getBBox] xMin]]
  lappend channels [expr {($east + $west) / 2}]
}

proc nearest_channel {x} {
  set best 0
  for {set index 1} {$index < [llength $::channels]} {incr index} {
    if {abs([lindex $::channels $index] - $x) < abs([lindex $::channels $best] - $x)} {
      set best $index
    }
  }
  return $best
}

# A trunk along the strip: one buffer at each channel, walking out from the
# channel of its root, each feeding the next one out and the lane beside it
# on its outer side. Pins in 'direct' hang on the trunk itself, those in
# 'tapped' on a buffer of their own in the lane's strip.
proc strip_trunk {name input root row_y direct tapped} {
  set nodes [dict create]
  set count [llength $::channels]
  set order [list $root]
  for {set index [expr {$root - 1}]} {$index >= 0} {incr index -1} {
    lappend order $index
  }
  for {set index [expr {$root + 1}]} {$index < $count} {incr index} {
    lappend order $index
  }
  foreach index $order {
    if {$index == $root} {
      set feed $input
    } elseif {$index < $root} {
      set feed [dict get $nodes [expr {$index + 1}]]
    } else {
      set feed [dict get $nodes [expr {$index - 1}]]
    }
    set net [clock_net ${name}_trunk_$index]
    clock_buffer ${name}_trunk_$index $::trunk_cell [expr {[lindex $::channels $index] - 0.5}] $row_y $feed $net
    dict set nodes $index $net
    lappend ::built_nets $net
  }

  for {set position 0} {$position < [llength $::lanes]} {incr position} {
    set lane [lindex $::lanes $position 0]
    set node [dict get $nodes [expr {$position <= $root ? $position : $position - 1}]]
    foreach iterm [dict get $direct $lane] {
      $iterm connect $node
    }
    set pins [dict get $tapped $lane]
    if {[llength $pins] == 0} {
      continue
    }
    set x 0.0
    foreach iterm $pins {
      set x [expr {$x + [lindex [pin_centre $iterm] 0] / [llength $pins]}]
    }
    set net [clock_net ${name}_lane_$lane]
    clock_buffer ${name}_lane_$lane $::tap_cell $x $row_y $node $net strip_$lane
    foreach iterm $pins {
      $iterm connect $net
    }
    lappend ::built_nets $net
  }
}

proc sort_loads {net} {
  set direct [dict create]
  set tapped [dict create]
  foreach entry $::lanes {
    dict set direct [lindex $entry 0] {}
    dict set tapped [lindex $entry 0] {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set lane [lane_of $inst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict lappend direct $lane $iterm
    } else {
      dict lappend tapped $lane $iterm
    }
    $iterm disconnect
  }
  return [list $direct $tapped]
}

# Each switch's OR gate drives its lane's clock pin and SRAM branch, and
# sets the insertion that the DAC budget counts, so it takes the largest size
# and stands right under the pin with the three leg gates beside it. Its
# falling edge is far slower than its rising one, and every wire on its
# output widens the gap between the lane's falling-edge and rising-edge
# flops.
foreach entry $lanes {
  lassign $entry lane lane_inst
  lassign [pin_centre [$lane_inst findITerm lane_clk]] pin_x pin_y
  set gates {}
  foreach inst [$block getInsts] {
    if {![regexp "^u_port_${lane}\[./\]u_lane_clock\[./\]" [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match OR3x* $master]} {
      $inst swapMaster [$db findMaster OR3x4_ASAP7_75t_SL]
      $inst setLocation [dbu [expr {$pin_x - 0.5}]] [dbu [expr {$pin_y - 1.35}]]
    } elseif {[string match ICG* $master]} {
      lappend gates $inst
    }
  }
  set offset -3.0
  foreach inst $gates {
    $inst setLocation [dbu [expr {$pin_x + $offset}]] [dbu [expr {$pin_y - 2.43}]]
    set offset [expr {$offset + 2.0}]
  }
}

# pll trunks
set row 1.08
foreach port {pll_a pll_b} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  lassign [sort_loads $net] direct tapped
  set root [nearest_channel [lindex [pin_centre $bterm] 0]]
  strip_trunk $port $net $root $row $direct $tapped
  set row [expr {$row + 2.16}]
}

# The scan leg's gates are reached through the buffers that placement put on
# scan_clk. Those go, and a chain down the channel nearest the port feeds a
# strip trunk like the pll trunks.
proc drop_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver $iterm
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
set direct [dict create]
set tapped [dict create]
foreach entry $lanes {
  set lane [lindex $entry 0]
  set gate [$block findInst u_port_$lane.u_lane_clock.u_gate_scan.u_icg]
  if {$gate eq "NULL"} {
    error "lane $lane has no scan leg gate"
  }
  set clock_pin [$gate findITerm CLK]
  set old [$clock_pin getNet]
  $clock_pin disconnect
  if {$old ne $scan_net} {
    drop_dangling $old
  }
  dict set direct $lane [list $clock_pin]
  dict set tapped $lane {}
}
lassign [pin_centre $scan_port] scan_x scan_y
set root [nearest_channel $scan_x]
set channel_x [expr {[lindex $channels $root] - 0.5}]
set feed $scan_net
set step 0
foreach y [list [expr {$scan_y - 4.0}] [expr {$strip_top + 190.0}] [expr {$strip_top + 125.0}] [expr {$strip_top + 60.0}]] {
  set net [clock_net scan_clk_drop_$step]
  clock_buffer scan_clk_drop_$step $trunk_cell [expr {$step == 0 ? $scan_x : $channel_x}] $y $feed $net
  lappend built_nets $net
  set feed $net
  incr step
}
strip_trunk scan_clk $feed $root $row $direct $tapped

# fabric tree, from a buffer at its port
set fabric_net [[$block findBTerm fab_clk] getNet]
lassign [pin_centre [$block findBTerm fab_clk]] fabric_x fabric_y
set fabric_loads [$fabric_net getITerms]
set net [clock_net fab_clk_port]
clock_buffer fab_clk_port $trunk_cell $fabric_x [expr {$fabric_y - 2.0}] $fabric_net $net
foreach iterm $fabric_loads {
  $iterm connect $net
}
lappend built_nets $net

# The test mux that passes fab_clk to the fabric tree is its first stage
# after the port buffer: SLVT, as the lane switches' gates, and kept from
# repair once the scan clock's stage has wired its delay buffers to it. Its
# output is the root of the fabric tree.
set fabric_mux ""
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match OA222* [[$inst getMaster] getName]]} {
    set fabric_mux $inst
  }
}
if {$fabric_mux eq ""} {
  error "no test mux behind fab_clk"
}
$fabric_mux swapMaster [$db findMaster OA222x2_ASAP7_75t_SL]
set fabric_root [[[$fabric_mux findITerm Y] getNet] getName]

set skip {}
foreach port {pll_a pll_b scan_clk fab_clk} {
  lappend skip [[[$block findBTerm $port] getNet] getName]
}
foreach net $built_nets {
  lappend skip [$net getName]
}
foreach inst [$block getInsts] {
  if {[regexp {[./]u_lane_clock[./]} [$inst getName]] && [regexp {^(ICG|OR3)} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend skip [[$iterm getNet] getName]
      }
    }
  }
}
set tree_cells {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set_cts_config -skip_nets $skip
unset_dont_use $tree_cells
# Leaves aim at 4/5 of a 50 ps slew at the registers in place of the
# libraries' 35.7 ps: fewer, fuller leaves and one level less in the fabric
# tree (runs/clock_fabric_1.rst); sign-off holds clock pins to 60 ps at TT.
clock_tree_synthesis -buf_list $tree_cells -root_buf BUFx16f_ASAP7_75t_SL -max_slew 50
set_dont_use $tree_cells

# the fabric tree's late leaves, past 99% of its registers, move up the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [retap_late_branches $fabric_root 0.99 5.0 120.0 {estimate_parasitics -placement}] kept undone mark before after
puts [format "fabric tree: %d late leaves moved, %d moves undone; 99%% of registers by %.1f ps; latest %.1f ps, was %.1f" \
  $kept $undone $mark $after $before]

# Each fabric pin of an SRAM, a load of 25 fF, gets a buffer of its own
# beside it, fed from the net of the register tree within 100 um whose
# arrival, with that buffer, comes nearest to the fabric registers' mean
# arrival, TOP_SRAM_EARLY ahead of it. The SRAMs want 50 ps of hold at every
# corner, which that gives without delay cells; their setup has hundreds of
# ps to spare.
set sram_early $::env(TOP_SRAM_EARLY)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
set fabric_mean [mean_clock_arrival fab_clk]
set ::clock_tree_built 0
set fabric_target [expr {$fabric_mean - $sram_early}]
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend taps [list $net {*}[pin_centre $iterm] [arrival $iterm]]
    }
  }
}

# a first guess of 25 ps for the buffer and 0.15 ps/um for its wire, then
# each round corrects by what the last one missed
set fabric_sram_pins {}
dict for {lane sides} $sram_pins {
  dict for {side pins} $sides {
    set iterm [lindex $pins 0]
    lassign [pin_centre $iterm] x y
    set name fab_clk_sram_${lane}_$side
    set net [clock_net $name]
    set buffer [clock_buffer $name BUFx8_ASAP7_75t_SL [expr {$x < [lindex [centre_of [$iterm getInst]] 0] ? $x - 2.0 : $x + 1.0}] \
      $y NULL $net]
    $iterm connect $net
    lappend built_nets $net
    set near {}
    foreach tap $taps {
      lassign $tap tap_net tap_x tap_y tap_arrival
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$distance <= 100.0} {
        lappend near [list $tap_net [expr {$tap_arrival + 25.0 + 0.15 * $distance}]]
      }
    }
    if {[llength $near] == 0} {
      error "no net of the fabric tree within 100 um of [[$iterm getInst] getName]"
    }
    set correction 0.0
    set misses [dict create]
    for {set round 0} {$round < 4} {incr round} {
      set best ""
      foreach candidate $near {
        lassign $candidate tap_net guess
        if {[dict exists $misses $tap_net]} {
          continue
        }
        set cost [expr {abs($guess + $correction - $fabric_target)}]
        if {$best eq "" || $cost < $best_cost} {
          set best $tap_net
          set best_cost $cost
        }
      }
      if {$best eq ""} {
        break
      }
      [$buffer findITerm A] connect $best
      estimate_parasitics -placement
      set miss [expr {[arrival $iterm] - $fabric_target}]
      dict set misses $best $miss
      if {abs($miss) < 10.0} {
        break
      }
      set correction [expr {$correction + $miss}]
    }
    set chosen ""
    dict for {tap_net miss} $misses {
      if {$chosen eq "" || abs($miss) < abs([dict get $misses $chosen])} {
        set chosen $tap_net
      }
    }
    [$buffer findITerm A] connect $chosen
    lappend fabric_sram_pins $lane $side $iterm
  }
}
global_connect
estimate_parasitics -placement
foreach {lane side iterm} $fabric_sram_pins {
  puts [format "  lane %d %s SRAM %s on %s, %+.1f ps from the fabric mean of %.1f ps" $lane $side \
    [[$iterm getMTerm] getName] [[[[$block findInst fab_clk_sram_${lane}_$side] findITerm A] getNet] getName] \
    [expr {[arrival $iterm] - $fabric_mean}] $fabric_mean]
}

# SRAM branches of the lane clocks
foreach entry $lanes {
  build_sram_branch [lindex $entry 0] 0
}
global_connect
estimate_parasitics -placement
match_sram_branches {} {global_connect; estimate_parasitics -placement}
global_connect
set kept [keep_clock_cells {pll_a_* pll_b_* scan_clk_* lane_*_sram_* fab_clk_sram_* fab_clk_port}]
puts "$kept clock cells of the flow's own kept from repair"

detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

write_db $build/6_cts.odb
