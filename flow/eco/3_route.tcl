set platform $::env(PLATFORM_DIR)
set eco $::env(ECO_TOP)
set here [file dirname [info script]]

source $here/../top/corners.tcl
read_corners {SS FF}
read_db $eco/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# every net whose pins the earlier stages changed or moved loses its wires
set block [ord::get_db_block]
set rerouted {}
foreach file $::env(ECO_NETS) {
  set channel [open $file]
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted $name
    }
  }
  close $channel
}
proc unrouted {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}
puts "eco route: [llength [lsort -unique $rerouted]] routed nets unrouted for the change, [unrouted] without wires in all"

global_route
detailed_route -output_drc $eco/reports/$::env(ECO_STAGE)_drc.rpt -verbose 1
puts "eco route: [unrouted] nets without wires after routing"
set antennas [check_antennas]
puts "eco route: $antennas antenna violations"

write_db $eco/$::env(ECO_STAGE).odb
