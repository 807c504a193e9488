source [file dirname [info script]]/common.tcl

set mode [setting SIGNOFF_MODE]
set reports [setting LANE_REPORTS]
file mkdir $reports
open_stage 5_place
estimate_parasitics -placement

# the unit of a pin is the first level of its instance name
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^./\\]+)[./\\]} $name -> unit]} { return $unit }
  return top
}

set summary [open $reports/place_$mode.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1000 -endpoint_path_count 1]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  puts $summary [format "clock %s period %.1f worst setup slack %s (%.1f%% of the period)" \
    $name $period $worst [expr {$worst eq "none" ? 0 : 100.0 * $worst / $period}]]
  set units {}
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack >= 0} break
    incr failing
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    if {![dict exists $units $key]} { dict set units $key [list 0 $slack] }
    dict set units $key [list [expr {[lindex [dict get $units $key] 0] + 1}] [lindex [dict get $units $key] 1]]
  }
  puts $summary "  failing endpoints (of the 1000 worst): $failing"
  set ranked [lsort -real -index 2 [lmap {key value} $units { list $key {*}$value }]]
  foreach row [lrange $ranked 0 19] {
    puts $summary [format "  %-50s %5d endpoints, worst %.1f" {*}$row]
  }
}
puts $summary "worst hold slack [sta::worst_slack -min]"
close $summary

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_${mode}_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_${mode}_hold.txt
report_tns -digits 1 >> $reports/place_$mode.txt
report_design_area >> $reports/place_$mode.txt
