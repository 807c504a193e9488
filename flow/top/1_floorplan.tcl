set platform $::env(PLATFORM_DIR)
set build $::env(TOP_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(LANE_LEF)
source [file join [file dirname [info script]] libraries.tcl]

read_verilog $::env(TOP_NETLIST)
link_design dmt_dsp
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# area by query
set cell_area 0.0
set cell_count 0
set flop_count 0
set lanes [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    if {[$master getName] eq "dmt_lane" && [regexp {^u_lane_([0-9]+)$} $name -> lane]} {
      dict set lanes $lane $inst
    } elseif {[$master getName] eq "fakeregfile_64x64" \
                && [regexp {^u_port_([0-9]+)[./]u_(tx|rx)_sram[./]u_mem$} $name -> lane side]} {
      dict set srams $lane $side $inst
    } else {
      error "block $name of [$master getName] has no place in the floorplan"
    }
    continue
  }
  # each flop that the scan stage will swap is costed as its scan twin
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive flavor]} {
    set twin [$db findMaster SDF${edge}x${drive}_$flavor]
    if {$twin ne "NULL"} {
      set master $twin
      incr flop_count
    }
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cell_count
}

set lane_count [dict size $lanes]
if {$lane_count != 8 || [dict size $srams] != 8} {
  error "expected 8 lanes with two SRAMs each, found $lane_count lanes and SRAMs for [dict size $srams]"
}
dict for {lane sides} $srams {
  if {![dict exists $sides tx] || ![dict exists $sides rx] || ![dict exists $lanes $lane]} {
    error "lane $lane lacks its lane instance or one of its SRAMs"
  }
}

set lane_master [[dict get $lanes 0] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set sram_master [[dict get $srams 0 tx] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set macro_area [expr {$lane_count * $lane_width * $lane_height + 2 * $lane_count * $sram_width * $sram_height}]

# core size
set utilization 0.52
set aspect 3.0
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area * $aspect)}]
set height [expr {$width / $aspect}]

# lane origins on the grid that every vertical pitch and the site share (36, 48, 54, 64 nm)
# and rows with every horizontal pitch (270, 48, 64 nm), so the lanes' pins sit on the top's tracks
set grid_x 1.728
set grid_y 8.64
set site_width 0.054
set row_height 0.27
set strip_height [snap_up 8.0 $grid_y]
set lane_pitch [snap_up [expr {$lane_width + 10.0}] $grid_x]
set channel [expr {$lane_pitch - $lane_width}]
if {$channel > 12.0} {
  error "channel of $channel um exceeds 12 um"
}
set row_width [expr {$lane_count * $lane_width + ($lane_count - 1) * $channel}]

# a lane row wider, or a lane column taller, than the 3:1 core allows keeps the area and gives up the aspect
set least_width [expr {$row_width + 2 * $channel}]
if {$width < $least_width} {
  set width $least_width
  set height [expr {$core_area / $width}]
}
# the gap above the lanes carries their north pins sideways, two placement grids of it
set sram_gap 4.32
set least_height [expr {$strip_height + $lane_height + $sram_gap + $sram_height + 20.0}]
if {$height < $least_height} {
  set height $least_height
  set width [expr {max($core_area / $height, $least_width)}]
}
set width [snap_up $width $site_width]
set height [snap_up $height $row_height]
set row_x [snap_down [expr {($width - $row_width) / 2}] $grid_x]

puts "floorplan derivation"
puts [format "  standard cells        %8d cells, %d flops costed as scan flops, %.1f um2" $cell_count $flop_count $cell_area]
puts [format "  lanes                 %8d x %.3f x %.3f um = %.1f um2" $lane_count $lane_width $lane_height [expr {$lane_count * $lane_width * $lane_height}]]
puts [format "  SRAMs                 %8d x %.3f x %.3f um = %.1f um2" [expr {2 * $lane_count}] $sram_width $sram_height [expr {2 * $lane_count * $sram_width * $sram_height}]]
puts [format "  core at %.0f%%          %.1f um2, %.3f by %.3f um for 3:1" [expr {100 * $utilization}] $core_area [expr {sqrt($core_area * $aspect)}] [expr {sqrt($core_area * $aspect) / $aspect}]]
puts [format "  lane pitch            %.3f um, channel %.3f um, row %.3f um" $lane_pitch $channel $row_width]
puts [format "  south strip           %.3f um" $strip_height]
puts [format "  die                   %.3f by %.3f um (%.2f:1), %.1f%% used" $width $height [expr {$width / $height}] [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
puts [format "  lane row              x %.3f to %.3f, y %.3f to %.3f" $row_x [expr {$row_x + $row_width}] $strip_height [expr {$strip_height + $lane_height}]]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set layers $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)
set_routing_layers -signal $layers -clock $layers

# lanes and their SRAMs
proc pin_span {master pattern} {
  set low 1e30
  set high -1e30
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    set low [expr {min($low, [um [$box xMin]])}]
    set high [expr {max($high, [um [$box xMax]])}]
  }
  if {$low > $high} {
    error "[$master getName] has no pin like $pattern"
  }
  return [list $low $high]
}

# SRAM origins sit 14 sites west of an M5 strap, so that straps of both nets cross their M4 rails in full
set strap_pitch 5.4
set strap_offset 0.3
set strap_inset [expr {$strap_offset - 14 * $site_width}]
proc strap_place {want low high} {
  set pitch $::strap_pitch
  set inset $::strap_inset
  set want [expr {min(max($want, $low), $high)}]
  foreach candidate [list [expr {[snap_down [expr {$want - $inset}] $pitch] + $inset}] \
                          [expr {[snap_up [expr {$want - $inset}] $pitch] + $inset}]] {
    if {$candidate >= $low - 1e-6 && $candidate <= $high + 1e-6} {
      return $candidate
    }
  }
  error "no SRAM place between $low and $high on the strap pitch"
}

