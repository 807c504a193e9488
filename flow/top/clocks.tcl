proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# lanes and SRAMs by instance name, lanes in order west to east
proc lane_instances {} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_lane_([0-9]+)$} [$inst getName] -> lane]} {
      lappend lanes [list $lane $inst [lindex [centre_of $inst] 0]]
    }
  }
  return [lmap entry [lsort -real -index 2 $lanes] {lrange $entry 0 1}]
}

proc lane_sram {lane side} {
  set inst [[ord::get_db_block] findInst u_port_$lane.u_${side}_sram.u_mem]
  if {$inst eq "NULL"} {
    error "no $side SRAM for lane $lane"
  }
  return $inst
}

# a clock buffer of the flow's own, placed, marked and wired from input to output
proc clock_buffer {name master x y input output {group ""}} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  if {$input ne "NULL"} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm Y] connect $output
  if {$group ne ""} {
    [$block findGroup $group] addInst $inst
  }
  return $inst
}

# nets take their buffer's name with _out, as a netlist may not give a net
# and a cell one name
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $net setSigType CLOCK
  return $net
}

proc lane_of {inst} {
  if {![regexp {^u_port_([0-9]+)[./]} [$inst getName] -> lane]} {
    error "[$inst getName] belongs to no lane"
  }
  return $lane
}

# repairs leave the flow's own clock cells and wires as they stand
proc keep_clock_cells {patterns} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
          }
        }
        incr kept
        break
      }
    }
  }
  return $kept
}

