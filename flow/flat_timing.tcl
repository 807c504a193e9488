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
  puts $output "flat timing, mode $::mode, corner $::corner, in ps with the 5% derates, judged on the paths between\
    registers (port paths are shown for information, as sign-off judges the top's port budgets on its own registers)"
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

# the data inputs of the synchronizer first stages that a pattern names
proc first_stages {pattern} {
  set pins {}
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    return {}
  }
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_name $pin] eq "D"} {
      lappend pins $pin
    }
  }
  return $pins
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
proc worst_paths {} {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1]
    set ends [lrange [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0 4]
    lappend ::lines "five worst $check paths between registers" ""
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
set lane_instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == dmt_lane" *] {get_name $cell}]]
if {[llength $lane_instances] == 0} {
  lappend failures "the top has no dmt_lane instance"
}
foreach lane $lane_instances {
  if {[llength [get_cells -quiet $lane/*]] == 0} {
    lappend failures "$lane is an empty box, as the lane netlist has no dmt_lane"
  }
}
lappend lines "lanes: $lane_instances"
if {[llength $failures]} {
  finish
}

# the bad case leaves out the lanes in FLAT_LANES_WITHOUT_SPEF
read_spef $::env(FLAT_TOP_SPEF)
set unextracted [expr {[info exists ::env(FLAT_LANES_WITHOUT_SPEF)] ? $::env(FLAT_LANES_WITHOUT_SPEF) : ""}]
foreach lane $lane_instances {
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

# The constraints run at global level and set names of their own there, lanes
# among them, so the lane list above is kept under another name.
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The lane's own exceptions, set on each instance through its pins. A
# hierarchical pin is no endpoint in the flat design, so the top's exceptions
# that end on lane pins match nothing, and each of these names the pins with
# -through instead. The lane frees its asynchronous inputs and outputs of hold
# in every mode, and a crossing has the whole lane period from the launching
# flop to the first stage of its synchronizer. The bad case leaves them out.
set skip [expr {[info exists ::env(FLAT_SKIP_LANE_EXCEPTIONS)] && $::env(FLAT_SKIP_LANE_EXCEPTIONS) eq "1"}]
set crossing_period 888.9
set input_patterns {lane_rst_n ctl_* tx_wptr* rx_rptr* rate_ack}
set output_patterns {tx_rptr* rx_wptr* sts_* rate_sel}
set config_pattern cfg_*
set stage_pattern *.stage1?*
set reset_pattern u_lane_ctrl.u_reset_sync.stage*

proc reset_flops {pattern} {
  return [get_cells -quiet -filter "ref_name =~ DFF*" $pattern]
}

# Every pin and synchronizer name of these exceptions must match in every
# lane instance, as a name that matches nothing would leave its paths timed
# without a word. The run stops at a name that is missing.
lappend lines "" "lane names that the exceptions use, matches in each lane instance" \
  [format "%-34s %-22s %9s  %s" name kind "per lane" "lanes without a match"]
set name_checks {}
set unmatched 0
foreach pattern [concat $input_patterns $output_patterns $config_pattern] {
  lappend name_checks $pattern pin {get_pins -quiet}
}
lappend name_checks $stage_pattern "first stage D pin" first_stages $reset_pattern "reset synchronizer flop" reset_flops
foreach {pattern kind query} $name_checks {
  set counts {}
  set missing {}
  foreach lane $lane_instances {
    set count [llength [{*}$query $lane/$pattern]]
    lappend counts $count
    if {$count == 0} {
      lappend missing $lane
    }
  }
  set fewest [tcl::mathfunc::min {*}$counts]
  set most [tcl::mathfunc::max {*}$counts]
  lappend lines [format "%-34s %-22s %9s  %s" $pattern $kind [expr {$fewest == $most ? $fewest : "$fewest-$most"}] \
    [expr {[llength $missing] ? $missing : "none"}]]
  if {[llength $missing]} {
    lappend failures "lane names: no $kind matches $pattern in $missing"
    incr unmatched
  }
}
set top_stages [first_stages $stage_pattern]
lappend lines [format "%-34s %-22s %9s" "$stage_pattern at the top" "first stage D pin" [llength $top_stages]]
if {[llength $top_stages] == 0} {
  lappend failures "lane names: no first stage D pin matches $stage_pattern at the top"
  incr unmatched
}
if {$unmatched} {
  finish
}

set input_pins {}
set output_pins {}
set lane_stages {}
foreach lane $lane_instances {
  set inputs [get_pins -quiet [lmap pattern $input_patterns {string cat $lane/ $pattern}]]
  set outputs [get_pins -quiet [lmap pattern $output_patterns {string cat $lane/ $pattern}]]
  set stages [first_stages $lane/$stage_pattern]
  lappend input_pins {*}$inputs
  lappend output_pins {*}$outputs
  lappend lane_stages {*}$stages
  if {!$skip} {
    set_false_path -hold -through $inputs
    set_false_path -hold -through $outputs
    set_max_delay $crossing_period -ignore_clock_latency -through $inputs -to $stages
    set_max_delay $crossing_period -ignore_clock_latency -through $outputs -to $top_stages
  }
}
set config_pins [get_pins -quiet u_lane_*/$config_pattern]
set reset_pins [get_pins -quiet u_lane_*/lane_rst_n]
set reset_flops [reset_flops u_lane_*/$reset_pattern]

if {$skip} {
  lappend lines "" "lane exceptions: left out (FLAT_SKIP_LANE_EXCEPTIONS)"
} else {
  # Software changes cfg_* only while the lane is disabled or in reset, and the
  # lane's reset is released 16 fabric cycles after its run bit and then held
  # 22 lane cycles, so they are settled long before a flop reads them. For the
  # report their paths are first bounded as a lane crossing, and then cut.
  set_max_delay $crossing_period -ignore_clock_latency -through $config_pins
  set config_ends {}
  foreach path [find_timing_paths -path_delay max -through $config_pins -group_path_count 1000000 \
    -endpoint_path_count 1] {
    dict set config_ends [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
  }
  set paths [find_timing_paths -path_delay max -through $config_pins -group_path_count 1 -endpoint_path_count 1]
  lassign [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0] config_slack path
  set config_report [captured [list report_checks -path_delay max -from [get_property $path startpoint] \
    -through $config_pins -to [get_property $path endpoint] -format full -digits 1]]
  set_false_path -through $config_pins
  set still_timed [find_timing_paths -path_delay max -to [dict values $config_ends] -group_path_count 1000000 \
    -endpoint_path_count 1]

  # lane_rst_n asserts asynchronously and is released through the lane's own
  # reset synchronizer, whose two flops take it on their clears, so their
  # recovery and removal are not timed. The top's reset synchronizers keep
  # the top's constraints.
  set_false_path -through $reset_pins -to $reset_flops

  set exceptions [list \
    "hold false through asynchronous inputs" $input_pins {} \
    "hold false through asynchronous outputs" $output_pins {} \
    "max $crossing_period through asynchronous inputs to first stages" $input_pins $lane_stages \
    "max $crossing_period through asynchronous outputs to first stages" $output_pins $top_stages \
    "false through cfg_*, setup and hold" $config_pins {} \
    "false through lane_rst_n to the reset synchronizers" $reset_pins $reset_flops]
  lappend lines "" "lane exceptions, one command of each kind on each lane" \
    [format "%-64s %8s %6s %6s" exception commands pins ends]
  foreach {name pins targets} $exceptions {
    set targets [lmap target $targets {get_full_name $target}]
    set ends 0
    foreach end [get_fanout -from $pins -endpoints_only -flat] {
      if {[llength $targets] == 0 || [get_full_name $end] in $targets
          || [get_full_name [get_cells -of_objects $end]] in $targets} {
        incr ends
      }
    }
    lappend lines [format "%-64s %8d %6d %6d" $name [llength $lane_instances] [llength $pins] $ends]
  }
  lappend lines "" "The cut through cfg_* frees [dict size $config_ends] setup ends,\
    [expr {[dict size $config_ends] - [llength $still_timed]}] of them with no other timed path. Bounded as a lane\
    crossing, their worst path had [format %.1f $config_slack] ps of slack within $crossing_period:" "" $config_report
}

# Port paths carry the top's budgets, which sign-off judges against the top's
# own registers. Flat, the lanes' registers move the mean clock arrival that
# the budgets count from, so these paths are shown and not judged.
set port_rows {}
set port_lines {}
foreach {check side} {setup max hold min} {
  set worst {}
  set starts {}
  foreach selection [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
    foreach end [find_timing_paths -path_delay $side {*}$selection -group_path_count 1000000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
        dict set starts $name [get_full_name [get_property $end startpoint]]
      }
    }
  }
  set slacks [lsort -real -stride 2 -index 1 $worst]
  set failing {}
  foreach {name slack} $slacks {
    if {$slack < 0} {
      lappend failing $slack
    }
  }
  if {[llength $slacks] == 0} {
    lappend port_rows - 0 -
  } else {
    lappend port_rows [format %.1f [lindex $slacks 1]] [llength $failing] [format %.1f [tcl::mathop::+ 0.0 {*}$failing]]
  }
  lappend port_lines "five worst $check port ends, for information" [format "%8s  %s" slack "endpoint from startpoint"]
  foreach {name slack} [lrange $slacks 0 9] {
    lappend port_lines [format "%8.1f  %s from %s" $slack $name [dict get $starts $name]]
  }
  lappend port_lines ""
}
set port_inputs [all_inputs -no_clocks]
set port_outputs [all_outputs]
set_false_path -from $port_inputs
set_false_path -to $port_outputs
lappend lines "" "port paths, from [llength $port_inputs] inputs and to [llength $port_outputs] outputs, are cut once\
  their figures are taken (ports row and the list at the end)"

lassign [figures registers] - setup setup_ends setup_total hold hold_ends hold_total
lappend rows [list ports {*}$port_rows]
foreach {check worst ends total} [list setup $setup $setup_ends $setup_total hold $hold $hold_ends $hold_total] {
  if {$worst eq "-"} {
    lappend failures "no $check path was found"
  } elseif {$worst < 0} {
    lappend failures "$check $worst ps, tns $total ps at $ends ends"
  }
}

# paths through the lanes' crossing pins, with the exceptions above
set crossings [list "asynchronous inputs" $input_pins "configuration inputs" $config_pins \
  "asynchronous outputs" $output_pins]
lappend lines "" "paths between registers through the lanes' crossing pins" \
  [format "%-22s %8s %6s %8s %6s  %s" pins setup ends hold ends "end of the worst path"]
foreach {name pins} $crossings {
  set row [list $name]
  set worst_end ""
  set worst_slack inf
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
worst_paths
lappend lines {*}$port_lines

lappend lines "session [expr {[clock seconds] - $start}] s"
finish
