# Trace of one port path's hold at FF in one mode, on two readings of the
# top's layout: the global-route estimate of the database that the last hold
# repair wrote (9_groute_<mode>.odb), and the routed database with its
# extracted parasitics (11_final.odb, final.spef). Both read SS and FF in one
# session, as the layout stages do. The report gives the path with both
# clocks expanded, so that the launch reference, the capture clock and the
# data path can be compared stage by stage between the two readings.
#
# The port budgets count from a reference register that the constraints pick
# when they are read (at_mean_arrival), on the parasitics loaded then.
# TRACE_ORDER flow reads the constraints before the parasitics, as the layout
# stages do, so that the reference is picked without wire parasitics.
# TRACE_ORDER signoff reads the constraints a second time once the parasitics
# are loaded, so that the reference is picked on them, as sign-off picks it on
# its extraction. (Estimating before the first read would give the clock nets
# the signal wires' RC, since no clock is defined yet.)
#
# TRACE_READING groute or final; TRACE_FROM the start port (scan_in[4]).
set platform $::env(PLATFORM_DIR)
set build $::env(TOP_DIR)
set reading $::env(TRACE_READING)
set from $::env(TRACE_FROM)
set order $::env(TRACE_ORDER)
if {$order ni {flow signoff}} { error "TRACE_ORDER is flow or signoff, not $order" }

source [file join [file dirname [info script]] corners.tcl]
read_corners {SS FF}
if {$reading eq "groute"} {
  read_db $build/9_groute_$::env(SIGNOFF_MODE).odb
} elseif {$reading eq "final"} {
  read_db $build/11_final.odb
} else {
  error "TRACE_READING is groute or final, not $reading"
}
proc read_parasitics {reading build} {
  if {$reading eq "groute"} {
    global_route
    estimate_parasitics -global_routing
  } else {
    foreach corner {SS FF} { read_spef -corner $corner $build/final.spef }
  }
}
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_parasitics $reading $build
if {$order eq "signoff"} {
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
}
set reference [lindex $outside end]
puts "trace $reading $order: port budgets count from [get_full_name $reference]"
report_arrival -scene FF -digits 4 $reference
set ports [get_ports $from]
if {[llength $ports] != 1} { error "no single port $from" }
report_checks -path_delay min -from $ports -corner FF -format full_clock_expanded -digits 4
set path [find_timing_paths -path_delay min -from $ports -corner FF]
if {[llength $path] != 1} { error "no hold path from $from at FF" }
puts [format "trace $reading $order: hold slack at FF from %s %.1f ps" $from [get_property $path slack]]
