set start [clock seconds]
set platform $::env(PLATFORM_DIR)
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set failures {}
set rows {}
set lines {}

proc finish {} {
  set output [open $::report.txt w]
  puts $output [format "%-8s %-6s %-9s %8s %6s %10s %8s %6s %10s" mode corner paths setup ends tns hold ends tns]
  if {[llength $::rows] == 0} {
    lappend ::rows [list all - - - - - -]
  }
  foreach row $::rows {
    puts $output [format "%-8s %-6s %-9s %8s %6s %10s %8s %6s %10s" $::mode $::corner {*}$row]
  }
  puts $output ""
  puts $output "flat timing, mode $::mode, corner $::corner, in ps with the 5% derates"
  puts $output [join $::lines \n]
  foreach failure $::failures {
    puts $output "FAIL  $failure"
  }
  puts $output [expr {[llength $::failures] ? "FLAT FAIL" : "FLAT PASS"}]
  close $output
  puts [exec cat $::report.txt]
  exit [expr {[llength $::failures] ? 1 : 0}]
}

# a report's text without the warnings that the search prints into it
proc captured {command} {
  with_output_to_variable text {uplevel 1 $command}
  return [string trim [join [lsearch -all -inline -not -regexp [split $text \n] {^\[WARNING}] \n]]
}

# worst slack, total negative slack and failing ends of both checks
proc figures {paths} {
  set row [list $paths]
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {abs($worst) > 1e20} {
      lappend row - 0 -
      continue
    }
    lappend row [format %.1f $worst] [sta::endpoint_violation_count $side] \
      [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  lappend ::rows $row
  return $row
}

# the five worst paths of each check in full
proc worst_paths {title} {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1]
    set ends [lrange [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0 4]
    lappend ::lines "five worst $check paths$title" ""
    foreach item $ends {
      set end [lindex $item 1]
      lappend ::lines [captured [list report_checks -path_delay $side -from [get_property $end startpoint] \
        -to [get_property $end endpoint] -format full -digits 1]] ""
    }
  }
}

# flat: the top's routed netlist with every lane as its own routed netlist
foreach vt {RVT LVT SLVT} {
  foreach {group version} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design dmt_dsp} message]} {
  lappend failures "the design did not link: $message"
  finish
}

# every lane instance must hold the lane's netlist, not an empty box
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == dmt_lane" *] {get_name $cell}]]
if {[llength $lanes] == 0} {
  lappend failures "the top has no dmt_lane instance"
}
foreach lane $lanes {
  if {[llength [get_cells -quiet $lane/*]] == 0} {
    lappend failures "$lane is an empty box, as the lane netlist has no dmt_lane"
  }
}
lappend lines "lanes: $lanes"
if {[llength $failures]} {
  finish
}

# the bad case leaves out the lanes in FLAT_LANES_WITHOUT_SPEF
read_spef $::env(FLAT_TOP_SPEF)
set unextracted [expr {[info exists ::env(FLAT_LANES_WITHOUT_SPEF)] ? $::env(FLAT_LANES_WITHOUT_SPEF) : ""}]
foreach lane $lanes {
  if {$lane ni $unextracted} {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }
}

# Every net with a load must have all its parasitics. Outputs that nothing
# reads (the adders' spare carries, the SRAMs' unread bits) have none.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
set unread 0
foreach name [regexp -all -inline -line {^\s+\S+$} $text] {
  set name [string trim $name]
  set pin [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    incr unread
    continue
  }
  set region [expr {[regexp {^(u_lane_[0-9]+)/} $name -> lane] ? $lane : "top"}]
  dict incr missing $region
}
dict for {region count} $missing {
  lappend failures "$region: $count nets with loads lack parasitics"
}
set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $text]
if {[llength $counts] != 4 || [lindex $counts 1] + [lindex $counts 3] != $unread + [tcl::mathop::+ 0 {*}[dict values $missing]]} {
  lappend failures "the annotation report could not be read"
}
lappend lines "parasitics: [expr {[dict size $missing] ? "missing in [dict keys $missing]" : "on every net with a load"}],\
  none on $unread outputs that nothing reads"

set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

lassign [figures all] - setup setup_ends setup_total hold hold_ends hold_total
foreach {check worst ends total} [list setup $setup $setup_ends $setup_total hold $hold $hold_ends $hold_total] {
  if {$worst eq "-"} {
    lappend failures "no $check path was found"
  } elseif {$worst < 0} {
    lappend failures "$check $worst ps, tns $total ps at $ends ends"
  }
}

# Paths through the lanes' asynchronous and configuration pins. The lane's
# own constraints bound them and free them of hold, while flat only the top's
# apply, and those that name these pins as ends find no path.
set crossings {
  "asynchronous inputs"  {lane_rst_n ctl_* tx_wptr* rx_rptr*}
  "configuration inputs" {cfg_*}
  "asynchronous outputs" {tx_rptr* rx_wptr* sts_* rate_sel}
}
lappend lines "" "paths through the lanes' crossing pins" \
  [format "%-22s %8s %6s %8s %6s  %s" pins setup ends hold ends "worst end"]
set crossing_pins {}
foreach {name patterns} $crossings {
  set pins [get_pins [lmap pattern $patterns {string cat "u_lane_*/" $pattern}]]
  lappend crossing_pins {*}$pins
  set row [list $name]
  set worst_end ""
  set worst_slack 0.0
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1]
    set ends [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
    if {[llength $ends] == 0} {
      lappend row - 0
      continue
    }
    set failing [find_timing_paths -path_delay $side -through $pins -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0]
    lassign [lindex $ends 0] slack end
    lappend row [format %.1f $slack] [llength [lsort -unique [lmap path $failing {get_full_name [get_property $path endpoint]}]]]
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst_end [get_full_name [get_property $end endpoint]]
    }
  }
  lappend lines [format "%-22s %8s %6s %8s %6s  %s" {*}$row $worst_end]
}
lappend lines ""
worst_paths ""

# Every other path, with those through the crossing pins cut in this session
# alone. The verdict stands on all paths above.
set_false_path -through $crossing_pins
figures others
foreach {check side} {setup max hold min} {
  lappend lines "five worst $check ends of each group, other than the crossings" \
    [captured [list report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end -digits 1]] ""
}
worst_paths ", other than the crossings"

lappend lines "session [expr {[clock seconds] - $start}] s"
finish
