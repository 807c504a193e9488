# worst slack of one mode at SS and FF on a layout's own extraction, with the
# constraints read once the parasitics are in, and in shift the hold of each
# scan input into the lanes
set here [file dirname [info script]]
source $here/../top/corners.tcl
source $here/eco.tcl
read_corners {SS FF}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $::env(REPORT_SPEF)
}
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

puts "report: port budgets count from [get_full_name [lindex $outside end]]"
slack_line report
if {$::env(SIGNOFF_MODE) eq "shift"} {
  for {set bit 0} {$bit < 32} {incr bit} {
    set paths [find_timing_paths -path_delay min -from [get_ports scan_in\[$bit\]] -corner FF]
    if {[llength $paths] == 0} {
      error "no hold path from scan_in\[$bit\] at FF"
    }
    set path [lindex $paths 0]
    puts [format "report: scan_in\[%d\] hold at FF %.1f ps to %s" $bit [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
