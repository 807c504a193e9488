set platform $::env(PLATFORM_DIR)
set build $::env(TOP_DIR)

read_db $build/2_scan_swap.odb
source [file join [file dirname [info script]] libraries.tcl]
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

set block [ord::get_db_block]

# port buffers
buffer_ports

# buffer_ports leaves out inputs that reach only a lane's pins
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

# converter and rate pair buffers join the strip fence of their lane
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^[ad][ad]c_data_([0-9]+)\[} $name -> lane] && ![regexp {^phy_rate(?:_ack)?_([0-9]+)$} $name -> lane]} {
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

# the gate that drives each lane's reset sits in the strip beside the lane's south pin
foreach inst [$block getInsts] {
  if {![regexp {^u_lane_([0-9]+)$} [$inst getName] -> lane]} {
    continue
  }
  set net [[$inst findITerm lane_rst_n] getNet]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [$driver getGroup] eq "NULL"} {
      [$block findGroup strip_$lane] addInst $driver
    }
  }
}

global_placement -timing_driven -density 0.6

estimate_parasitics -placement
repair_design -case_ports

write_db $build/3_global_place.odb