# the clock tree path that a block's timing view gives from its clock pin,
# at the pin's slew
proc liberty_clock_tree {file kind slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"}]
  if {![regexp $pattern $text -> template values]} {
    error "$file has no $kind clock tree path"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set pattern [string map [list NAME $template] {lu_table_template\(NAME\).*?index_1\("([^"]+)"}]
  if {![regexp $pattern $text -> index]} {
    error "$file has no template $template"
  }
  set index [split $index ,]
  for {set point 1} {$point < [llength $index] - 1 && [lindex $index $point] < $slew} {incr point} {}
  set x0 [lindex $index [expr {$point - 1}]]
  set x1 [lindex $index $point]
  set y0 [lindex $values [expr {$point - 1}]]
  set y1 [lindex $values $point]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# SRAM branches of the lane clocks
#
# Each branch leaves the lane clock at the switch, runs up the channel east
# of the lane and ends in a buffer beside each of the two SRAMs' clock pins.
# Delay buffers at the head of the channel hold the SRAM ports to the lane's
# own insertion, which the lane's timing view gives as its clock tree path,
# without the constraints' 5% late derate.
set branch_cell BUFx12f_ASAP7_75t_SL
set delay_cell BUFx2_ASAP7_75t_R
set lane_late_derate 1.05

proc lane_channel_x {lane} {
  set lanes [lane_instances]
  for {set position 0} {$position < [llength $lanes]} {incr position} {
    if {[lindex $lanes $position 0] == $lane} {
      break
    }
  }
  set box [[lindex $lanes $position 1] getBBox]
  if {$position == [llength $lanes] - 1} {
    return [expr {[microns [$box xMax]] + 4.0}]
  }
  set west [microns [[[lindex $lanes [expr {$position + 1}] 1] getBBox] xMin]]
  return [expr {([microns [$box xMax]] + $west) / 2 + 0.5}]
}

proc sram_lane_pins {lane} {
  return [list [[lane_sram $lane tx] findITerm rclk] [[lane_sram $lane rx] findITerm wclk]]
}

proc build_sram_branch {lane delays} {
  set block [ord::get_db_block]
  set parts {}
  foreach inst [$block getInsts] {
    if {[string match lane_${lane}_sram_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      lappend parts $inst $net
    }
  }
  foreach {inst net} $parts {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set lane_inst [$block findInst u_lane_$lane]
  set source [[$lane_inst findITerm lane_clk] getNet]
  lassign [pin_centre [$lane_inst findITerm lane_clk]] pin_x pin_y
  set top [microns [[$lane_inst getBBox] yMax]]
  set channel_x [lane_channel_x $lane]
  lassign [sram_lane_pins $lane] tx_pin rx_pin
  lassign [pin_centre $tx_pin] tx_x tx_y
  lassign [pin_centre $rx_pin] rx_x rx_y
  set end_x [expr {($tx_x + $rx_x) / 2}]
  set end_y [expr {($tx_y + $rx_y) / 2}]

  set places [list [list $pin_x [expr {$pin_y - 2.0}] strip_$lane $::branch_cell] \
                   [list $channel_x [expr {($pin_y + $top) / 2}] "" $::branch_cell]]
  for {set index 0} {$index < $delays} {incr index} {
    lappend places [list $channel_x [expr {$top - 2.0 - 0.27 * ($delays - $index)}] "" $::delay_cell]
  }
  lappend places [list $channel_x [expr {$top + 2.0}] "" $::branch_cell]
  set feed $source
  set step 0
  foreach place $places {
    lassign $place x y group cell
    set net [clock_net lane_${lane}_sram_$step]
    clock_buffer lane_${lane}_sram_$step $cell $x $y $feed $net $group
    set feed $net
    incr step
  }
  foreach {pin x y} [list $tx_pin $tx_x $tx_y $rx_pin $rx_x $rx_y] {
    set net [clock_net lane_${lane}_sram_$step]
    clock_buffer lane_${lane}_sram_$step $::branch_cell [expr {$x < $end_x ? $x + 1.0 : $x - 2.0}] $y $feed $net
    $pin connect $net
    incr step
  }
}

proc sram_branch_delays {lane} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match lane_${lane}_sram_* [$inst getName]] && [[$inst getMaster] getName] eq $::delay_cell} {
      incr count
    }
  }
  return $count
}

# how far the later SRAM port runs behind the lane's flops, in ps
proc sram_branch_error {lane} {
  set pin [get_pins u_lane_$lane/lane_clk]
  set inside [expr {$::lane_late_derate * [liberty_clock_tree $::env(LANE_LIB) max [get_property $pin slew_max_rise]]}]
  set latest [tcl::mathfunc::max {*}[lmap iterm [sram_lane_pins $lane] {arrival $iterm}]]
  return [list [expr {$latest - [get_property $pin arrival_max_rise] - $inside}] $inside]
}

# Rounds of delay buffers for every lane at once, from timing that is up to
# date: 'before' opens a round's edits and 'after' brings the timing up to
# date again. A delay buffer is taken as 20 ps, and each lane keeps the count
# that came nearest.
proc match_sram_branches {before after} {
  set lanes [lmap entry [lane_instances] {lindex $entry 0}]
  set tried [dict create]
  set done {}
  for {set round 0} {$round < 6} {incr round} {
    set edits {}
    foreach lane $lanes {
      set count [sram_branch_delays $lane]
      lassign [sram_branch_error $lane] miss inside
      dict set tried $lane $count $miss
      set next [expr {max(0, $count + round(-$miss / 20.0))}]
      if {$lane ni $done && (abs($miss) < 10.0 || [dict exists $tried $lane $next])} {
        lappend done $lane
      }
      if {$lane ni $done} {
        lappend edits $lane $next
      }
    }
    if {[llength $edits] == 0} {
      break
    }
    uplevel #0 $before
    foreach {lane next} $edits {
      build_sram_branch $lane $next
    }
    uplevel #0 $after
  }
  set edits {}
  foreach lane $lanes {
    set best ""
    dict for {count miss} [dict get $tried $lane] {
      if {$best eq "" || abs($miss) < abs([dict get $tried $lane $best])} {
        set best $count
      }
    }
    if {$best != [sram_branch_delays $lane]} {
      lappend edits $lane $best
    }
  }
  if {[llength $edits]} {
    uplevel #0 $before
    foreach {lane best} $edits {
      build_sram_branch $lane $best
    }
    uplevel #0 $after
  }
  foreach lane $lanes {
    lassign [sram_branch_error $lane] miss inside
    puts [format "  lane %d SRAM branch: %d delay buffers, %+.1f ps from the lane's insertion of %.1f ps" \
      $lane [sram_branch_delays $lane] $miss $inside]
  }
}

# Late branches of a built tree
#
# The tree builder balances its branches coarsely, so a few leaves run well
# behind the rest and set the clock's insertion. Each leaf driver of the
# tree on 'root' (the nets named clknet_*<root>) whose latest register
# stands past the given share of the tree's registers moves to the net of
# the same tree, within 'reach' um, that brings that arrival nearest to
# 'aim' ps before that mark. The guess takes the new net's driver arrival and
# 0.15 ps/um of wire; no net takes more than two moved leaves. Each move is
# then timed and one that brings its registers no earlier is undone; if the
# tree's latest register is no earlier after all moves, every move is undone.
# 'after' brings the timing up to date.
proc tree_nets {root} {
  return [lsearch -all -inline -glob [lmap net [[ord::get_db_block] getNets] {$net getName}] "clknet_*$root"]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the arrivals at the registers that a net reaches through buffers and clock
# gates
proc arrivals_below {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend arrivals {*}[arrivals_below [$output getNet]]
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend arrivals [arrival $iterm]
    }
  }
  return $arrivals
}

