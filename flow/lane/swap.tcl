source [file dirname [info script]]/common.tcl

open_stage 1_floorplan
set db [ord::get_db]

# the DAC launch flops and the cells between them and the pins go to SLVT
# and stay as they are through every repair, the port's reset gate at a
# stronger drive
set launch {}
foreach port [get_ports dac_data*] {
  foreach inst [dac_launch_path [get_name $port]] {
    lappend launch [$inst getName]
  }
}

# DFFHQN and DFFLQN become SDFH and SDFL of the same drive, with the scan
# enable wired and the scan input left for stitching
set scan_en [[block] findNet scan_en]
set swapped 0
set slvt 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt]} continue
  if {$name in $launch} {
    set vt SL
    incr slvt
  }
  set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create [block] $master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_en
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}
foreach name $launch {
  set inst [[block] findInst $name]
  set master [$inst getMaster]
  set other [$master getName]
  regsub {^(NOR2|NAND2|AND2|OR2)x[0-9p]+_} $other {\1x2_} other
  regsub {_ASAP7_75t_[RL]$} $other _ASAP7_75t_SL other
  if {$other ne [$master getName]} {
    $inst swapMaster [$db findMaster $other]
    incr slvt
  }
  $inst setDoNotTouch 1
}
puts "swap: $swapped flops to scan flops, [llength $launch] cells on the DAC launch path, $slvt of them now SLVT"

global_connect
save_stage 2_swap
