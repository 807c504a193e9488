source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

open_corners 5_place {SS FF}
set db [ord::get_db]
set data_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* DFFLQx4* DHL* DLL* ICG*}
set_dont_use $data_dont_use

# clock tree in SLVT, priced on M5, where the trunks run
set clock_cells {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set_wire_rc -clock -layer M5
unset_dont_use $clock_cells
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_cells -root_buf BUFx24_ASAP7_75t_SL \
  -max_skew [setting LANE_CTS_MAX_SKEW 40]

# The DAC launch flops leave their leaf for a buffer of their own on the
# tree some levels up, so that they are clocked ahead of the rest. The DAC
# budget at the top's pin leaves the lane too little for a leaf's latency.
set launch {}
foreach port [get_ports dac_data*] {
  lappend launch [lindex [dac_launch_path [get_name $port]] end]
}
set net [[[lindex $launch 0] findITerm CLK] getNet]
for {set level 0} {$level < [setting LANE_DAC_TAP_LEVELS 2]} {incr level} {
  set net [[[[driver_of $net] getInst] findITerm A] getNet]
}
set buffer [odb::dbInst_create [block] [$db findMaster [setting LANE_DAC_TAP_BUFFER BUFx12f_ASAP7_75t_SL]] clkbuf_dac_lane_clk]
set branch [odb::dbNet_create [block] clknet_dac_lane_clk]
$branch setSigType CLOCK
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $branch
set x 0
set y 0
foreach inst $launch {
  reconnect [$inst findITerm CLK] $branch
  set x [expr {$x + [lindex [$inst getLocation] 0] / [llength $launch]}]
  set y [expr {$y + [lindex [$inst getLocation] 1] / [llength $launch]}]
}
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
$buffer setDoNotTouch 1
puts "cts: [llength $launch] DAC launch flops on [$buffer getName], tapped from [$net getName]"
global_connect
detailed_placement
set_dont_use $clock_cells

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin [setting LANE_SETUP_MARGIN 5]
repair_timing -hold -hold_margin [setting LANE_HOLD_MARGIN 10]
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
foreach corner {SS FF} {
  puts [format "cts: %s worst setup %.1f, worst hold %.1f, setup tns %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
    [sta::total_negative_slack -max -corner $corner]]
}
save_stage 6_cts
