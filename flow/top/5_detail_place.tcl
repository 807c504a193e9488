set platform $::env(PLATFORM_DIR)
set build $::env(TOP_DIR)

read_db $build/4_scan_stitch.odb
source [file join [file dirname [info script]] libraries.tcl]
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
set report $build/5_detail_place_timing.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report
puts "placed setup slack at SS, mode $::env(SIGNOFF_MODE)"
foreach group [sta::path_group_names] {
  if {$group in {unconstrained {gated clock}}} {
    continue
  }
  set paths [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts [format "  %-13s no constrained path" $group]
    continue
  }
  set path [lindex $paths 0]
  puts [format "  %-13s %8.1f ps to %s" $group [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $build/5_detail_place.odb
write_def $build/placed.def
