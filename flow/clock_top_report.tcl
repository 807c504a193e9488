set platform $::env(PLATFORM_DIR)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)

# flat: the top's routed netlist with every lane as its own routed netlist
foreach vt {RVT LVT SLVT} {
  foreach {group version} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_verilog $::env(CLOCK_LANE_NETLIST)
read_verilog $::env(CLOCK_TOP_NETLIST)
link_design dmt_dsp
read_spef $::env(CLOCK_TOP_SPEF)
set lane_cells {}
foreach cell [get_cells u_lane_*] {
  if {[regexp {^u_lane_[0-9]+$} [get_name $cell]]} {
    lappend lane_cells [get_name $cell]
    read_spef -path [get_name $cell] $::env(CLOCK_LANE_SPEF)
  }
}
set lane_cells [lsort -dictionary $lane_cells]
puts "lanes: $lane_cells"

set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# limits in ps; insertion limits hold in full and reduced only
set limits [dict create lane_skew $::env(CLOCK_LANE_SKEW) sram_skew $::env(CLOCK_SRAM_SKEW) \
  fabric_skew $::env(CLOCK_FABRIC_SKEW)]
if {$mode ne "shift"} {
  dict set limits dac $::env(CLOCK_DAC_INSERTION)
  dict set limits lane_insertion $::env(CLOCK_LANE_INSERTION)
  dict set limits fabric_insertion $::env(CLOCK_FABRIC_INSERTION)
}

# Early and late arrival of one clock's active edge at a pin, less the
# edge's time at the source. A pin's arrival property mixes every clock that
# passes it (both PLLs reach each lane), so the clock's own line is read.
proc clock_arrival {pin clock transition} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  lassign [lmap edge [[lindex [get_clocks $clock] 0] waveform] {sta::time_sta_ui $edge}] rise fall
  foreach {source offset} [list {\^} $rise v $fall] {
    set pattern [format {\(%s %s\) r ([-0-9.]+|---):([-0-9.]+|---) f ([-0-9.]+|---):([-0-9.]+|---)} $clock $source]
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$transition eq "rise" && $rise_late ne "---"} {
      return [list [expr {$rise_early - $offset}] [expr {$rise_late - $offset}]]
    }
    if {$transition eq "fall" && $fall_late ne "---"} {
      return [list [expr {$fall_early - $offset}] [expr {$fall_late - $offset}]]
    }
  }
  return {}
}

# clock pins of the registers on a clock, each with its active edge; clock
# gates and macros are left out
proc register_pins {clock} {
  set pins {}
  foreach {edge transition} {-rise_clock rise -fall_clock fall} {
    foreach pin [all_registers $edge $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} {
        continue
      }
      set gate 0
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set gate 1
        }
      }
      if {!$gate} {
        lappend pins $pin $transition
      }
    }
  }
  return $pins
}

set failures {}
proc judge {group name value} {
  if {[dict exists $::limits $name] && $value > [dict get $::limits $name]} {
    lappend ::failures [format "%s %s %.1f ps, over %s ps" $name $group $value [dict get $::limits $name]]
    return "over"
  }
  return ""
}

# group statistics: the latest late and earliest early arrival, and the skew
# between them less the variation on the path that every sink of the group
# shares up to its root
proc spread {arrivals root} {
  set late -1e30
  set early 1e30
  foreach {early_one late_one} $arrivals {
    set late [expr {max($late, $late_one)}]
    set early [expr {min($early, $early_one)}]
  }
  lassign $root root_early root_late
  return [list $early $late [expr {$late - $early - ($root_late - $root_early)}]]
}

set output [open $report.txt w]
puts $output "clock insertion and skew, mode $mode, corner $corner, in ps with the 5% derates"
puts $output "insertion: the rising edge's arrival from the clock's port at every register and SRAM clock pin"
puts $output "skew: the latest late arrival less the earliest early one, less the variation on the path that"
puts $output "  the group shares up to its lane switch or fabric mux"
puts $output "duty: the falling edge's insertion less the rising edge's at the falling-edge registers"
puts $output "columns with _m count the lane's two SRAM ports with its flops; north: the latest of the flops"
puts $output "  that launch into the lane's SRAM ports"
puts $output ""