proc latest_below {net} {
  return [tcl::mathfunc::max -1e30 {*}[arrivals_below $net]]
}

# the tail of a tree: its latest register and the time past 'mark' summed
# over its registers
proc tree_tail {root mark} {
  set arrivals [arrivals_below [[ord::get_db_block] findNet $root]]
  set excess 0.0
  foreach value $arrivals {
    set excess [expr {$excess + max(0.0, $value - $mark)}]
  }
  return [list [tcl::mathfunc::max {*}$arrivals] $excess]
}

proc retap_late_branches {root share aim reach after} {
  set block [ord::get_db_block]
  set names [tree_nets $root]
  set leaves {}
  set drivers {}
  foreach name $names {
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    dict set drivers $name $driver
    set feeds_tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getName] in $names} {
        set feeds_tree 1
      }
    }
    if {!$feeds_tree} {
      lappend leaves [[$driver getInst] getName]
    }
  }
  set all [lsort -real [arrivals_below [$block findNet $root]]]
  set mark [lindex $all [expr {int($share * ([llength $all] - 1))}]]
  lassign [tree_tail $root $mark] first_latest excess
  set latest_now $first_latest
  set late {}
  foreach leaf $leaves {
    set latest [latest_below [[[$block findInst $leaf] findITerm Y] getNet]]
    if {$latest > $mark} {
      lappend late [list $leaf $latest]
    }
  }
  set kept 0
  set undone 0
  foreach entry [lsort -real -decreasing -index 1 $late] {
    set leaf [lindex $entry 0]
    set inst [$block findInst $leaf]
    set input [$inst findITerm A]
    set output [[$inst findITerm Y] getNet]
    set latest [latest_below $output]
    lassign [centre_of $inst] x y
    set start [arrival $input]
    set best ""
    foreach name $names {
      if {$name eq [$output getName] || $name eq [[$input getNet] getName]} {
        continue
      }
      set driver [dict get $drivers $name]
      lassign [pin_centre $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance > $reach} {
        continue
      }
      set guess [expr {$latest - $start + [arrival $driver] + 0.15 * $distance}]
      if {$guess > $latest - 5.0} {
        continue
      }
      set cost [expr {abs($guess - $mark + $aim)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $name
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      continue
    }
    # one move at a time: kept only if the tree's tail shrinks and its
    # latest register comes no later
    set old [$input getNet]
    $input connect [$block findNet $best]
    uplevel #0 $after
    lassign [tree_tail $root $mark] new_latest new_excess
    if {$new_latest <= $latest_now + 0.05 && $new_excess < $excess} {
      puts [format "  %s to %s: its latest register %.1f ps, was %.1f; tree's latest %.1f ps" \
        $leaf $best [latest_below $output] $latest $new_latest]
      set latest_now $new_latest
      set excess $new_excess
      incr kept
    } else {
      $input connect $old
      uplevel #0 $after
      incr undone
    }
  }
  return [list $kept $undone $mark $first_latest $latest_now]
}
