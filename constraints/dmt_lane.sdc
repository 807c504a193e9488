# times in ps, loads in fF

set mode full
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {full reduced shift}} {
  error "dmt_lane.sdc: unknown mode '$mode'"
}

# clock

switch $mode {
  full    { set clock_name lane_clk; set period 888.9; set setup_margin 26.7 }
  reduced { set clock_name lane_clk; set period 1333.3; set setup_margin 40 }
  shift   { set clock_name scan_clk; set period 5000; set setup_margin 150 }
}
create_clock -name $clock_name -period $period [get_ports lane_clk]
set_clock_uncertainty -setup $setup_margin [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls

# test_mode and scan_en are static within a mode: functional modes run with
# scan off, and shift holds both high for the whole shift
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads

# timing views are written without drivers, which would count into every arc
if {![info exists ::env(SDC_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports lane_clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 5 [get_ports dac_data*]
set_load 10 [get_ports {txm_* rxm_* tx_rptr* rx_wptr* rate_sel sts_* scan_out*}]

# top-level figures behind the port budgets, at the slow corner unless stated
#   top clock path from the PLL pin to lane_clk     100 to 200
#   top path between a lane pin and its converter    20 to 60
#   SRAM clock pin against lane_clk                 -30 to +30
#   top wire between SRAM pins and lane pins          5 to 30
# The SRAMs have a typical view only. Their clock to read data (218) and
# setup and hold (50 each) are scaled by the kit's corner ratios, 1.45 at SS
# and 0.73 at FF (corner_ratio.py), and hold by 1.10.
set top_clock_min 100
set top_clock_max 200
set top_wire_min 20
set top_wire_max 60
set sram_skew 30
set sram_wire_min 5
set sram_wire_max 30

# converters, against the PLL pin at the top (DAC 356 full and 533 reduced,
# ADC 400 full and 600 reduced, minimum 0); shift keeps the full figures
if {$mode eq "reduced"} {
  set dac_budget 533
  set adc_budget 600
} else {
  set dac_budget 356
  set adc_budget 400
}
set dac_max [expr {$dac_budget + $top_clock_max + $top_wire_max}]
set adc_max [expr {$adc_budget + $top_wire_max - $top_clock_min}]
set adc_min [expr {$top_wire_min - $top_clock_max}]
set_output_delay -clock $clock_name -max $dac_max [get_ports dac_data*]
set_output_delay -clock $clock_name -min 0 [get_ports dac_data*]
set_input_delay -clock $clock_name -max $adc_max [get_ports adc_data*]
set_input_delay -clock $clock_name -min $adc_min [get_ports adc_data*]

# SRAM ports
set rdata_max [expr {218 * 1.45 + $sram_skew + $sram_wire_max}]
set rdata_min [expr {218 * 0.73 - $sram_skew + $sram_wire_min}]
set sram_in_max [expr {50 * 1.45 + $sram_skew + $sram_wire_max}]
set sram_in_min [expr {-(50 * 1.10 + $sram_skew - $sram_wire_min)}]
set sram_outputs [get_ports {txm_ren txm_raddr* rxm_wen rxm_waddr* rxm_wdata*}]
set_input_delay -clock $clock_name -max $rdata_max [get_ports txm_rdata*]
set_input_delay -clock $clock_name -min $rdata_min [get_ports txm_rdata*]
set_output_delay -clock $clock_name -max $sram_in_max $sram_outputs
set_output_delay -clock $clock_name -min $sram_in_min $sram_outputs

# scan and test ports, a fifth of the period each side
set scan_io [expr {0.2 * $period}]
set_input_delay -clock $clock_name $scan_io [get_ports {scan_in* scan_en test_mode}]
set_output_delay -clock $clock_name $scan_io [get_ports scan_out*]

# fabric and reset ports: the delays only give every port a clock, the
# bounds below replace them
set async_inputs [get_ports {lane_rst_n ctl_* tx_wptr* rx_rptr* rate_ack}]
set config_inputs [get_ports cfg_*]
set async_outputs [get_ports {tx_rptr* rx_wptr* sts_* rate_sel}]
set_input_delay -clock $clock_name 0 $async_inputs
set_input_delay -clock $clock_name 0 $config_inputs
set_output_delay -clock $clock_name 0 $async_outputs

# Resets, fabric levels, the PHY's rate acknowledge (rate_ack) and Gray
# pointers cross into the lane through synchronizers (reset_sync, sync_2ff),
# and the pointers, rate_sel and status leave for the top's synchronizers. A
# Gray word or level must settle within one period of the faster clock
# (lane_clk at 888.9, fab_clk at 1000). The lane takes 400 of that and leaves
# the rest to the top.
set crossing_bound 400
set_max_delay $crossing_bound -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
set_max_delay $crossing_bound -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs

# lane_rst_n gates dac_data to 0 asynchronously, and the output flop is held
# at 0 for 22 cycles after the reset rises, so the gate's path has no edge to
# meet and is cut; the converter budget above still times the flop's path.
set_false_path -from [get_ports lane_rst_n] -to [get_ports dac_data*]

# cfg_* are quasi-static: software changes them only while the lane is
# disabled or in reset, so they settle long before rst falls. The bound of one
# lane period keeps their wires short, and they have no hold check.
set_max_delay $period -ignore_clock_latency -from $config_inputs
set_false_path -hold -from $config_inputs
