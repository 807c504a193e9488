source [file dirname [info script]]/common.tcl

open_stage 4_stitch
set db [ord::get_db]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* DFFLQx4* DHL* DLL* ICG*}
estimate_parasitics -placement

# a buffer at every data port, unless a buffer or inverter already meets it
proc buffer_like {inst} {
  set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}
# The DAC ports, on the lane's longest path behind their reset gate, take
# a stronger SLVT buffer.
set data_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set dac_buffer [$db findMaster BUFx4f_ASAP7_75t_SL]
set added 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$name eq "lane_clk" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue

  # The repairs below may otherwise move a load back onto the port's net.
  if {[llength $iterms] == 1 && [buffer_like [[lindex $iterms 0] getInst]]} {
    [[lindex $iterms 0] getInst] setDoNotTouch 1
    $net setDoNotTouch 1
    continue
  }
  # The inner net takes the bit index as a suffix (adc_data_0_port), as a
  # bracket with more of the name after it goes unescaped into the SPEF.
  set inner [odb::dbNet_create [block] [regsub -all {\[([0-9]+)\]} $name {_\1}]_port]
  set buffer [expr {[string match dac_data* $name] ? $dac_buffer : $data_buffer}]
  set inst [odb::dbInst_create [block] $buffer port_buffer_[$bterm getId]]
  foreach iterm $iterms {
    reconnect $iterm $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[block] getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  incr added
}
puts "dplace: $added port buffers"
global_connect

estimate_parasitics -placement
repair_design
if {[setting LANE_PLACE_REPAIR 1]} {
  repair_timing -setup
}
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 5_place
write_def $lane_dir/5_place.def
write_verilog $lane_dir/5_place.v