# lanes: every flop and the two SRAM ports of the lane clock
set lane_rows {}
foreach lane $lane_cells {
  regexp {([0-9]+)$} $lane -> index
  set clock [expr {$mode eq "shift" ? "scan_clk" : "lane_clk_$index"}]
  set flops {}
  set dac {}
  set dac_pins {}
  foreach pin [get_fanin -to [get_ports dac_data_$index*] -flat -startpoints_only] {
    dict set dac_pins [get_full_name $pin] 1
  }

  # the lane's north flops: those that launch into its SRAM ports
  set north_pins {}
  foreach pin [get_fanin -to [get_pins "u_port_$index.u_tx_sram.u_mem/raddr_in* u_port_$index.u_tx_sram.u_mem/ren_in \
                 u_port_$index.u_rx_sram.u_mem/w*_in*"] -flat -startpoints_only] {
    dict set north_pins [get_full_name $pin] 1
  }
  set north {}
  set duty 0.0
  foreach {pin transition} [register_pins $clock] {
    set name [get_full_name $pin]
    if {![string match $lane/* $name]} {
      continue
    }
    set times [clock_arrival $pin $clock rise]
    if {[llength $times] == 0} {
      lappend ::failures "$name has no arrival of $clock"
      continue
    }
    lappend flops {*}$times
    if {[dict exists $dac_pins $name]} {
      lappend dac {*}$times
    }
    if {[dict exists $north_pins $name]} {
      lappend north {*}$times
    }
    if {$transition eq "fall"} {
      set falling [clock_arrival $pin $clock fall]
      if {[llength $falling] == 0} {
        lappend ::failures "$name has no falling edge of $clock"
        continue
      }
      set duty [expr {max($duty, [lindex $falling 1] - [lindex $times 1])}]
    }
  }
  set sram {}
  foreach pin [list u_port_$index.u_tx_sram.u_mem/rclk u_port_$index.u_rx_sram.u_mem/wclk] {
    lappend sram {*}[clock_arrival [get_pins $pin] $clock rise]
  }
  set switch [get_cells -filter "ref_name =~ OR3x*" u_port_${index}?u_lane_clock?*]
  set root_pin [get_pins -of_objects $switch -filter "direction == output"]
  set root [clock_arrival $root_pin $clock rise]
  if {[llength $flops] == 0 || [llength $sram] != 4 || [llength $root] != 2 || ($mode ne "shift" && [llength $dac] == 0)} {
    lappend failures "$lane: [expr {[llength $flops] / 2}] flops, [expr {[llength $sram] / 2}] SRAM ports and [expr {[llength $dac] / 2}] DAC flops timed on $clock"
    continue
  }
  lassign [spread $flops $root] early late skew
  lassign [spread [concat $flops $sram] $root] - sram_late sram_skew
  set dac_late [expr {$mode eq "shift" ? "" : [lindex [spread $dac $root] 1]}]
  set north_late [expr {[llength $north] ? [lindex [spread $north $root] 1] : 0.0}]
  set verdicts [lmap {name value} [list dac $dac_late lane_insertion $sram_late lane_skew $skew sram_skew $sram_skew] {
    judge $lane $name $value
  }]
  lappend lane_rows [list $lane [expr {[llength $flops] / 2}] $dac_late $early $late $sram_late $skew $sram_skew \
    $north_late [lindex $sram 1] [lindex $sram 3] $duty [string trim [join [lsort -unique $verdicts]]]]
}
puts $output [format "%-9s %6s %7s %8s %7s %8s %7s %7s %7s %8s %8s %6s" lane flops dac earliest latest latest_m skew skew_m north tx_rclk rx_wclk duty]
foreach row $lane_rows {
  set dac [lindex $row 2]
  set row [lreplace $row 2 2 [expr {$dac eq "" ? "-" : [format %.1f $dac]}]]
  puts $output [format "%-9s %6d %7s %8.1f %7.1f %8.1f %7.1f %7.1f %7.1f %8.1f %8.1f %6.1f %s" {*}$row]
}
puts $output ""

# fabric registers and the SRAMs' fabric ports
set fabric_clock [expr {$mode eq "shift" ? "scan_clk" : "fab_clk"}]
set fabric {}
foreach {pin transition} [register_pins $fabric_clock] {
  set name [get_full_name $pin]
  if {[string match u_lane_* $name] || [string match *u_mem/* $name]} {
    continue
  }
  lappend fabric {*}[clock_arrival $pin $fabric_clock rise]
}
set fabric_net [get_nets fab_clk]
while {1} {
  set fabric_cell [lindex [get_cells -of_objects [get_pins -of_objects $fabric_net -filter "direction == input"]] 0]
  set mux_output [get_pins -of_objects $fabric_cell -filter "direction == output"]
  if {![string match BUF* [get_property $fabric_cell ref_name]]} {
    break
  }
  set fabric_net [get_nets -of_objects $mux_output]
}
set root [clock_arrival $mux_output $fabric_clock rise]
set ports {}
foreach index [lmap lane $lane_cells {regsub {^u_lane_} $lane {}}] {
  foreach pin [list u_port_$index.u_tx_sram.u_mem/wclk u_port_$index.u_rx_sram.u_mem/rclk] {
    lappend ports [lindex [clock_arrival [get_pins $pin] $fabric_clock rise] 1]
  }
}
if {[llength $fabric] == 0 || [llength $root] != 2} {
  lappend failures "no fabric register timed on $fabric_clock"
} else {
  lassign [spread $fabric $root] early late skew
  set verdicts [list [judge $fabric_clock fabric_insertion $late] [judge $fabric_clock fabric_skew $skew]]
  puts $output [format "%-9s %9s %8s %7s %7s %10s %10s" fabric registers earliest latest skew sram_first sram_last]
  puts $output [format "%-9s %9d %8.1f %7.1f %7.1f %10.1f %10.1f %s" $fabric_clock [expr {[llength $fabric] / 2}] \
    $early $late $skew [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] [string trim [join $verdicts]]]
}
puts $output ""

foreach failure $failures {
  puts $output "FAIL  $failure"
}
puts $output [expr {[llength $failures] ? "CLOCKS FAIL" : "CLOCKS PASS"}]
close $output
puts [exec cat $report.txt]
exit [expr {[llength $failures] ? 1 : 0}]
