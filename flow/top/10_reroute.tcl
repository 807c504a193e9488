set platform $::env(PLATFORM_DIR)
set build $::env(TOP_DIR)

source [file join [file dirname [info script]] corners.tcl]
read_corners {SS FF}
read_db $build/10_hold.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# the nets whose pins the hold stage changed or moved lose their wires
set block [ord::get_db_block]
set channel [open $build/reports/10_hold.nets]
set names [split [string trim [read $channel]] \n]
close $channel
set rerouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "reroute: $rerouted nets unrouted for the hold repair"

global_route
detailed_route -output_drc $build/reports/10_reroute_drc.rpt -verbose 1
check_antennas

write_db $build/10_reroute.odb
