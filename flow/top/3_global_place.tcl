set platform $::env(PLATFORM_DIR)
set build $::env(TOP_DIR)

read_db $build/2_scan_swap.odb
source [file join [file dirname [info script]] libraries.tcl]
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

set block [ord::get_db_block]

# port buffers; those of each lane's converter buses join its strip fence
buffer_ports

# inputs that reach only a lane's pins get no buffer from buffer_ports
set clocks {pll_a pll_b fab_clk scan_clk}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clocks || [llength [$net getITerms]] == 0} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell BUFx3_ASAP7_75t_L \
      -buffer_name port_buffer -net_name port_net
  }
}

foreach bterm [$block getBTerms] {
  if {![regexp {^[ad][ad]c_data_([0-9]+)\[} [$bterm getName] -> lane]} {
    continue
  }
  set group [$block findGroup strip_$lane]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getGroup] eq "NULL" && [regexp {^BUF} [[$inst getMaster] getName]]} {
      $group addInst $inst
    }
  }
}

global_placement -timing_driven -density 0.6

estimate_parasitics -placement
repair_design -case_ports

write_db $build/3_global_place.odb
