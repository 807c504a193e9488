set platform $::env(PLATFORM_DIR)
set mode $::env(SIGNOFF_MODE)
set corner $::env(TIMING_CORNER)
set report $::env(TIMING_REPORT)
source [file dirname [info script]]/corners.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
suppress_message STA 1212
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# worst slacks, failing ends and limits
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set failing {}
foreach side {max min} {
  set count 0
  set total 0.0
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr count
    set total [expr {$total + [get_property $end slack]}]
  }
  lappend failing $count $total
}
set limits {}
foreach kind {max_slew max_capacitance max_fanout} {
  with_output_to_variable text { report_check_types -$kind -violators -no_line_splits }
  lappend limits [regexp -all -line {\(VIOLATED\)$} $text]
}

set out [open $report.txt w]
puts $out [format "%-8s %-3s setup %7.1f ps (%d ends, tns %.1f)  hold %7.1f ps (%d ends, tns %.1f)  slew %d  cap %d  fanout %d" \
  $mode $corner [sta::time_sta_ui $setup] [lindex $failing 0] [lindex $failing 1] \
  [sta::time_sta_ui $hold] [lindex $failing 2] [lindex $failing 3] {*}$limits]
close $out
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report.hold.rpt
