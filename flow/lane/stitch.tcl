source [file dirname [info script]]/common.tcl

open_stage 3_gplace
set db [ord::get_db]
set chains [setting LANE_SCAN_CHAINS 4]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  return [[[block] findBTerm $name] getNet]
}

# a synchronizer's first stage samples a port that is not timed to lane_clk
proc first_stage {inst} {
  if {[string match {*.stage1?*} [$inst getName]]} { return 1 }
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# scan flops by clock net
set domains {}
foreach inst [[block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [[[$inst findITerm CLK] getNet] getName]
  dict lappend domains $clock $inst
}
if {[dict size $domains] != 1} {
  error "stitch: expected one clock domain, found [dict keys $domains]"
}
set flops [dict get $domains [lindex [dict keys $domains] 0]]

# strips of equal count from west to east, one chain each: down the west
# half of a strip and up the east half, so that both ends lie north near the
# scan pins; falling-edge flops go first, as a rising-edge flop ahead of
# them would pass its bit on within the same cycle
set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [centre $inst] 0] [lindex [centre $inst] 1] }]]
set count [llength $by_x]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $by_x [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -increasing -index 2 [lrange $strip $half end]]
  set falling {}
  set rising {}
  foreach item [concat $west $east] {
    set inst [lindex $item 0]
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set members [concat $falling $rising]

  # move a first stage away from the end of the chain
  set last [expr {[llength $members] - 1}]
  for {set position $last} {$position > 0 && [first_stage [lindex $members $position]]} {incr position -1} {}
  if {$position != $last} {
    set tail [lindex $members $position]
    set members [concat [lreplace $members $position $position] [list $tail]]
  }
  lappend order $members
}

# wire each chain: scan_in -> buffer -> SI ... QN -> SI ... QN -> buffer -> scan_out
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
proc add_buffer {name from to location} {
  set inst [odb::dbInst_create [block] $::buffer $name]
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $to
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $inst
}
proc pin_location {name} {
  set box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xMin] [expr {[$box yMin] - [dbu 2]}]]
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"

  set head [odb::dbNet_create [block] scan_head_$chain]
  add_buffer scan_in_buffer_$chain [port_net $in_port] $head [pin_location $in_port]
  set previous $head
  foreach inst $members {
    reconnect [$inst findITerm SI] $previous
    set q [$inst findITerm QN]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] scan_q_[$inst getId]]
      reconnect $q $previous
    }
  }

  # the RTL ties scan_out low until the chain is stitched
  set out_net [port_net $out_port]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set tie [$iterm getInst]
    reconnect $iterm NULL
    set loads 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && [$other isOutputSignal]} { incr loads }
    }
    if {!$loads} { odb::dbInst_destroy $tie }
  }
  add_buffer scan_out_buffer_$chain $previous $out_net [pin_location $out_port]

  set falling 0
  foreach inst $members {
    if {[string match SDFL* [[$inst getMaster] getName]]} { incr falling }
  }
  puts [format "stitch: chain %d, %d flops (%d falling-edge at the head), ends on %s" \
    $chain [llength $members] $falling [[lindex $members end] getName]]
}

global_connect
save_stage 4_stitch
