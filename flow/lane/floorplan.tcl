source [file dirname [info script]]/common.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_libraries
read_verilog [setting LANE_NETLIST]
link_design dmt_lane
read_constraints

# core size: every flop is costed as its scan twin, which the swap stage puts in
set utilization [setting LANE_UTILIZATION 0.58]
set aspect [setting LANE_ASPECT 3]
set db [ord::get_db]
set cell_area 0.0
set flops 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# the die, margins included, is the 1:3 outline that the top places, so the
# core width solves aspect * (width + 2 margin) = height + 2 margin over the
# core area; the margin is a whole number of sites and rows
set margin [expr {30 * $site_width}]
set core_area [expr {$cell_area / $utilization}]
set extra [expr {2 * $margin * ($aspect - 1)}]
set core_width [expr {(-$extra + sqrt($extra * $extra + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set sites [expr {int(round($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(round(($aspect * ($core_width + 2 * $margin) - 2 * $margin) / $row_height))}]
if {$rows % 2} { incr rows }
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: %d cells (%d flops as scan flops), %.1f um2 of cells" \
  [llength [[block] getInsts]] $flops $cell_area]
puts [format "floorplan: core %.3f x %.3f um (%d sites, %d rows), %.1f%% utilization, die %.3f x %.3f um" \
  $core_width $core_height $sites $rows [expr {100 * $cell_area / ($core_width * $core_height)}] \
  $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal [setting LANE_MIN_LAYER M2]-[setting LANE_MAX_LAYER M6] \
  -clock [setting LANE_MIN_LAYER M2]-[setting LANE_MAX_LAYER M6]

# pins: converters, reset and the rate pair south, memories, pointers, fabric
# and test north
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] { lappend names [get_name $port] }
  }
  return $names
}
set half [expr {$die_width / 2}]
set corner 1.0
place_pin -pin_name lane_clk -layer M5 -location [list $half 0] -force_to_die_boundary

# scan ports above the strips that the stitch stage gives each chain
set chains [setting LANE_SCAN_CHAINS 4]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [expr {$core_width / $chains}]
  foreach {port share} {scan_in 0.25 scan_out 0.75} {
    set x [expr {$margin + ($chain + $share) * $strip}]
    place_pin -pin_name "$port\[$chain\]" -layer M5 -location [list $x $die_height] -force_to_die_boundary
  }
}
set_io_pin_constraint -region bottom:* \
  -pin_names [port_names {lane_rst_n dac_data* adc_data* rate_sel rate_ack}]
set_io_pin_constraint -group -order -pin_names [port_names {rate_sel rate_ack}]
# the memory pins face the SRAMs' pin edges, clear of the SRAM bodies that
# stand above each lane's outer quarter (8.36 um wide plus room for their pins)
set sram_clearance [setting LANE_SRAM_CLEARANCE 10.5]
set_io_pin_constraint -region top:$sram_clearance-[expr {$half - $corner}] \
  -pin_names [port_names {txm_* tx_wptr* tx_rptr*}]
set_io_pin_constraint -region top:[expr {$half + $corner}]-[expr {$die_width - $sram_clearance}] \
  -pin_names [port_names {rxm_* rx_wptr* rx_rptr*}]
set_io_pin_constraint -region top:* \
  -pin_names [port_names {cfg_* ctl_* sts_* test_mode scan_en}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $corner

# taps: no cell more than 20 um from one, within the kit's 30 um
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# power grid: M1 and M2 rails, M5 and M6 straps, pins on M6
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

save_stage 1_floorplan