set txm_west [lindex [pin_span $lane_master txm_*] 0]
set rxm_east [lindex [pin_span $lane_master rxm_*] 1]
set sram_y [snap_up [expr {$strip_height + $lane_height + $sram_gap}] 2.16]
set lane_boxes {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set x [expr {$row_x + $lane * $lane_pitch}]
  set middle [expr {$x + $lane_width / 2}]
  place_macro -macro_name [[dict get $lanes $lane] getName] -location "$x $strip_height" -orientation R0 -exact
  lappend lane_boxes [list $x $strip_height [expr {$x + $lane_width}] [expr {$strip_height + $lane_height}]]

  # pin edges face each other just outside the lane's SRAM pin groups, each SRAM in its own half
  set tx_x [strap_place [expr {$x + $txm_west - 1.0 - $sram_width}] $x [expr {$middle - $sram_width}]]
  set rx_x [strap_place [expr {$x + $rxm_east + 1.0}] $middle [expr {$x + $lane_width - $sram_width}]]
  place_macro -macro_name [[dict get $srams $lane tx] getName] -location "$tx_x $sram_y" -orientation MY -exact
  place_macro -macro_name [[dict get $srams $lane rx] getName] -location "$rx_x $sram_y" -orientation R0 -exact
  puts [format "  lane %d                x %.3f, TX SRAM x %.3f (MY), RX SRAM x %.3f, SRAMs at y %.3f" $lane $x $tx_x $rx_x $sram_y]
}

# rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.88 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name lanes -macro -cells dmt_lane -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name srams -macro -cells fakeregfile_64x64 -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.756
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# feed points every 40 um along each M7 strap, as a chip grid's upper straps would give
set sources [open $build/power_sources.toml w]
puts $sources "# written by flow/top/1_floorplan.tcl: feed points for \[power\] of the top's configuration"
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([um [$wire xMin]] + [um [$wire xMax]]) / 2}]
      for {set y 20.0} {$y <= [um [$wire yMax]]} {set y [expr {$y + 40.0}]} {
        if {$y >= [um [$wire yMin]]} {
          lappend points [list $x $y]
        }
      }
    }
  }
  set lines {}
  foreach point [lsort -real -index 0 [lsort -real -index 1 $points]] {
    lappend lines [format {["M7", %.3f, %.3f]} {*}$point]
  }
  puts $sources "sources.$net_name = \[\n  [join $lines ",\n  "]\n\]"
  puts "  $net_name feed points    [llength $points]"
}
close $sources

# pins
set middle [expr {$width / 2}]
place_pin -pin_name pll_a -layer M5 -location "[expr {$middle - 1.0}] 0" -force_to_die_boundary
place_pin -pin_name pll_b -layer M5 -location "[expr {$middle + 1.0}] 0" -force_to_die_boundary
place_pin -pin_name phy_rst_n -layer M5 -location "[expr {$middle + 3.0}] 0" -force_to_die_boundary

# each lane's converter buses and its PHY rate pair under the lane, the pair
# side by side and within reach of the lane's own rate pins
set converter_span [pin_span $lane_master {[ad][ad]c_data*}]
set rate_span [pin_span $lane_master {rate_*}]
set span_low [expr {min([lindex $converter_span 0], [lindex $rate_span 0])}]
set span_high [expr {max([lindex $converter_span 1], [lindex $rate_span 1])}]
set south {pll_a pll_b phy_rst_n}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set x [lindex [lindex $lane_boxes $lane] 0]
  set rate_pair [get_ports -quiet "phy_rate_$lane phy_rate_ack_$lane"]
  if {[llength $rate_pair] != 2} {
    error "lane $lane has [llength $rate_pair] of the ports phy_rate_$lane and phy_rate_ack_$lane"
  }
  set ports [concat [get_ports "dac_data_${lane}* adc_data_${lane}*"] $rate_pair]
  set from [expr {$x + $span_low - 1.0}]
  set to [expr {$x + $span_high + 1.0}]
  set_io_pin_constraint -pin_names $ports -region bottom:$from-$to
  set_io_pin_constraint -group -order -pin_names $rate_pair
  foreach port $ports {
    lappend south [get_full_name $port]
  }
}
set north {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND} || [$bterm getName] in $south} {
    continue
  }
  lappend north [$bterm getName]
}
set_io_pin_constraint -pin_names [get_ports $north] -region top:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5

# keep-outs
set strip_top [expr {$strip_height - $row_height}]
set lane_top [expr {$strip_height + $lane_height}]
set previous_east 0.0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lassign [lindex $lane_boxes $lane] x0 y0 x1 y1

  # the lane's clock switch and converter port buffers stay in the strip under it
  set region [odb::dbRegion_create $block strip_$lane]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] 0 [expr {round($x1 * $dbu)}] [expr {round($strip_top * $dbu)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region strip_$lane]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp "^u_port_${lane}\[./\]u_lane_clock\[./\]" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no cells of the clock switch of lane $lane"
  }
  create_blockage -region "$previous_east 0 $x0 $strip_height" -soft
  set previous_east $x1

  # the channel east of each lane but the last carries clock branches north to the SRAMs
  if {$lane < $lane_count - 1} {
    set next_x [lindex [lindex $lane_boxes [expr {$lane + 1}]] 0]
    create_blockage -region "$x1 $strip_height $next_x $lane_top" -soft
  }
}
create_blockage -region "$previous_east 0 $width $strip_height" -soft

write_db $build/1_floorplan.odb
